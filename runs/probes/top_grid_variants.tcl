# Probe for the top's grid: the committed grid (VARIANT=base) or a variant
# rebuilt on run 81's placed top, then OpenROAD's PDNSim fed at the M9 straps
# (the top's supply pins) with each partition's own run's power, to compare
# grids before the top is built again. STEP=grid rebuilds the grid in a
# session without timing (a rebuild in a timed session stopped with ORD-2008);
# STEP=ir analyses, fed at the M9 straps or, with BUMPS set, at PDNSim's bumps. Variants: M5 pair pitch (um), M5 width (um), M8 pitch for
# each net (um), M8 width (um), M9 pitch for each net (um). The flow does not use it.
source flow/common.tcl
set variant $::env(VARIANT)
set out $::env(PROBE_OUT)
set specs {
  base   {5.4 0.12 24.0 1.6 24.0}
  m5x2   {2.7 0.12 24.0 1.6 24.0}
  m8x2   {5.4 0.12 12.0 1.6 24.0}
  both   {2.7 0.12 12.0 1.6 24.0}
  wide   {5.4 0.312 12.0 1.6 24.0}
  n12    {5.4 0.12 12.0 0.8 24.0}
  n6     {5.4 0.12 6.0 0.4 24.0}
  n6m5x2 {2.7 0.12 6.0 0.4 24.0}
  n6m9   {5.4 0.12 6.0 0.4 12.0}
  n6m5x2m9 {2.7 0.12 6.0 0.4 12.0}
  m8x2m9 {5.4 0.12 12.0 1.6 12.0}
  n6m9w  {5.4 0.216 6.0 0.4 12.0}
  n6m9w8 {5.4 0.216 6.0 0.8 12.0}
  m8x2m9w {5.4 0.216 12.0 1.6 12.0}
  f12    {5.4 0.216 12.0 1.6 12.0 pair}
  f6     {5.4 0.216 6.0 0.8 12.0 pair}
  f12x   {2.7 0.12 12.0 1.6 12.0 pair}
  f6x    {2.7 0.12 6.0 0.8 12.0 pair}
  g2     {5.4 0.216 12.0 1.6 12.0 pair 2}
  g2p    {5.4 0.216 12.0 1.6 12.0 pair 2 4}
  f12p4  {5.4 0.216 12.0 1.6 12.0 pair {} 4}
  f12r8p4 {5.4 0.216 12.0 1.6 12.0 pair 8 4}
  f12p4c1 {5.4 0.216 12.0 1.6 12.0 pair {} 4 1}
  f12p4v1 {5.4 0.216 12.0 1.6 12.0 pair {} 4 fixed}
  f12p4s1 {5.4 0.216 12.0 1.6 12.0 pair {} 4 single}
  f12p4c2 {5.4 0.216 12.0 1.6 12.0 pair {} 4 2}
  f12p4c3 {5.4 0.216 12.0 1.6 12.0 pair {} 4 3}
  f12p4n  {5.4 0.12 12.0 1.6 12.0 pair {} 4}
  f12p4f2 {5.4 0.216 12.0 1.6 12.0 pair {} 4 fixed2}
  f12p4f2w31 {5.4 0.312 12.0 1.6 12.0 pair {} 4 fixed2}
}
lassign [dict get $specs $variant] m5p m5w m8p m8w m9p pair rows prows scols
# rows: the most rows of cuts in a via stack from an M5 strap of the top up
# to M8 (prows: from a partition's M5 pin), so that a stack blocks a short
# length of M6 and M7 tracks rather than the M8 strap's whole width
# scols: the most columns of cuts in a via stack from an M2 rail up to an M5
# strap, so that its M3 and M4 pads block fewer signal tracks than the
# strap's whole width does; "fixed" builds each such stack of the
# technology's own one-cut vias instead (the M5 strap's 0.216 um otherwise
# takes the wide power via, whose V4 cut and M4 pad span it), "single"
# one cut of each and "fixed2" two
# pair: each net's M9 strap 1.6 um beside the other's, as the committed grid
# draws them, so the bump map keeps its places
if {$::env(STEP) eq "grid"} {
  read_db build/reasm_top/place.odb
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    foreach sw [[$block findNet $name] getSWires] { odb::dbSWire_destroy $sw }
    foreach bt [[$block findNet $name] getBTerms] {
      foreach pin [$bt getBPins] { odb::dbBPin_destroy $pin }
    }
  }
  set_voltage_domain -power VDD -ground VSS
  # PADS: the M9 straps are no pins; the supply enters at bump pads instead,
  # each the 16 um of strap under a bump, on flow/bumps.py's plan (each rail's
  # bumps 48 um apart both ways, VSS's offset by half a pitch both ways)
  set pads [info exists ::env(PADS)]
  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  set m5s [expr {$m5w > 0.2 ? 0.096 : 0.072}]
  add_pdn_stripe -grid core -layer M5 -width $m5w -spacing $m5s -pitch $m5p -offset 0.3
  add_pdn_stripe -grid core -layer M8 -width $m8w -spacing [expr {$m8p / 2.0 - $m8w}] -pitch $m8p -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$pair eq "pair" ? 1.6 : $m9p / 2.0 - 1.6}] -pitch $m9p -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  if {$scols eq "fixed"} {
    add_pdn_connect -grid core -layers {M2 M5} -fixed_vias {VIA23 VIA34 VIA45}
  } elseif {$scols eq "single"} {
    add_pdn_connect -grid core -layers {M2 M5} -fixed_vias {VIA23 VIA34 VIA45} -max_columns 1
  } elseif {$scols eq "fixed2"} {
    add_pdn_connect -grid core -layers {M2 M5} -fixed_vias {VIA23 VIA34 VIA45} -max_columns 2
  } else {
    add_pdn_connect -grid core -layers {M2 M5} {*}[expr {$scols ne "" ? [list -max_columns $scols] : {}}]
  }
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} {*}[expr {$rows ne "" ? [list -max_rows $rows] : {}}]
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
  define_pdn_grid -name partitions -macro -cells $partitions \
    -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} {*}[expr {$prows ne "" ? [list -max_rows $prows] : {}}]
  pdngen
  if {$pads} {
    set m9 [[ord::get_db_tech] findLayer M9]
    set ymax [expr {[[$block getCoreArea] yMax] / 1000.0}]
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      # The straps' pins become plain wires
      set xs {}
      set sw [odb::dbSWire_create $net ROUTED]
      foreach bt [$net getBTerms] {
        foreach pin [$bt getBPins] {
          foreach b [$pin getBoxes] {
            odb::dbSBox_create $sw $m9 [$b xMin] [$b yMin] [$b xMax] [$b yMax] STRIPE
            lappend xs [list [$b xMin] [$b xMax]]
          }
          odb::dbBPin_destroy $pin
        }
      }
      set xs [lsort -integer -index 0 -unique $xs]
      set step [expr {round(48.0 / $m9p)}]
      set first [expr {$name eq "VDD" ? 0 : $step / 2}]
      set y0 [expr {$name eq "VDD" ? 24.0 : 48.0}]
      set bterm [odb::dbBTerm_create $net ${name}_bumps]
      $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
      set count 0
      for {set i $first} {$i < [llength $xs]} {incr i $step} {
        lassign [lindex $xs $i] x0 x1
        for {set y $y0} {$y + 8.0 < $ymax} {set y [expr {$y + 48.0}]} {
          set pin [odb::dbBPin_create $bterm]
          $pin setPlacementStatus FIRM
          odb::dbBox_create $pin $m9 $x0 [expr {round(($y - 8.0) * 1000)}] $x1 [expr {round(($y + 8.0) * 1000)}]
          incr count
        }
      }
      puts "$name: $count bump pads on [llength $xs] M9 straps"
    }
    write_db $out/${variant}_p.odb
  } else {
    write_db $out/$variant.odb
  }
} else {
  load_clocked_stage $out/$variant[expr {[info exists ::env(PADS)] ? "_p" : ""}].odb
  # OWN: the partitions draw nothing, to part the top's own share from theirs
  set own [info exists ::env(OWN)]
  foreach inst {u_buf0 u_buf1 u_buf2 u_buf3} { set_pdnsim_inst_power -inst $inst -power [expr {$own ? 0.0 : 0.0372}] }
  set_pdnsim_inst_power -inst u_ctx -power [expr {$own ? 0.0 : 0.0562}]
  # ACTIVITY scales the standard cells' switching towards sign-off's workload
  if {[info exists ::env(ACTIVITY)]} { set_power_activity -global -activity $::env(ACTIVITY) }
  set_pdnsim_net_voltage -net VDD -voltage 0.7
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  # M8 and M9 at 0.401 ohm a square (KIT_RC), as sign-off counts them ('signoff
  # help closing': M9 is thin), or at the extraction rules' figures
  if {[info exists ::env(KIT_RC)]} {
    foreach layer {M8 M9} { [[ord::get_db_tech] findLayer $layer] setResistance 0.401 }
  } else {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  }
  foreach net {VDD VSS} {
    if {[info exists ::env(BUMPS)]} {
      # PDNSim's own bump grid, 48 um with 16 um pads, near sign-off's bump map
      set_pdnsim_source_settings -bump_dx 48 -bump_dy 48 -bump_size 16
      analyze_power_grid -net $net -source_type BUMPS -voltage_file $out/${variant}_b_$net.csv
    } else {
      analyze_power_grid -net $net -source_type STRAPS -voltage_file $out/${variant}[expr {[info exists ::env(ACTIVITY)] ? "_a" : ""}][expr {[info exists ::env(KIT_RC)] ? "_k" : ""}][expr {[info exists ::env(PADS)] ? "_p" : ""}][expr {$own ? "_o" : ""}]_$net.csv
    }
  }
}

# Scan chain stitching by location, after a first global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops in a serpentine order: bands 10 um wide from west to east, going
# up one band and down the next, so each link is short. Tcl sorts are stable.
# Flops of the clk domain come first and those of axi_clk last, so that at
# most one link changes clock and takes a lockup latch.
#
# At the top, each band is cut into tiles 20 um tall, and inside a tile the
# flops on one clock net (the root's or one clock gate's) are linked before
# the next net's. A link between two nets joins branches of the tree whose
# arrivals differ, and hold repair pads it: in run 100, with bands alone,
# 8,594 of the 13,298 links changed net, and the tree stage put 6,785 delay
# cells in the spines, 4,821 of them in front of SI pins. Tiles of 20 um
# leave 1,328 such links for 37% more chain wire (42,000 to 58,000 um), on
# run 100's placement. The partitions keep the bands alone: their sign-off
# runs were built so.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

set band [expr {10.0 * $dbu}]
set tile [expr {[dict get {reasm_buf 0 reasm_ctx 0 reasm_top 20.0} $level] * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {int($x / $band)}]
  set height [expr {$column % 2 ? -$y : $y}]
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {[clock_root $clock_net] eq "clk" ? 0 : 1}]
  if {$tile > 0} {
    set row [expr {int($y / $tile)}]
    set row [expr {$column % 2 ? -$row : $row}]
    set group [$clock_net getName]
  } else {
    set row 0
    set group ""
  }
  lappend flops [list $column $height $inst $domain $row $group]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -index 5 $flops]
set flops [lsort -integer -index 4 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lsort -integer -index 3 $flops]

# One chain per scan_in bit that the RTL leaves free. At the top, the other
# bits already run through the partitions' own chains.
set chain_bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_bits $bit
  }
}
set chain_bits [lsort -integer $chain_bits]
set chain_count [llength $chain_bits]
set total [llength $flops]
set length [expr {($total + $chain_count - 1) / $chain_count}]
puts "scan chains: $chain_count of up to $length flops, $total in all"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [lindex $chain_bits $chain]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $previous
  }

  set previous_domain ""
  set previous_clock ""
  foreach entry [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    lassign $entry column height flop domain

    # Lockup latch, open while the launching clock is low, so the shifted
    # bit holds through the later clock's edge
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_$bit]
      set held [odb::dbNet_create $block scan_lockup_${bit}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $held
      $latch setLocation {*}[$flop getLocation]
      $latch setPlacementStatus PLACED
      set previous $held
      puts "scan chain $bit changes clock at [$flop getName], lockup latch added"
    }

    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_domain $domain
    set previous_clock [[$flop findITerm CLK] getNet]
  }

  # The RTL ties scan_out low, so the tie cell loses this load
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}

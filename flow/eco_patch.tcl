# ECO patch: the patched RTL's changed register cones copied into the frozen
# routed database, and the old cones' dead cells removed
source flow/common.tcl
load_clocked_stage $::env(ECO_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports $build/cones

# Scan chains traced from each scan_out back to its scan_in, flop by flop
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  foreach bit [lsort -integer $bits] {
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set flops {}
    set start ""
    while {$net ne "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          set start [$port getName]
        }
      }
      if {$start ne ""} break
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match SDF* $master]} {
        lappend flops [$driver getName]
        set net [[$driver findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set net [[$driver findITerm A] getNet]
      } elseif {[string match DLL* $master]} {
        set net [[$driver findITerm D] getNet]
      } else {
        break
      }
    }
    lappend chains [list $bit $flops $start]
  }
  return $chains
}

set chains_before [trace_chains]
foreach chain $chains_before {
  lassign $chain bit flops start
  if {$start ne "scan_in\[$bit\]"} {
    error "scan_out\[$bit\] traces back to '$start', not scan_in\[$bit\], before the patch"
  }
}

# A net that keeps a port's name but no longer reaches the port would be
# written as that port, as in the final stage
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$net getName]_internal"
  }
}

# Cone comparison of both syntheses and the database's own netlist
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/cones/frozen_database.v
exec python3 flow/eco_cones.py plan \
  --frozen $::env(ECO_FROZEN_NETLIST) \
  --patched $::env(ECO_NETLIST) \
  --database $build/cones/frozen_database.v \
  --plan $build/cones/plan.tcl \
  --equal $build/cones/equal.txt \
  --report $build/reports/eco_cones.txt \
  --work $build/cones >@ stdout 2>@ stderr
source $build/cones/plan.tcl

# The database must hold every frozen cone that the patch replaces
if {$eco_unmatched_changed > 0} {
  error "$eco_unmatched_changed changed endpoints have a cone in the database unlike the frozen netlist's"
}

# A new register would need a scan link of its own, and a removed one would
# leave a gap in its chain, so both stop the stage
if {[llength $eco_registers_added] > 0} {
  error "registers added by the patch, with no scan link: $eco_registers_added"
}
if {[llength $eco_registers_removed] > 0} {
  error "registers removed by the patch, still on their chains: $eco_registers_removed"
}
if {$eco_clocks_changed > 0} {
  error "$eco_clocks_changed registers change clock, which the patch does not rebuild"
}

# New cells and nets
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    new {
      set net [$block findNet $name]
    }
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  return $net
}

foreach link $eco_links {
  lassign $link name pin reference
  [[$block findInst $name] findITerm $pin] connect [reference_net $reference]
}

# Endpoints moved to their new cones. A clock gate's copies take the same
# enable. An output port is moved at the input of its port buffer.
set copies [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_copy[0-9]+$} [$inst getName] -> original]} {
    dict lappend copies $original $inst
  }
}
set old_nets {}
set target_nets {}
set moved 0
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set net [reference_net $reference]
  if {$name eq ""} {
    set port_net [[$block findBTerm $pin] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "output $pin has no port buffer"
    }
    set iterms [list [$driver findITerm A]]
  } else {
    set inst [$block findInst $name]
    set iterms [list [$inst findITerm $pin]]
    if {[dict exists $copies $name]} {
      foreach copy [dict get $copies $name] {
        lappend iterms [$copy findITerm $pin]
      }
    }
  }
  lappend target_nets [$net getName]
  foreach iterm $iterms {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend old_nets [$old getName]
      $iterm disconnect
    }
    $iterm connect $net
    incr moved
  }
}

# Old cones: a logic cell whose outputs no longer reach anything is removed,
# and its inputs are looked at in turn
proc net_is_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set removed_inputs {}
set queue [lsort -unique $old_nets]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || ![net_is_dead $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || ![string match CORE* [$master getType]]} continue
  set outputs {}
  set inputs {}
  set used 0
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
      if {![net_is_dead $pin_net]} {
        set used 1
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    }
  }
  if {$used} continue
  lappend removed [list [$driver getName] [$master getName]]
  lappend removed_inputs {*}$inputs
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend queue {*}$inputs
}

# New cells start at the middle of the cells they connect to, with other
# new cells counted once they have a place. Legalization comes with the route.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$name eq [$inst getName]} continue
        if {[dict exists $new_names $name] && ![dict exists $placed $name]} continue
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] != [llength $new_cells]} {
  error "[expr {[llength $new_cells] - [dict size $placed]}] new cells connect to nothing placed"
}
global_connect

# Chains must come out exactly as they went in
set chains_after [trace_chains]
if {$chains_after ne $chains_before} {
  error "scan chains changed by the patch"
}

# The patched database against the patched synthesis, endpoint by endpoint
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/cones/patched_database.v
exec python3 flow/eco_cones.py check \
  --frozen $::env(ECO_FROZEN_NETLIST) \
  --patched $::env(ECO_NETLIST) \
  --equal $build/cones/equal.txt \
  --database $build/cones/patched_database.v \
  --report $build/reports/eco_check.txt \
  --work $build/cones >@ stdout 2>@ stderr

# New cells and every net whose pins changed, for the route stage: the
# nets that lost or gained an endpoint, the inputs of removed cells, and
# every net on a new cell
set file [open $build/eco_cells.txt w]
foreach inst $new_cells {
  puts $file [$inst getName]
}
close $file
set touched [concat $old_nets $target_nets $removed_inputs]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
set file [open $build/eco_nets.txt w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file

# Report
set masters [dict create]
foreach inst $new_cells {
  dict incr masters [[$inst getMaster] getName]
}
set file [open $build/reports/eco_patch.txt w]
puts $file "frozen_database $::env(ECO_ODB)"
puts $file "registers_changed $eco_registers_changed"
puts $file "endpoints_moved $moved"
puts $file "cells_added [llength $new_cells]"
puts $file "cells_removed [llength $removed]"
foreach chain $chains_after {
  lassign $chain bit flops start
  puts $file "chain $bit [llength $flops] $start"
}
foreach master [lsort [dict keys $masters]] {
  puts $file "added_master $master [dict get $masters $master]"
}
foreach entry $removed {
  puts $file "removed [join $entry { }]"
}
close $file
puts "eco patch: $eco_registers_changed registers changed, $moved endpoint pins moved, [llength $new_cells] cells added, [llength $removed] removed"

save_stage eco_patch

# ECO repair round: repair on the extracted wires of the round before, then
# a route of what repair changed. ECO_ROUND_MODE sets how:
#
#   full         every net but the clock nets is routed again, globally and
#                in detail, so that the patch's nets get routes chosen with
#                all others (the first round, on the patch)
#   incremental  only the nets of cells that repair added, moved or resized
#                to another footprint are routed again, with every other
#                net's wires kept
#   swap         setup repair by threshold-voltage swaps alone, which keep
#                every pin and wire where it was, so the round's timing is
#                that of the extracted wires it started from
#
# A first version routed only the changed nets in both rounds. In the
# engine's crowded merge logic the incremental global route then wound the
# patch's nets through whatever capacity was left: u_merge/merge_last[5],
# whose pins span 17.7 um, came out at 28.2 fF against 4.4 fF in run 80's
# whole new route, and setup was -376.6 ps after the first round and
# -206.6 ps after the second (run 84). Routing every net again in both
# rounds moved the engine's setup from -2.3 ps to -129.7 ps in the first
# round and left -26.7 ps after the second, and put 9 clock pins over the
# slew limit, since the clock nets were routed again too (run 80).
source flow/common.tcl
source flow/eco_common.tcl
set from $::env(ECO_ROUND_FROM)
set to $::env(ECO_ROUND_TO)
set mode $::env(ECO_ROUND_MODE)
if {$mode ni {full incremental swap}} {
  error "ECO_ROUND_MODE must be full, incremental or swap, not '$mode'"
}
load_clocked_stage $build/$from.odb
set block [ord::get_db_block]
# The router follows every change to the database once it is started, and
# a threshold-voltage swap without it crashed in its callback (signal 11 in
# grt::GlobalRouter::addDirtyNet from dbInst::swapMaster, on run 84's final
# database), so the swap round starts it too
if {$mode in {incremental swap}} {
  route_globally -start_incremental
}

# The patch's nets lost their wires, or never had any, in a session before
# this one. The router takes a net as changed only when it sees the change:
# with each net's pin taken off and put back, the nets that the patch made
# stayed without a global route (326 of 560, a first try on run 78's
# engine). Each such net's pins therefore move to a net made here, which the
# router routes at the end of the round; the emptied net is removed and its
# name taken over once the router has let go of the database.
set patched_nets {}
set renamed {}
foreach name [expr {$mode eq "incremental" ? [read_lines $build/eco_nets.txt] : {}}] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
  if {[llength [$net getBTerms]] > 0} {
    error "patched net $name reaches a port, which this round cannot move"
  }
  lappend patched_nets $name
  set fresh [odb::dbNet_create $block ${name}_eco_round]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  lappend renamed [list $net $fresh $name]
}
puts "eco round: [llength $patched_nets] patched nets moved to new nets for the incremental route"

read_wires $build/$from.spef
report_misses ${to}_before
set before [cell_state]

# The clock tree stays as built
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# A threshold-voltage swap keeps the cell's footprint and pins. Pin swaps
# are left out of the swap round, since they move a net to another pin: with
# the swaps alone, repair_timing also swapped the pins of 3 cells (on run
# 84's final database).
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

if {$mode eq "swap"} {
  repair_timing -setup -repair_tns 100 -sequence vt_swap -skip_pin_swap -setup_margin 5
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "swap round: $name is new"
    }
    lassign [dict get $before $name] master location
    if {$location ne [$inst getLocation] || [footprint $master] ne [footprint [[$inst getMaster] getName]]} {
      error "swap round: $name moved or changed footprint"
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "swap round: cells were removed"
  }
  puts "eco round: $swapped cells to swap to another threshold voltage"
  report_misses ${to}_after
  # The router, started or not, follows each swap, and took the wires off
  # every net of a swapped cell (223 nets open in sign-off's trace of run
  # 87's first swap round, with the route's end and without it). The swaps
  # are therefore written out here and made on the database in a session
  # that runs no router (flow/eco_swap.tcl).
  set file [open $build/$to.swaps w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lindex [dict get $before [$inst getName]] 0] ne $master} {
      puts $file [list [$inst getName] $master]
    }
  }
  close $file
  exit
}

# Nets that repair adds carry an estimated wire, so the margins are those of
# the global-route stage. Only the changed nets are routed again, so setup
# keeps a smaller margin than the frozen flow's repair on routed wires (80
# ps for a whole new route). Removing a buffer merges two routed nets, so
# repair keeps the buffers.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin [expr {$mode eq "full" ? 80 : 20}] -skip_buffer_removal
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -setup_margin 40 -max_buffer_percent 10

# Hold repair leaves some endpoints short (RSZ-0064). Each still short, or
# within the 5 ps margin, gets a delay cell in front of its pin, one a round,
# and keeps it only if setup keeps 30 ps on the estimate once it is in. A
# pad that the route of its new net then slowed took scan_in[1] to
# u_bitmap/used[951] to -26.7 ps in run 80: an HB2xp67 chosen on 90 ps of
# room took 167 ps behind 27 fF of routed wire.
proc pad_hold_endpoints {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  set dropped 0
  for {set round 1} {$round <= 4} {incr round} {
    set added 0
    # Endpoints first: a path found before an insertion is stale after it
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 5.0] {
      lappend pins [get_property $path endpoint]
    }
    foreach pin $pins {
      if {[get_property $pin slack_max] < 60.0} continue
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set name hold_pad_[incr padded]
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin \
        -buffer_name $name -net_name ${name}_net \
        -location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
      # The new cell drives the pin now; insert_buffer may add a number to
      # the name that it was given
      set pad ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set pad [[$other getInst] getName]
        }
      }
      if {![string match hold_pad_* $pad]} {
        error "no pad in front of [get_full_name $pin]"
      }
      if {[get_property $pin slack_max] < 30.0} {
        replace_cell [get_cells $pad] BUFx2_ASAP7_75t_R
      }
      if {[get_property $pin slack_max] < 30.0} {
        remove_buffers [list $pad]
        incr dropped
        continue
      }
      incr added
    }
    puts "eco round: hold round $round, $added delay cells"
    if {$added == 0} break
  }
  puts "eco round: $dropped pads taken out again for setup"
}
pad_hold_endpoints
set_cell_choice
repair_design -slew_margin 15 -cap_margin 10
report_misses ${to}_estimate

# Only new cells and cells resized to another footprint move
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    dict set kept $name 1
  }
}
legalize_except $kept
global_connect
check_supplies

# Nets on cells that repair added, resized or moved lose their wires, and
# the router routes them with the patch's nets
set changed 0
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
proc rewired {before inst} {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 1
  }
  lassign [dict get $before $name] master location
  expr {$location ne [$inst getLocation] || [footprint $master] ne [footprint [[$inst getMaster] getName]]}
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {$mode eq "full" && [$net getSigType] ne "CLOCK"} {
    lappend touched $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[rewired $before [$iterm getInst]]} {
      lappend touched $net
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[rewired $before $inst]} {
    incr changed
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco round: $changed cells added, resized or moved by repair, $removed removed, [llength $touched] nets routed again"
global_connect
if {$mode eq "incremental"} {
  route_globally -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/${to}_congestion.rpt
  foreach entry $renamed {
    lassign $entry old fresh name
    odb::dbNet_destroy $old
    $fresh rename $name
  }
} else {
  # The global-route stage's settings, with the clock nets' wires kept
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.20
  set_global_routing_layer_adjustment M4-M5 0.15
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route_counted $to \
    -congestion_iterations 30 \
    -congestion_report_file $build/reports/${to}_congestion.rpt \
    -allow_congestion \
    -verbose
}

# Every net without a wire must have a global route now, read from the
# router's guide file because the routes stay in memory for the detailed
# route
write_guides $build/$to.guide
set guided [dict create]
set file [open $build/$to.guide]
set previous ""
while {[gets $file line] >= 0} {
  if {$line eq "("} {
    dict set guided $previous 1
  }
  set previous $line
}
close $file
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $guided [$net getName]]} {
    puts "no guide: [$net getName]"
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided nets without wires have no global route"
}

set passes {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set passes [list -droute_end_iter $::env(ROUTE_PASSES)]
}
detailed_route \
  -output_drc $build/reports/${to}_drc.rpt \
  -save_guide_updates \
  {*}$passes \
  -verbose 1

check_placement -verbose
save_stage $to

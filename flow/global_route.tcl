# Global routing, and repair on its parasitics
source flow/common.tcl

# GLOBAL_ROUTE_REUSE=1 restarts the repair alone from the route that this
# stage saved before repair (global_route_first.odb). GLOBAL_ROUTE_FIRST=1
# stops once that route is saved. At the top make runs the two in sessions
# of their own: the rounds that followed the first route in its own session
# ended at -477.7 ps (run 92) and -519.1 ps (run 97) after the detours, and
# those read from the saved route in a new session at -7.1 ps (run 93, on
# run 92's route), since the router's state after its first route differs
# from what it reads back.
set reuse [expr {[info exists ::env(GLOBAL_ROUTE_REUSE)] && $::env(GLOBAL_ROUTE_REUSE) eq "1"}]
set first_only [expr {[info exists ::env(GLOBAL_ROUTE_FIRST)] && $::env(GLOBAL_ROUTE_FIRST) eq "1"}]
if {$reuse} {
  if {[file mtime $build/global_route_first.odb] < [file mtime $build/cts.odb]} {
    error "global_route_first.odb is older than cts.odb: route again"
  }
  load_clocked_stage $build/global_route_first.odb
} else {
  load_clocked_stage $build/cts.odb
}

# Pin access on M2 needs room beside the cells' own M1, so M2 keeps half in
# reserve. At 0.30 on M3 and 0.20 above, the context engine's column did not
# converge in 50 passes; at 0.20 and 0.15 it routed in five.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M5 0.15

# At the top, M6 is the only horizontal layer over the partitions, and every
# wire between the west and east halves crosses the context engine on it.
# The router derates each gcell edge in whole tracks: with the partitions
# counted as blocks an M6 edge over them held about five, and any reserve
# from 0.01 to 0.1 took one whole track, 20% of the layer, while M7 lost 11%
# (measured on the top's floorplan with no cells and no grid). M6 and M7
# have no pins to reach at the top, so they keep no reserve. With 0.05, the
# top kept 1,354 overflows on M6.
if {$level eq "reasm_top"} {
  set_global_routing_layer_adjustment M6-M7 0.0
}

# Clock nets keep to M4 and above, whose resistance is 40 to 60% of M2's and
# M3's. On every layer from M2, the context engine's upper tree nets took up
# to 59 ps for 24 fF (run 52).
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Every non-default rule is cleared, the flow's own wide rule on the top's
# long tree nets too. Where overflow is left after its passes, the router
# relaxes one such net's rule and starts all its passes again: the
# tree builder's rules made it start over once for every clock net, and at
# the top, with 59 wide nets and up to 60 passes of several minutes each,
# run 100's first route did not end. Without any rule, a route of run 105's
# tree stage left 299 overflows after 10 passes (11,926 after 3).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# At the top, the router takes the most critical nets first and keeps them
# short. On run 59's tree stage it then routed without overflow in 39
# minutes, against one overflow in 52, and setup on its parasitics before
# repair read -1,131.9 ps against -1,302.4 ps (both on detours of the
# wires across the context engine, up to five times their box).
set critical [expr {$level eq "reasm_top" ? [list -critical_nets_percentage 30] : {}}]
if {!$reuse} {
  global_route_counted global_route \
    {*}$critical \
    -congestion_iterations [expr {$level eq "reasm_top" ? 60 : 30}] \
    -congestion_report_file $build/reports/congestion.rpt \
    -allow_congestion \
    -verbose

  # The route before repair, for a restart of the repair alone
  save_stage global_route_first
  if {$first_only} {
    estimate_parasitics -global_routing
    report_stage_timing global_route_first
    exit
  }
}
estimate_parasitics -global_routing
report_stage_timing global_route_first

# Repair leaves the clock nets alone. At the top it put a repeater with
# 407 ps of slew on the trunk (run 50).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# Each cell's master, and legal rows for the cells that are new or have
# another master since, the others locked meanwhile
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "global route: [llength $locked] cells locked, the rest legalized"
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Routed wires came out longer than these estimates: at 0.32 ns, sign-off's
# slew limit at SS, the first routed context engine had 92 pins over it, the
# worst at 0.379 ns. Slews and loads are repaired here to 15% and 10% below
# the library's limits. Hold buffers come after the slew repair, and in the
# bank they drove the channel wires up to the SRAM pins with 0.42 ns of slew
# (run 52), so slews are repaired once more.
proc repair_all {{setup_options {}}} {
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -repair_tns 100 {*}$setup_options
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  divided_hold_off
  repair_timing -hold -hold_margin 10 -max_buffer_percent 50
  divided_hold_on
  set_cell_choice
  repair_design -slew_margin 15 -cap_margin 10
}

if {$level eq "reasm_top"} {
  # At the top, repair on live global-route parasitics makes the router
  # route its dirty nets again for every repeater it places, maze stage
  # included: run 72's repair had not ended after two hours. The route's
  # parasitics are written out and read back instead, so that repair times
  # every routed net on its route and the nets it changes on the placement
  # estimate, and the router then takes all changed nets in one pass. On
  # run 72's route this repair took three minutes. Two rounds, because the
  # second sees the first round's nets on their routes.
  #
  # In the incremental route, removing a buffer merges two nets, and the
  # router's removal of the merged net crashed the session (signal 11 in
  # grt::GlobalRouter::removeNet from rsz::UnbufferMove, second round of
  # run 82), so repair here keeps the buffers that it finds.
  #
  # Each round starts from the routes of the one before. A round that gains
  # less than a tenth of the setup miss ends the rounds: the rest is for the
  # repair on the routed wires.
  #
  # Only the cells that repair adds or resizes are legalized, every other
  # one locked meanwhile. A legalization of all cells moved thousands of
  # them by a fraction of a micron to make room, and the router then took
  # 24,711 nets again in two hours and ended with 289 congested gcells; with
  # the rest locked it took 8,786 nets in 15 s without overflow (run 108, on
  # run 105's saved first route; setup -525.7 ps against -554.4 ps).
  #
  # A round can also lose: the third round took setup from -292.2 to
  # -310.3 ps in run 83 and from -433.9 to -736.1 ps in run 92, where its
  # repeaters were routed on new detours. Each round's database is kept, and
  # the stage goes on from the best one.
  set previous [sta::worst_slack_cmd max]
  set best_round 0
  set best_slack $previous
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -global_routing -spef_file $build/global_route_round$round.spef
    estimate_parasitics -placement
    read_spef -corner SS $build/global_route_round${round}_SS.spef
    read_spef -corner FF $build/global_route_round${round}_FF.spef
    route_globally -start_incremental
    set masters [cell_masters]
    repair_all -skip_buffer_removal
    legalize_changed $masters
    global_route_incremental_counted
    estimate_parasitics -global_routing
    report_stage_timing global_route_round$round
    set slack [sta::worst_slack_cmd max]
    puts "global route: round $round, setup [sta::format_time $slack 2] ps"
    write_db $build/global_route_round$round.odb
    file copy -force $build/reports/global_route.overflow.txt $build/reports/global_route_round$round.overflow.txt
    if {$slack > $best_slack} {
      set best_round $round
      set best_slack $slack
    }
    if {$slack >= 0.0 || $slack - $previous < 0.1 * abs($previous)} {
      break
    }
    set previous $slack
  }
  check_placement -verbose
} else {
  repair_all
  legalize
  check_placement -verbose
  route_globally -start_incremental
  global_route_incremental_counted
  estimate_parasitics -global_routing
}

check_constrained
report_stage_timing global_route
report_design_area
# The top's route goes on to flow/global_route_detours.tcl, in a session of
# its own, from the best round
if {$level eq "reasm_top"} {
  puts "global route: round $best_round kept, setup [sta::format_time $best_slack 2] ps"
  if {$best_round == 0} {
    error "no repair round improved setup on the first route"
  }
  file copy -force $build/global_route_round$best_round.odb $build/global_route_rounds.odb
  foreach kind {timing paths endpoints} {
    file copy -force $build/reports/global_route_round$best_round.$kind.txt $build/reports/global_route_rounds.$kind.txt
  }
  file copy -force $build/reports/global_route_round$best_round.overflow.txt $build/reports/global_route.overflow.txt
} else {
  save_stage global_route
}

# The top's global route, part two: nets whose route is far longer than
# their pins' box are routed again, in a session of its own that reads the
# route after the repair rounds (flow/global_route.tcl)
source flow/common.tcl
load_clocked_stage $build/global_route_rounds.odb
estimate_parasitics -global_routing
report_stage_timing global_route_rounds

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Nets whose global route is far longer than their pins' box are routed
# again, once the repair rounds have settled the route. At the top, the
# crossings of the context engine came out with guides 2.3 times their half-perimeter at the
# median and 4.1 times at the 90th percentile, wound up and down the
# engine's height on M7 (net1136: pins 130.7 um apart at one height, 577 um
# of M7). Routed again in an incremental route on run 83's settled route,
# 453 nets of at least 50 um whose guides were over 2.5 times their box came
# back at about their box (_0752_: 438.3 um to 111.2 um), and setup on the
# route's parasitics went from -310.3 ps to -11.8 ps (TNS -5,332.3 to
# -58.8 ps). The router takes a net as changed only when it sees the net
# made, so each such net's pins move to a net made inside the incremental
# route, and the emptied net is removed once the route is done (a net whose
# pin is taken off and put back is not routed again).
proc reroute_detours {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  route_globally -start_incremental
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set xs {}
    set ys {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set box_length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$box_length < 50 * $dbu} continue
    # Each guide counts its long side less its short one, so that a via's
    # square counts nothing
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + abs([$box dx] - [$box dy])}]
    }
    if {$length <= 2.5 * $box_length} continue
    set fresh [odb::dbNet_create $block "[$net getName]_detour"]
    $fresh setSigType SIGNAL
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $fresh
    }
    lappend moved [list $net $fresh [$net getName]]
  }
  global_route_incremental_counted
  foreach entry $moved {
    lassign $entry old fresh name
    odb::dbNet_destroy $old
    $fresh rename $name
  }
  puts "global route: [llength $moved] nets routed again for detours"
  return [llength $moved]
}

# Run in the session of the repair rounds, right after them, the same
# reroute took setup from -310.3 ps to -586.5 ps (TNS -24,807.6 ps) on the
# same 453 nets (run 89, stopped), where the probe in a session of its own
# reached -11.8 ps. Routed again after the first route and after each round
# instead, the detours came back: setup was -998.7 ps after the first
# reroute and -815.3 ps after round 1, where wire2513 drove 140.9 fF
# (1,093 ps) on a crossing that the round had made (run 88, stopped).
reroute_detours
estimate_parasitics -global_routing
check_placement -verbose
check_constrained
report_stage_timing global_route
report_design_area
save_stage global_route

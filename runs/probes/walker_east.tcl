# Probe of run 86 (*Top global route and repair*), sourced after the top's
# last global placement pass, with move_walker_east called there; the flow
# does not use it. The walker's cells that global placement put west of the
# context engine are moved to the spine's rows at the engine's east edge,
# before the rows are legalized. Placed freely, the walker put part of its link-entry select
# logic beside the west banks' return registers, so that the select crossed
# the engine and its result crossed back in the same cycle:
# u_walker/frag_link_q was the worst endpoint in every repair round of run
# 83 (-310.3 ps on global-route parasitics, about 570 ps of it in the two
# crossings). A fence for global placement stopped the placer at once
# (GPL-0304, a step length of nan in the fence's own region), so the cells
# are moved after it.
proc move_walker_east {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set context ""
  set banks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "reasm_ctx"} {
      set context [$inst getBBox]
    } elseif {$master eq "reasm_buf"} {
      lappend banks [$inst getBBox]
    }
  }
  # The east spine: between the south-east bank's top and the north-east
  # bank's bottom, with the rows' halo of 1 um
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set low 0
  set high [[$block getDieArea] yMax]
  foreach box $banks {
    if {[$box xMin] < [$context xMax]} continue
    if {[$box yMax] < $middle} {
      set low [expr {max($low, [$box yMax])}]
    } else {
      set high [expr {min($high, [$box yMin])}]
    }
  }
  set halo [expr {round(1.0 * $dbu)}]
  set low [expr {$low + $halo}]
  set high [expr {$high - $halo}]
  set west [expr {[$context xMax] + $halo}]

  # Each cell keeps its height in the spine and its distance from the
  # engine's west edge, now from the east edge
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match u_walker/* [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {$x >= [$context xMin]} continue
    set x [expr {$west + ([$context xMin] - [[$inst getBBox] xMax])}]
    set y [expr {min(max($y, $low), $high - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "walker: $moved cells moved east of the context engine"
  return $moved
}

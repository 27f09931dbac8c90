# Global routing, and repair on its parasitics
source flow/common.tcl
load_clocked_stage $build/cts.odb

# Pin access on M2 needs room beside the cells' own M1, so M2 keeps half in
# reserve. At 0.30 on M3 and 0.20 above, the context engine's column did not
# converge in 50 passes; at 0.20 and 0.15 it routed in five.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M5 0.15

# At the top, M6 is the only horizontal layer over the partitions, and every
# wire between the west and east halves crosses the context engine on it.
# The first top route kept 536 overflows there after 30 passes, all
# horizontal and all over the context engine. M6 and M7 have no pins to reach
# there, so they keep only 5% in reserve.
if {$level eq "reasm_top"} {
  set_global_routing_layer_adjustment M6-M7 0.05
}

# The tree's non-default rules only made the router start over once for
# every clock net it relaxed, so the clock nets route on the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

global_route_counted global_route \
  -congestion_iterations 30 \
  -congestion_report_file $build/reports/congestion.rpt \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
report_stage_timing global_route_first

# Routed wires came out longer than these estimates: at 0.32 ns, sign-off's
# slew limit at SS, the first routed context engine had 92 pins over it, the
# worst at 0.379 ns. Slews and loads are repaired here to 15% and 10% below
# the library's limits.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -repair_tns 100
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
set_cell_choice
legalize
check_placement -verbose
# The incremental route prints no overflow table. Its report, where it
# writes one, replaces the first route's count; where it writes none, the
# first route's count stands, since repair moves few nets.
file delete -force $build/reports/congestion_repair.rpt
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
if {[file exists $build/reports/congestion_repair.rpt]} {
  set overflow 0
  set file [open $build/reports/congestion_repair.rpt]
  foreach {match count} [regexp -all -inline {overflow:([0-9]+)} [read $file]] {
    incr overflow $count
  }
  close $file
  set file [open $build/reports/global_route.overflow.txt w]
  puts $file "overflow $overflow"
  close $file
}

estimate_parasitics -global_routing
check_constrained
report_stage_timing global_route
report_design_area
save_stage global_route

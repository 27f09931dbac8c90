# Detailed routing on the global routes
source flow/common.tcl

# ROUTE_FROM names the stage to start from, by default the global routes.
# From a routed database the router keeps the saved wires, but after its
# first pass its passes change nothing (run 94), so a route goes on by
# clean-up rounds (flow/route_cleanup.tcl) instead. ROUTE_TO names the stage
# written, by default route.
set from global_route
if {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) ne ""} {
  set from $::env(ROUTE_FROM)
}
set to route
if {[info exists ::env(ROUTE_TO)] && $::env(ROUTE_TO) ne ""} {
  set to $::env(ROUTE_TO)
}
puts "detailed routing starts from $from.odb and writes $to.odb"
load_clocked_stage $build/$from.odb

# A level may stop after a given pass (ROUTE_PASSES from flow/flow.mk; the
# router counts its passes from 0, so N stops after N + 1 passes), and one
# that global routing left with overflow stops after eleven in any case. The
# violations left are recorded, not worked off here.
set file [open $build/reports/global_route.overflow.txt]
set overflow [lindex [read $file] 1]
close $file
set passes {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  puts "detailed routing stops after pass $::env(ROUTE_PASSES), counted from 0"
  set passes [list -droute_end_iter $::env(ROUTE_PASSES)]
} elseif {$overflow != 0} {
  puts "global routing left $overflow overflows: detailed routing stops after pass 10, counted from 0"
  set passes {-droute_end_iter 10}
}

# ROUTE_REPORT_STEP writes the markers every that many passes, so that a
# long run can be read while it goes on
if {[info exists ::env(ROUTE_REPORT_STEP)] && $::env(ROUTE_REPORT_STEP) ne ""} {
  lappend passes -drc_report_iter_step $::env(ROUTE_REPORT_STEP)
}

detailed_route \
  -output_drc $build/reports/${to}_drc.rpt \
  -save_guide_updates \
  {*}$passes \
  -verbose 1

save_stage $to

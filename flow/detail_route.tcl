# Detailed routing on the global routes
source flow/common.tcl
load_clocked_stage $build/global_route.odb

# A level may stop after a number of passes (ROUTE_PASSES from
# flow/flow.mk), and one that global routing left with overflow stops after
# eleven in any case. The violations left are recorded, not worked off here.
set file [open $build/reports/global_route.overflow.txt]
set overflow [lindex [read $file] 1]
close $file
set passes {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  puts "detailed routing stops after $::env(ROUTE_PASSES) passes"
  set passes [list -droute_end_iter $::env(ROUTE_PASSES)]
} elseif {$overflow != 0} {
  puts "global routing left $overflow overflows: detailed routing stops after 10 passes"
  set passes {-droute_end_iter 10}
}

detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -save_guide_updates \
  {*}$passes \
  -verbose 1

save_stage route

# Detailed routing on the global routes
source flow/common.tcl
load_clocked_stage $build/global_route.odb

# A level that global routing left with overflow is still routed, so that the
# whole flow runs through, but with a bounded number of passes: its violations
# are recorded, not worked off here.
set file [open $build/reports/global_route.overflow.txt]
set overflow [lindex [read $file] 1]
close $file
set passes {}
if {$overflow != 0} {
  puts "global routing left $overflow overflows: detailed routing stops after 10 passes"
  set passes {-droute_end_iter 10}
}

detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -save_guide_updates \
  {*}$passes \
  -verbose 1

save_stage route

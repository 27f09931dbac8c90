# Detailed placement: electrical and setup repair on the global placement,
# then legal rows, and the placed timing at SS
source flow/common.tcl
load_stage $build/global_place.odb

estimate_parasitics -placement
buffer_ports
repair_design

# The context engine's merge selects fan out over the whole column, and
# placement estimates read them about 250 ps faster than the global route
# does (the way select into u_merge/held in run 58: +0.1 ps after the tree,
# -253.2 ps on the global route), so its repair here keeps a setup margin
set setup_margin [dict get {reasm_buf 0 reasm_ctx 100 reasm_top 0} $level]
repair_timing -setup -setup_margin $setup_margin

legalize
optimize_mirroring
check_placement -verbose

check_constrained
report_placed_timing place
report_design_area
save_stage place

# Detailed placement: electrical and setup repair on the global placement,
# then legal rows, and the placed timing at SS
source flow/common.tcl
load_stage $build/global_place.odb

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

legalize
optimize_mirroring
check_placement -verbose

check_constrained
report_placed_timing place
report_design_area
save_stage place

# Hold repair of the top's divided clock with FF alone, after the tree
# stage's repair in a session with both corners (see divided_hold_off in
# flow/common.tcl). With one corner loaded the tree up to the divider has
# its FF delay, as sign-off reads it. Every hold check is repaired here,
# but those of clk were repaired already with the same delays. Setup in
# this session is also at FF, so the delay cells keep 100 ps of it; SS
# setup is judged at global route.
source flow/common.tcl
read_libraries
read_db $build/$::env(HOLD_STAGE).odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_cell_choice

estimate_parasitics -placement
puts "hold with FF alone, before: [sta::format_time [sta::worst_slack_cmd min] 2] ps"
report_checks -path_delay min -group_path_count 5 -format end
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -setup_margin 100 -max_buffer_percent 5
set_cell_choice
legalize
check_placement -verbose
puts "hold with FF alone, after: [sta::format_time [sta::worst_slack_cmd min] 2] ps"
save_stage $::env(HOLD_STAGE)

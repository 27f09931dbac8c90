# Partition margins, loads and port budgets, read after the mode's clock
source /opt/signoff/sdc.tcl

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their derate is doubled
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets. Every port has a register beside the partition edge, so the
# top gets 70% of each crossing cycle for its register and wires.
set period [get_property [get_clocks clk] period]
set outside_share [expr {0.7 * $period}]
set data_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $outside_share $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $outside_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

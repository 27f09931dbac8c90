# reasm_top in scan shift at 100 MHz
source /opt/signoff/sdc.tcl

# Core clock. The divider is bypassed, so the AXI registers shift on clk too.
create_clock -name clk -period 10000 [get_ports clk]

# Test mode selects the bypass, and scan enable selects SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The forwarded clock follows clk through the bypass
create_generated_clock -name axi_clk_out -source [get_ports clk] -divide_by 1 [get_ports axi_clk_out]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every data port has 1.0 ns outside the block while shifting
set outside [at_mean_arrival clk]
set data_inputs [get_ports -filter "direction == input" {in_* out_ready sess_* s_axi_* scan_* test_mode}]
set data_outputs [get_ports -filter "direction == output" {in_ready out_* sess_* s_axi_* scan_out*}]
set_input_delay {*}$outside -max 1000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 1000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Resets. Both are asynchronous inputs and reach only the data input of a
# clk synchronizer, which takes each in at assertion and at release: rst_n
# the core reset synchronizer's and axi_rst_n the divider's. So they are not
# timed against a clock edge. The AXI synchronizer is cleared from the
# divider's, inside the design, where its recovery and removal are timed.
# The bound keeps their arrival within one functional clk cycle of every stage, and
# their hold check goes with the clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# reasm_top in functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Test inputs are low in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# AXI clock. A generated clock on the divider flip-flop's own output crashes the
# tree builder, so axi_clk is defined on the bypass mux behind it, which drives
# the axi_clk net.
set axi_clk_source [get_pins -of_objects [get_nets axi_clk] -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_clk_source

# The forwarded copy on the south edge, which the AXI port delays count from
create_generated_clock -name axi_clk_out -source $axi_clk_source -divide_by 1 [get_ports axi_clk_out]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Ingress stream, west edge
set_input_delay {*}$outside -max 400 [get_ports {in_valid in_data* in_sop in_eop in_empty*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data* in_sop in_eop in_empty*}]
set_output_delay {*}$outside -max 400 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Egress stream, east edge
set_input_delay {*}$outside -max 450 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 450 [get_ports {out_valid out_data* out_sop out_eop out_empty*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data* out_sop out_eop out_empty*}]

# Session lookup, north edge
set_input_delay {*}$outside -max 550 [get_ports {sess_req_ready sess_rsp_valid sess_rsp_data*}]
set_input_delay {*}$outside -min 0 [get_ports {sess_req_ready sess_rsp_valid sess_rsp_data*}]
set_output_delay {*}$outside -max 550 [get_ports {sess_req_valid sess_req_data*}]
set_output_delay {*}$outside -min 0 [get_ports {sess_req_valid sess_req_data*}]

# AXI4-Lite, south edge, counted from the axi_clk_out pin
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock axi_clk_out -max 1000 $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set_output_delay -clock axi_clk_out -max 1000 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs

# Scan, south edge
set_input_delay {*}$outside -max 1000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# A scan flop takes SI only while scan_en is high, and scan_en is held low by
# case analysis above, so scan data cannot be captured in this mode. Hold stays
# checked.
set_false_path -setup -from [get_ports scan_in*]

# The tester reads scan_out only while shifting, where shift mode times it at
# 100 MHz. Hold stays checked.
set_false_path -setup -to [get_ports scan_out*]

# Resets. Both are asynchronous inputs and reach only the data input of a
# clk synchronizer, which takes each in at assertion and at release: rst_n
# the core reset synchronizer's and axi_rst_n the divider's. So they are not
# timed against a clock edge. The AXI synchronizer is cleared from the
# divider's, inside the design, where its recovery and removal are timed.
# The bound keeps their arrival within one clk cycle of every stage, and
# their hold check goes with the clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

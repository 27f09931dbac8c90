# Partition clock and test settings in functional mode
create_clock -name clk -period 1000 [get_ports clk]

# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Partition clock and test settings in scan shift
create_clock -name clk -period 10000 [get_ports clk]

# Scan enable is high while shifting
set_case_analysis 1 [get_ports scan_en]

# Partition clock for the physical flow, with scan_en left free so that its
# tree is built and the shift paths get hold repair
create_clock -name clk -period 1000 [get_ports clk]

# scan_en changes only before and after a shift burst at 100 MHz, so it gets
# ten functional cycles to settle. Shift mode times it at its own period.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -end -from [get_ports scan_en]

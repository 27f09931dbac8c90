# reasm_top for the physical flow: the functional constraints with scan_en
# left free, so that its tree is built and the shift paths get hold repair
source constraints/reasm_top.func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en changes only before and after a shift burst at 100 MHz, so it gets
# ten functional cycles to settle. Shift mode times it at its own period. The
# hold count is in the capturing clock's cycles too, or the axi_clk
# registers get a hold check nine clk cycles late.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -end -from [get_ports scan_en]

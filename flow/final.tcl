# Final stage: fill cells, the netlist, extracted parasitics and the routed
# timing at both corners
source flow/common.tcl
load_clocked_stage $build/route_repair.odb

# The filler placer matches each gap's threshold implant, so it needs the
# fill and decap cells of every flavour in the design
set fillers {}
foreach vt $vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_antennas

# A net that keeps a port's name but no longer reaches the port would be
# written as that port in the netlist
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$net getName]_internal"
  }
}

save_stage final
write_def $build/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/final.v

# The extraction drops the router's patches, so the database and DEF are
# written first.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# Extraction fills only the database, so timing reads the SPEF back at each
# corner. Without it the report and the latencies below had no wires: the
# bank's mean latency read 260 ps for 373, and its setup +83 ps for -27.6.
read_spef -corner SS $build/final.spef
read_spef -corner FF $build/final.spef

check_constrained
report_stage_timing final

# Register clock latency at SS, which the top's tree is balanced to
set latencies {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend latencies [get_property $pin arrival_max_rise]
}
set file [open $build/final.latency.txt w]
puts $file [format "registers %d\nmin_ps %.1f\nmean_ps %.1f\nmax_ps %.1f" [llength $latencies] \
  [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$latencies]] / [llength $latencies]}] \
  [tcl::mathfunc::max {*}$latencies]]
close $file
report_clock_skew
report_design_area

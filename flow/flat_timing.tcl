# Flat timing of reasm_top through both levels, one mode and corner a session
set platform $::env(FLOW_HOME)/platforms/asap7
set final $::env(FINAL_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(FLAT_DIR)
set run ${mode}_$corner
file mkdir $out

# Standard cells as the flow reads them, and the SRAMs' only view
suppress_msg 1212
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# Netlists. Tap cells have no Liberty and link as empty black boxes, so the
# link's own warnings are replaced by the check below.
foreach level {reasm_buf reasm_ctx reasm_top} {
  read_verilog $final/$level/final.v
}
suppress_msg 198 199
link_design reasm_top

# Every cell with a pin must have a timing model
set unlinked 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  if {[get_property $inst liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $inst]] == 0} continue
  if {$unlinked < 10} {
    puts "unlinked [get_full_name $inst] ([get_property $inst ref_name])"
  }
  incr unlinked
}
puts "cells without a timing model: $unlinked"

# Parasitics of the top, then of each partition placement at its path
read_spef $final/reasm_top/final.spef
foreach part [get_cells *] {
  if {![get_property $part is_hierarchical]} continue
  read_spef -path [get_full_name $part] $final/[get_property $part ref_name]/final.spef
}

# A driver without a wire is allowed only where nothing loads its net,
# because extraction writes no net that has a single pin
report_parasitic_annotation -report_unannotated > $out/$run.annotation.txt
set annotation [open $out/$run.annotation.txt]
set unannotated 0
set dangling 0
while {[gets $annotation line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      incr loads
    }
  }
  $connected finish
  if {$loads == 0} {
    incr dangling
    continue
  }
  if {$unannotated < 10} {
    puts "unannotated $name, $loads loads"
  }
  incr unannotated
}
close $annotation
puts "drivers without parasitics: $unannotated with loads, $dangling with none"

# Constraints of the mode. The port budgets count from the built tree, so
# the tree is marked as built before the SDC is read. A netlist before clock
# tree synthesis is timed with ideal clocks instead.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc constraints/reasm_top.$mode.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The SRAMs have a typical view only. The partitions' own constraints double
# their derate, which the top's SDC can't name while the partitions are
# abstracts, so it is applied here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Slack by capturing clock
set negative 0
puts [format "%-12s %-6s %10s %12s %9s" clock check worst_ps total_ps failing]
foreach check {max min} {
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  foreach end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_name [get_property $end endpoint_clock]]
    set slack [get_property $end slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    dict set total $clock 0.0
    dict set failing $clock 0
  }
  foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_name [get_property $end endpoint_clock]]
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    if {![dict exists $worst $clock]} {
      dict set worst $clock $slack
      dict set total $clock 0.0
      dict set failing $clock 0
    }
    dict set total $clock [expr {[dict get $total $clock] + $slack}]
    dict incr failing $clock
    incr negative
  }
  dict for {clock slack} $worst {
    puts [format "%-12s %-6s %10.2f %12.2f %9d" $clock [expr {$check eq "max" ? "setup" : "hold"}] \
      $slack [dict get $total $clock] [dict get $failing $clock]]
  }
}
report_tns
report_worst_slack -max
report_worst_slack -min

# Worst paths with the clock tree expanded
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} > $out/$run.paths.txt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} >> $out/$run.paths.txt

if {$unlinked > 0 || $unannotated > 0 || $negative > 0} {
  puts "FLAT FAIL $run: $negative failing endpoints, $unlinked unlinked cells, $unannotated unannotated nets"
  exit 1
}
puts "FLAT PASS $run"

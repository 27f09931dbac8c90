# Probe of the top's tree at both corners: clock arrival of the registers on port paths against the mean of all registers, one corner at a time, with the clock path of the latest at FF.
# LEVEL=reasm_top SRC_ODB=DATABASE [SPEF=FILE | SPEF_SS=FILE SPEF_FF=FILE] SDC_FILES=constraints/reasm_top.flow.sdc openroad -exit runs/probes/port_skew.tcl
source flow/common.tcl
read_libraries {SS FF}
read_db $::env(SRC_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
estimate_parasitics -placement
foreach scene {SS FF} {
  if {[info exists ::env(SPEF_$scene)]} {
    read_spef -corner $scene $::env(SPEF_$scene)
  } elseif {[info exists ::env(SPEF)]} {
    read_spef -corner $scene $::env(SPEF)
  }
}

# Rise arrival (max) at one scene, from report_arrival's text
proc arrival {pin scene} {
  tee -quiet -variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master] || $master in $partitions} continue
  lappend registers $pin
}
set port_set [dict create]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
    lappend inputs $port
  }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  dict set port_set [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path startpoint]
  dict set port_set [get_full_name [get_cells -of_objects $pin]] 1
}
foreach scene {SS FF} {
  set total 0.0
  set count 0
  set values [dict create]
  foreach pin $registers {
    set value [arrival $pin $scene]
    if {$value eq ""} continue
    set total [expr {$total + $value}]
    incr count
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_set $cell]} {
      dict set values $cell $value
    }
  }
  set mean [expr {$total / $count}]
  set sorted [lsort -real -stride 2 -index 1 $values]
  puts [format "%s: mean of %d registers %.1f ps, %d port registers from %.1f to %.1f ps" \
    $scene $count $mean [dict size $values] [lindex $sorted 1] [lindex $sorted end]]
  set late 0
  set early 0
  dict for {cell value} $values {
    if {$value > $mean + 30.0} { incr late }
    if {$value < $mean - 30.0} { incr early }
  }
  puts "$scene: $late port registers over 30 ps after the mean, $early over 30 ps before it"
  foreach {cell value} [lrange $sorted end-9 end] {
    puts [format "  late %s %.1f" $cell $value]
  }
  foreach {cell value} [lrange $sorted 0 9] {
    puts [format "  early %s %.1f" $cell $value]
  }
  set latest($scene) [lindex $sorted end-1]
}
foreach scene {SS FF} {
  report_checks -scene $scene -path_delay min -to [get_pins $latest(FF)/D] -format full_clock_expanded -fields {slew cap}
}

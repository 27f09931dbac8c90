# Procedures shared by the ECO's placement, repair rounds and extraction

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# Worst slacks and slew or load misses, printed and written for the record
proc report_misses {name} {
  global build
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  tee -quiet -variable slews {report_check_types -max_slew -max_capacitance -violators}
  set over 0
  foreach line [split $slews "\n"] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr over
    }
  }
  set file [open $build/reports/$name.timing.txt w]
  puts $file "wns_ps [sta::format_time $setup 2]"
  puts $file "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 2]"
  puts $file "hold_ps [sta::format_time $hold 2]"
  puts $file "slew_cap_violators $over"
  close $file
  puts "eco, $name: setup [sta::format_time $setup 2] ps, hold [sta::format_time $hold 2] ps, $over slew or capacitance violators"
}

# Each cell's master and place
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# Legal rows for every cell not in the dictionary, the others locked
# meanwhile
proc legalize_except {kept} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Timing from a SPEF of the wires that stay, with every net that it doesn't
# name on the placement estimate. With the SPEF alone, such nets carried no
# wire at all, so repair counted them as free (run 70).
proc read_wires {spef} {
  estimate_parasitics -placement
  read_spef -corner SS $spef
  read_spef -corner FF $spef
  # The port budgets count from the register nearest the mean clock
  # arrival, which the SDC picks when it is read, so it is read once the
  # wires are in (run 58)
  read_constraints
  set_propagated_clock [all_clocks]
}

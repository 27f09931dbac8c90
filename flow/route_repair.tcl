# Repair on the routed wires: the last setup, hold, slew and capacitance
# misses, fixed as an ECO on the routed database. Repair at global route
# works on estimates, and the routed wires came out longer: run 57 left the
# bank with setup -22.6 ps and 10 slew pins, and the context engine with
# setup -32.8 ps, hold -22.4 ps at FF and 18 slew pins, all on extracted
# wires. Here timing reads the extraction of the route itself, only new and
# resized cells move, and only their nets are routed again.
source flow/common.tcl
load_clocked_stage $build/route.odb
set block [ord::get_db_block]

# Extraction fills only the database, so the timer reads it back as SPEF at
# each corner
proc read_extraction {name} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef -corner SS $build/$name.spef
  read_spef -corner FF $build/$name.spef
}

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
  puts "route repair, $name: setup [sta::format_time $setup 2] ps, hold [sta::format_time $hold 2] ps, $over slew or capacitance violators"
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Picked before the extraction, it was
# another register than sign-off picks, and the context engine's input hold
# read +5.2 ps here and -33.7 ps in sign-off (run 58).
read_extraction route_repair_before
read_constraints
set_propagated_clock [all_clocks]
report_misses route_repair_before

# Every cell as the route left it, to find what repair added or resized
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The clock tree stays as built
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

global_route -start_incremental

# Nets that repair adds carry no extracted wire, so the margins are those of
# the global-route stage
repair_design -slew_margin 15 -cap_margin 10
# The context engine's setup read 40 to 70 ps worse once the repaired nets
# were routed again (run 64: +6.3 ps here, -39.1 ps in sign-off), so its
# repair keeps a margin
repair_timing -setup -repair_tns 100 -setup_margin [dict get {reasm_buf 0 reasm_ctx 50 reasm_top 0} $level]
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

# Hold repair leaves some input registers short (RSZ-0064): in run 60,
# frag_key_q[19] kept -36.8 ps at FF behind two hold buffers, with 116 ps
# of setup slack on the same path. Each endpoint still short gets a delay
# cell in front of its pin, one a round, while its setup slack allows it.
proc pad_hold_endpoints {} {
  set block [ord::get_db_block]
  set padded 0
  for {set round 1} {$round <= 4} {incr round} {
    set added 0
    # Endpoints first: a path found before an insertion is stale after it
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0] {
      lappend pins [get_property $path endpoint]
    }
    foreach pin $pins {
      if {[get_property $pin slack_max] < 90.0} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set name hold_pad_[incr padded]
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin \
        -buffer_name $name -net_name ${name}_net \
        -location [lmap value [$inst getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
      incr added
    }
    puts "route repair: hold round $round, $added delay cells"
    if {$added == 0} break
  }
}
pad_hold_endpoints
set_cell_choice
repair_design -slew_margin 15 -cap_margin 10

# Only new and resized cells move: the rest are locked while the rows are
# legalized
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "route repair: [llength $changed] cells added or resized, $removed removed"

# Nets on changed or moved cells get new guides. The router then routes
# every net again from the guides: run on a database that kept the other
# nets' wires, it routed them a second time over the first (587,883
# violations in its first pass on run 57's bank) and stopped on a broken
# net.
set nets 0
foreach net [$block getNets] {
  set touched 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set touched 1
      break
    }
  }
  incr nets $touched
}
puts "route repair: $nets nets on changed cells"
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -allow_congestion
set passes {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set passes [list -droute_end_iter $::env(ROUTE_PASSES)]
}
detailed_route \
  -output_drc $build/reports/route_repair_drc.rpt \
  -save_guide_updates \
  {*}$passes \
  -verbose 1

# Extraction drops the router's patches, so the stage is saved first
check_placement -verbose
save_stage route_repair
read_extraction route_repair_after
read_constraints
set_propagated_clock [all_clocks]
report_misses route_repair_after

# Repair on the routed wires: the last setup, hold, slew and capacitance
# misses, fixed as an ECO on the routed database. Repair at global route
# works on estimates, and the routed wires came out longer: run 57 left the
# bank with setup -22.6 ps and 10 slew pins, and the context engine with
# setup -32.8 ps, hold -22.4 ps at FF and 18 slew pins, all on extracted
# wires. Here timing reads the extraction of the route itself, only new and
# resized cells move, only their nets get new global routes, and the router
# then routes every net again from the guides.
source flow/common.tcl
load_clocked_stage $build/route.odb
set block [ord::get_db_block]

# Extraction fills only the database, so the timer reads it back as SPEF at
# each corner
proc read_extraction {name} {
  global platform build
  # The SPEF replaces the estimate on every net it names. A net that repair
  # then adds or changes falls back to the estimate: with the SPEF alone it
  # carried no wire at all (0.000 fF on each of run 64's repaired nets),
  # so repair counted every wire it split or drove as free, and setup read
  # +50.2 ps here and -29.6 ps once those nets were routed (run 70).
  estimate_parasitics -placement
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

route_globally -start_incremental

# Nets that repair adds carry an estimated wire, so the margins are those of
# the global-route stage
repair_design -slew_margin 15 -cap_margin 10
# The context engine's setup reads worse once every net is routed again,
# so its repair keeps a margin. With 50 ps and estimated wires on the
# repaired nets, it read +50.5 ps here and -4.8 ps once routed (run 71).
# At the top, removing a buffer in the incremental route crashed the router
# (see flow/global_route.tcl), so repair keeps the buffers there.
repair_timing -setup -repair_tns 100 -setup_margin [dict get {reasm_buf 0 reasm_ctx 80 reasm_top 0} $level] \
  {*}[expr {$level eq "reasm_top" ? "-skip_buffer_removal" : ""}]
# Hold buffers keep 40 ps of setup for the reroute. With no margin, hold
# repair put a 114 ps HB4xp67 on frag_tos[1] that left 2.7 ps of setup here
# and -1.3 ps once routed (run 73), and with 20 ps another on frag_tos[6],
# which sign-off read at -2.5 ps (run 74). Only the weaker HB1xp67 and
# HB2xp67 took two cells a path at the crowded input edge, whose routed
# wires came out at 3 to 5 fF against about 1 fF estimated, and setup fell
# from +30.5 ps here to -65.8 ps (run 76).
unset_dont_use {HB*xp67_ASAP7_75t_*}
divided_hold_off
repair_timing -hold -hold_margin 5 -setup_margin 40 -max_buffer_percent 10
divided_hold_on

# Hold repair leaves some input registers short (RSZ-0064): in run 60,
# frag_key_q[19] kept -36.8 ps at FF behind two hold buffers, with 116 ps
# of setup slack on the same path. Each endpoint still short gets a delay
# cell in front of its pin, one a round, sized to its setup slack. With
# only hold buffers, which take three times their FF delay at SS (HB4xp67:
# 41 and 116 ps on frag_key[11]), frag_key_q[11] kept -9.7 ps with 88.2 ps
# of setup slack (run 71), so a BUFx2 pads where the slack is smaller.
# Endpoints within the hold repair's 5 ps margin are padded too, because
# the reroute took up to 6.7 ps from them (frag_key_q[51], run 73).
proc pad_hold_endpoints {} {
  set block [ord::get_db_block]
  set padded 0
  for {set round 1} {$round <= 4} {incr round} {
    set added 0
    # Endpoints first: a path found before an insertion is stale after it
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 5.0] {
      lappend pins [get_property $path endpoint]
    }
    foreach pin $pins {
      set room [get_property $pin slack_max]
      if {$room >= 90.0} {
        set cell HB2xp67_ASAP7_75t_R
      } elseif {$room >= 45.0} {
        set cell BUFx2_ASAP7_75t_R
      } else {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set name hold_pad_[incr padded]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name $name -net_name ${name}_net \
        -location [lmap value [$inst getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
      incr added
    }
    puts "route repair: hold round $round, $added delay cells"
    if {$added == 0} break
  }
}
divided_hold_off
pad_hold_endpoints
divided_hold_on
set_cell_choice
repair_design -slew_margin 15 -cap_margin 10

report_misses route_repair_estimate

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

# Nets on changed or moved cells get new guides, and the router then routes
# every net again from the guides: run on a database that kept the other
# nets' wires, with the extraction in this session, it routed them a second
# time over the first (587,883 violations in its first pass on run 57's
# bank) and stopped on a broken net. At the top, a route that kept the
# other nets' wires stopped three times on a flop's scan enable whose
# access points those wires blocked ([ERROR DRT-1231], run 110), each time
# at another flop once the wires around the last were taken out; the full
# route from the guides had found access to each of them.
set touched_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend touched_nets $net
      break
    }
  }
}
puts "route repair: [llength $touched_nets] nets on changed cells"
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
route_globally -end_incremental -allow_congestion
set passes {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set passes [list -droute_end_iter $::env(ROUTE_PASSES)]
}
detailed_route_clearing_access \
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

# ECO route: the patch's cells legalized with every other cell locked, repair
# on the extracted wires, and the detailed route run again from the guides
source flow/common.tcl
load_clocked_stage $build/eco_patch.odb
set block [ord::get_db_block]

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# Extraction fills only the database, so the timer reads it back as SPEF at
# each corner
proc read_extraction {name} {
  global platform build
  # The SPEF replaces the estimate on every net it names. The patch's nets,
  # not yet routed, and every net that repair adds or changes fall back to
  # the estimate: with the SPEF alone they carried no wire at all, so repair
  # counted them as free (the repair stage on the routed wires read setup
  # +50.2 ps and then -29.6 ps once its nets were routed, run 70).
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
  puts "eco route, $name: setup [sta::format_time $setup 2] ps, hold [sta::format_time $hold 2] ps, $over slew or capacitance violators"
}

# Legal rows for every cell not in the list, the others locked meanwhile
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

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# The patch's cells first, so that extraction sees them in place
set patched [read_lines $build/eco_cells.txt]
set kept [cell_state]
foreach name $patched {
  dict unset kept $name
}
legalize_except $kept

read_extraction eco_route_before
report_misses eco_route_before

set before [cell_state]
foreach name $patched {
  dict unset before $name
}

# The clock tree stays as built
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# Nets that repair adds carry no extracted wire, so the margins are those of
# the global-route stage
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -repair_tns 100
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_cell_choice
repair_design -slew_margin 15 -cap_margin 10

# Only new and resized cells move
set kept [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    dict set kept $name 1
  } else {
    incr changed
  }
}
legalize_except $kept
global_connect
check_supplies
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco route: [llength $patched] patched cells, $changed cells added or resized by repair or the patch, $removed removed by repair"

# Every net is routed again, globally with the settings of the global-route
# stage and then in detail from the guides. The incremental global route of
# the route repair stage left every net that the patch made, in its own
# session, without a guide.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M5 0.15
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route_counted eco_route \
  -congestion_iterations 30 \
  -congestion_report_file $build/reports/eco_route_congestion.rpt \
  -allow_congestion \
  -verbose

# Every patched net must have a global route, read from the router's guide
# file because the routes stay in memory for the detailed route
write_guides $build/eco_route.guide
set guided [dict create]
set file [open $build/eco_route.guide]
set previous ""
while {[gets $file line] >= 0} {
  if {$line eq "("} {
    dict set guided $previous 1
  }
  set previous $line
}
close $file
set unguided 0
foreach name [read_lines $build/eco_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $guided $name]} {
    puts "no guide: $name"
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided patched nets have no global route"
}

set passes {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set passes [list -droute_end_iter $::env(ROUTE_PASSES)]
}
detailed_route \
  -output_drc $build/reports/eco_route_drc.rpt \
  -save_guide_updates \
  {*}$passes \
  -verbose 1

read_extraction eco_route_after
report_misses eco_route_after
check_placement -verbose
save_stage eco_route

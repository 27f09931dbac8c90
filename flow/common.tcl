# Libraries, loading and checks shared by the flow's stages

set level $::env(LEVEL)
# A stage folder other than the level's, for the ECO
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# Threshold voltages, LVT first for flops and clock buffers
set vts {L R SL}

# Macros by level
set partitions {reasm_buf reasm_ctx}
set macro_masters [dict create \
  reasm_buf {fakeram_256x128 fakeram7_256x32} \
  reasm_ctx {fakeram7_64x256 fakeram_256x64} \
  reasm_top $partitions]

# Routing layers by level
set top_layer [expr {$level eq "reasm_top" ? "M7" : "M5"}]

# Where the top reads a partition's views: the partition's own build folder,
# or the folder that VIEWS_<partition> names (the ECO build of the top)
proc partition_dir {master} {
  if {[info exists ::env(VIEWS_$master)]} {
    return $::env(VIEWS_$master)
  }
  return build/$master
}

proc read_lefs {} {
  global platform vts level macro_masters build

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master [dict get $macro_masters $level] {
    if {$level eq "reasm_top"} {
      read_lef [partition_dir $master]/$master.lef
    } else {
      read_lef $platform/lef/$master.lef
    }
  }
}

# One corner per session, SS unless CORNER says otherwise: placement is
# judged at SS, and each timing view is written alone
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc read_libraries {{corners {}}} {
  global platform vts level macro_masters corner

  suppress_message STA 1212
  if {$corners eq ""} {
    set corners [list $corner]
    set flag {}
  } else {
    define_corners {*}$corners
  }
  # The platform's release of each group; SIMPLE at FF has a second one
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach this $corners {
    if {[llength $corners] > 1} {
      set flag [list -corner $this]
    }
    foreach vt $vts {
      foreach {group release} $releases {
        read_liberty {*}$flag $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${this}_nldm_$release
      }
    }
    foreach master [dict get $macro_masters $level] {
      if {$level eq "reasm_top"} {
        read_liberty {*}$flag [partition_dir $master]/${master}_$this.lib
      } else {
        read_liberty {*}$flag $platform/lib/NLDM/$master.lib
      }
    }
  }
}

# Fanout limit of the flow's repair, by level, set with the constraints.
# Slew repair alone buffered the context engine's way select, 566 merge
# gates over the whole column, as a chain of nine buffers that took 665 ps
# (run 60). Sign-off's constraints carry no fanout limit.
set fanout_limit [dict get {reasm_buf 0 reasm_ctx 20 reasm_top 0} $level]

# A constraint that matches nothing only warns in OpenSTA, so the flow stops
# on any warning while the SDC is read.
proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    tee -variable messages "read_sdc $sdc"
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
      error "$sdc: $warning"
    }
  }
  if {$::fanout_limit > 0} {
    set_max_fanout $::fanout_limit [current_design]
  }
}

proc set_layers {} {
  global platform top_layer

  source $platform/setRC.tcl
  set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

  # The platform's clock wire estimate is for M2, but clock trees run on M5
  set_wire_rc -clock -layer M5
}

# The same cells as in synthesis stay out of repair: the weak xp cells,
# and DFFHQx4, which has no scan twin
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
  set_layers
  set_cell_choice
}

# Stages from the clock tree on: setup at SS and hold at FF in one session,
# with propagated clocks, so the port budgets count from the built tree
proc load_clocked_stage {odb} {
  read_libraries {SS FF}
  read_db $odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_layers
  set_cell_choice
}

# Hold repair in a session with SS and FF loaded misreads the top's divided
# clock: at FF the tree up to the divider keeps its SS delay, so a register
# of axi_clk was clocked 39 ps late at FF at its divider alone, and the
# input s_axi_awvalid read 74.7 ps of hold slack against 219.9 ps with FF
# alone (run 102's tree stage). Hold repair there padded the AXI inputs
# with up to three delay cells (413 ps at SS) on paths that then missed
# setup by 178.8 ps. At the top, hold checks captured by axi_clk and its
# forwarded copy are left out of such a repair, and flow/hold_fast.tcl
# repairs them with FF alone.
proc divided_hold_off {} {
  global level
  if {$level eq "reasm_top"} {
    set_false_path -hold -to [get_clocks {axi_clk axi_clk_out}]
  }
}

proc divided_hold_on {} {
  global level
  if {$level eq "reasm_top"} {
    unset_path_exceptions -hold -to [get_clocks {axi_clk axi_clk_out}]
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# The input port that drives a net, through buffers and hold delay cells at
# most
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {!([string match BUF* $master] || [string match HB* $master])} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Every endpoint must be timed and no clock may be missing. check_setup also
# lists an asynchronous input's first register, which a set_max_delay bounds,
# and a forwarded clock's own port, so those two kinds are let through.
proc check_constrained {} {
  tee -quiet -variable problems {check_setup -verbose -no_clock -multiple_clock -generated_clocks -loops}
  if {[string trim $problems] ne ""} {
    puts $problems
    error "check_setup found unclocked registers, clock faults or loops"
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  tee -quiet -variable listing {check_setup -verbose -unconstrained_endpoints}
  set loose 0
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || $name in $clock_ports} continue
    tee -quiet -variable bound [list report_checks -to $name -format end]
    if {[string first "max_delay" $bound] >= 0 && [string first $name $bound] >= 0} continue
    puts "unconstrained endpoint $name"
    incr loose
  }
  if {$loose > 0} {
    error "$loose endpoints are not constrained"
  }
}

# Every supply pin of every instance on VDD or VSS, and both grids whole
proc check_supplies {} {
  set block [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr floating
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$floating > 0} {
    error "$floating supply pins are unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Placement WNS and TNS at SS after a parasitic estimate from placement
proc report_placed_timing {name} {
  estimate_parasitics -placement
  report_stage_timing $name
}

# WNS, TNS and hold on the parasitics already in place, with the worst paths
# and endpoints in the stage's reports
proc report_stage_timing {name} {
  global build

  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $build/reports/$name.paths.txt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
    > $build/reports/$name.endpoints.txt
  set file [open $build/reports/$name.timing.txt w]
  puts $file "wns_ps [sta::format_time [sta::worst_slack_cmd max] 2]"
  puts $file "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 2]"
  puts $file "hold_ps [sta::format_time [sta::worst_slack_cmd min] 2]"
  close $file
}

# The global router, with the top's partitions counted as plain masters.
# Over a hardened block the router keeps under half of M6's tracks, though
# the partitions' abstracts leave M6 free: the top's M6 held 1,529,961
# track edges with the five partitions as blocks and 2,789,941 as plain
# masters or with no partitions at all, while M2 to M5 kept their figures
# from the abstracts' obstructions (run 109's tree stage). A three-pass
# route probe then fell from 11,103 overflows, 9,094 of them on M6 over
# the context engine, to 45. Every global route of the top, incremental ones
# too, reads the partitions so, and they are blocks again once it returns.
proc route_globally {args} {
  global level
  set masters {}
  if {$level eq "reasm_top"} {
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master isBlock]} {
          lappend masters $master [$master getType]
          $master setType CORE
        }
      }
    }
  }
  catch {uplevel 1 [list global_route {*}$args]} result options
  foreach {master type} $masters {
    $master setType $type
  }
  return -options $options $result
}

# A detailed route that keeps other nets' wires can stop on a pin whose
# every access point those wires block: run 110's clean-up round and its
# route repair both stopped on [ERROR DRT-1231] at
# side_rd_data[418]'s scan enable, a net that neither had changed. The
# wires of that pin's net and of every signal net on the cells within 2 um
# of it are taken out, and the route starts again, at most three times.
proc detailed_route_clearing_access {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable messages [list detailed_route {*}$args]} result options]
    if {!$failed} {
      return $result
    }
    if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $messages -> name]} {
      return -options $options $result
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL"} {
      return -options $options $result
    }
    set box [[$iterm getInst] getBBox]
    set reach [expr {2 * $dbu}]
    set nets [list [$iterm getNet]]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach ||
          [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach each [$inst getITerms] {
        set net [$each getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    }
    set cleared 0
    foreach net [lsort -unique $nets] {
      if {$net eq "NULL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "detailed route: no access point at $name, wires taken out of $cleared nets, route $attempt again"
  }
}

# Global routing with its overflow counted from the router's own report,
# which no command returns
proc global_route_counted {name args} {
  global build

  tee -variable messages [list route_globally {*}$args]
  set overflow -1
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s.*\s([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow < 0} {
    error "global routing printed no overflow total"
  }
  set file [open $build/reports/$name.overflow.txt w]
  puts $file "overflow $overflow"
  close $file
  return $overflow
}

# An incremental route, with its overflow counted. The router leaves its
# congested gcells as markers in the database's "Global route" category, and
# the incremental route writes no congestion report even where it ends with
# congestion ("Global routing finished with congestion"): run 105's first
# repair round left 289 such gcells, and the stage recorded no overflow.
# So the category is cleared before the route, the total of the table that
# the route prints with -verbose is read as at the first route, and the
# count of congested gcells after it stands where it is the larger (each
# holds at least one overflow).
proc global_route_incremental_counted {} {
  global build
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set overflow [global_route_counted global_route -end_incremental -verbose -allow_congestion]
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "global route: incremental route, overflow $overflow, $markers congested gcells"
  if {$markers > $overflow} {
    set file [open $build/reports/global_route.overflow.txt w]
    puts $file "overflow $markers"
    close $file
    set overflow $markers
  }
  return $overflow
}

# Legal rows. Repair puts buffers at SRAM pins, and in a bank those sit in
# channels that are kept free of cells, up to 84 um from the nearest row
# that may hold them.
proc legalize {} {
  detailed_placement -max_displacement {1000 400}
}

# Scan inputs short of hold on a net with functional loads get a delay cell
# of their own before hold repair, which would otherwise pad the shared net
# (two HB4xp67 on sum2[41]'s net for the link to sum3[4] cost an adder
# 355 ps at SS in run 116)
proc isolate_scan_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SI"} continue
    set shared 0
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm && ![$other isOutputSignal] && [[$other getMTerm] getName] ne "SI"} {
        set shared 1
      }
    }
    if {$shared} {
      lappend pins $pin
    }
  }
  set serial 0
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set name scan_hold_[incr serial]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name $name -net_name ${name}_net \
      -location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
  }
  puts "clock tree: $serial scan inputs short of hold get a delay cell of their own"
}

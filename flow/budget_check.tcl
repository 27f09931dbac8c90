# Partition views against their own layout, and port budgets between the top
# and the partitions, one step and corner a session
set platform $::env(FLOW_HOME)/platforms/asap7
set final $::env(FINAL_DIR)
set step $::env(STEP)
set corner $::env(CORNER)
set out $::env(BUDGET_DIR)
file mkdir $out

set partitions {reasm_buf reasm_ctx}
set srams [dict create \
  reasm_buf {fakeram_256x128 fakeram7_256x32} \
  reasm_ctx {fakeram7_64x256 fakeram_256x64}]

# Tolerance of the view against the layout. The view takes a load below the
# pin's own wire capacitance as the pin's whole load, where OpenSTA keeps the
# extracted wire, and that moves the 1.44 fF point of the bank's longest port
# wires by up to 3 ps at SS. Every other arc agrees to a fraction of a ps,
# while a view of another netlist, SPEF or constraint set is off by tens of ps.
set tolerance 5.0

if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

proc read_cells {} {
  global platform corner
  foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# A figure from a pin property, or "" where no path reaches the pin
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# One partition's netlist and SPEF, with every cell linked and every loaded
# driver annotated
proc read_partition {level} {
  global platform final srams out corner
  read_cells
  foreach sram [dict get $srams $level] {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  read_verilog $final/$level/final.v
  link_design $level
  read_spef $final/$level/final.spef

  set unlinked 0
  foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] ne "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $inst]] == 0} continue
    puts "unlinked [get_full_name $inst] ([get_property $inst ref_name])"
    incr unlinked
  }

  # Extraction writes no net with a single pin, so a driver without a load
  # may have no parasitics
  set unannotated 0
  set listing $out/${level}_$corner.annotation.txt
  report_parasitic_annotation -report_unannotated > $listing
  set file [open $listing]
  while {[gets $file line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set connected [$pin connected_pin_iterator]
    set loads 0
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads > 0} {
      puts "unannotated $name, $loads loads"
      incr unannotated
    }
  }
  close $file
  if {$unlinked > 0 || $unannotated > 0} {
    error "$level: $unlinked cells without a timing model, $unannotated loaded drivers without parasitics"
  }
}

# Arcs of a view written by write_timing_model, as a dict from
# {pin timing_type edge} to a constraint or to a list of load and delay pairs.
# Any line or arc type that is not read here stops the check.
proc read_view {path} {
  set file [open $path]
  set arcs [dict create]
  set groups {}
  set units {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    set where "$path:$number"
    set inside [lindex $groups end 0]

    if {[regexp {^(\w+)\s*\(\s*"?([^"]*?)"?\s*\)\s*\{$} $line -> group name]} {
      if {$inside eq "timing" && $group ni {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
        error "$where: group $group in a timing arc"
      }
      if {$inside in {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
        error "$where: group $group in a table"
      }
      switch $group {
        pin {
          set pin $name
        }
        timing {
          set related ""
          set type ""
          set tables [dict create]
        }
      }
      set index {}
      set values {}
      lappend groups [list $group $name]
      continue
    }

    if {$line eq "\}"} {
      if {[llength $groups] == 0} {
        error "$where: unbalanced brace"
      }
      set groups [lrange $groups 0 end-1]
      switch $inside {
        cell_rise - cell_fall - rise_constraint - fall_constraint {
          dict set tables $inside [list $index $values]
        }
        timing {
          if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            error "$where: timing type '$type' is not compared"
          }
          if {$type in {setup_rising hold_rising rising_edge} && $related ne "clk"} {
            error "$where: arc of $pin related to '$related'"
          }
          dict for {table content} $tables {
            lassign $content index values
            set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
            if {[llength $index] == 0} {
              if {[llength $values] != 1} {
                error "$where: scalar $table of $pin has [llength $values] values"
              }
              dict set arcs [list $pin $type $edge] [lindex $values 0]
            } else {
              if {[llength $index] != [llength $values]} {
                error "$where: $table of $pin has [llength $index] loads and [llength $values] values"
              }
              set pairs {}
              foreach load $index value $values {
                lappend pairs $load $value
              }
              dict set arcs [list $pin $type $edge] $pairs
            }
          }
        }
      }
      continue
    }

    if {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> attribute content]} {
      set numbers [split [string map {\" "" " " ""} $content] ,]
      switch $attribute {
        index_1 {
          set index $numbers
        }
        values {
          set values $numbers
        }
        capacitive_load_unit {
          dict set units load $content
        }
        default {
          if {$inside in {timing cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
            error "$where: attribute $attribute in a timing arc"
          }
        }
      }
      continue
    }

    if {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> attribute value]} {
      set value [string trim $value \"]
      switch $attribute {
        related_pin {
          set related $value
        }
        timing_type {
          set type $value
        }
        time_unit {
          dict set units time $value
        }
        timing_sense {}
        default {
          if {$inside eq "timing"} {
            error "$where: attribute $attribute in a timing arc"
          }
        }
      }
      continue
    }

    error "$where: unparsed line '$line'"
  }
  close $file
  if {[llength $groups] > 0} {
    error "$path: [llength $groups] groups left open"
  }
  if {![dict exists $units time] || [dict get $units time] ne "1ps" ||
      ![dict exists $units load] || [string map {" " ""} [dict get $units load]] ne "1,fF"} {
    error "$path: units are not 1ps and 1fF"
  }
  return $arcs
}

# View against layout: the arcs of the view, timed again on the final
# netlist with the constraints that wrote it
if {$step eq "view"} {
  set level $::env(LEVEL)
  set view [read_view $final/$level/${level}_$corner.lib]
  read_partition $level

  # As the view was written: the clock alone, with no driver or load
  read_sdc constraints/partition.func.sdc
  set_propagated_clock [all_clocks]
  set clock [get_clocks clk]
  set half_period [expr {[get_property $clock period] / 2.0}]

  set measured [dict create]
  set early [dict create]

  # Clock pin: earliest and latest register clock pin, at each clock edge
  foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0.0 : $half_period}]
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock_pins] {
      set low [pin_time $pin arrival_min_$edge]
      set high [pin_time $pin arrival_max_$edge]
      if {$low ne "" && ($earliest eq "" || $low < $earliest)} {
        set earliest $low
      }
      if {$high ne "" && ($latest eq "" || $high > $latest)} {
        set latest $high
      }
    }
    if {$earliest ne ""} {
      dict set measured [list clk min_clock_tree_path $edge] [expr {$earliest - $offset}]
      dict set measured [list clk max_clock_tree_path $edge] [expr {$latest - $offset}]
    }
  }

  # Clock to output at each load of the view's tables
  set loads {}
  dict for {key value} $view {
    if {[lindex $key 1] ne "rising_edge"} continue
    foreach {load delay} $value {
      if {$load ni $loads} {
        lappend loads $load
      }
    }
  }
  if {[llength $loads] == 0} {
    error "$level: the view has no clock-to-output table"
  }
  foreach load $loads {
    set_load $load [all_outputs]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        # A search frees the paths of the one before it
        set end [find_timing_paths -unconstrained -${edge}_to $port -path_delay max]
        if {$end eq "" || [get_property $end startpoint_clock] eq ""} continue
        set late [ps [$end data_arrival_time]]
        set end [find_timing_paths -unconstrained -${edge}_to $port -path_delay min]
        dict lappend measured [list $name rising_edge $edge] $load $late
        dict lappend early [list $name rising_edge $edge] $load [ps [$end data_arrival_time]]
      }
    }
  }
  set_load 0 [all_outputs]

  # Setup and hold of each input, from an input delay of zero on the clock:
  # data delay less capture latency plus the check's own margin, the worst
  # over every endpoint, as write_timing_model counts it
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach check {max min} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
          if {![$end is_check]} continue
          set data [ps [$end data_arrival_time]]
          set latency [ps [$end target_clk_delay]]
          set margin [ps [$end margin]]
          set value [expr {$check eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
          set capture [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          set key [list $name [$end check_role]_$capture $edge]
          if {![dict exists $measured $key] || $value > [dict get $measured $key]} {
            dict set measured $key $value
          }
        }
      }
    }
  }

  # Compare, arc by arc
  set kinds {rising_edge "clock to output" setup_rising setup hold_rising hold
    min_clock_tree_path "clock tree" max_clock_tree_path "clock tree"}
  set counts [dict create]
  set worst [dict create]
  set missing {}
  set over 0
  set listing [open $out/${level}_$corner.view.txt w]
  puts $listing [format "%-24s %-20s %-5s %9s %10s %10s %8s" pin type edge load_ff view_ps layout_ps diff_ps]
  foreach key [lsort -unique [concat [dict keys $view] [dict keys $measured]]] {
    lassign $key pin type edge
    if {![dict exists $view $key]} {
      lappend missing "$pin $type $edge: in the layout, not in the view"
      continue
    }
    if {![dict exists $measured $key]} {
      lappend missing "$pin $type $edge: in the view, not in the layout"
      continue
    }
    set kind [expr {[dict exists $kinds $type] ? [dict get $kinds $type] : $type}]
    if {$type eq "rising_edge"} {
      set points {}
      foreach {load delay} [dict get $measured $key] {
        dict set points $load $delay
      }
      set pairs {}
      foreach {load delay} [dict get $view $key] {
        lappend pairs $load $delay [dict get $points $load]
      }
    } else {
      set pairs [list - [dict get $view $key] [dict get $measured $key]]
    }
    dict incr counts $kind
    foreach {load expected found} $pairs {
      set diff [expr {$found - $expected}]
      puts $listing [format "%-24s %-20s %-5s %9s %10.3f %10.3f %8.3f" $pin $type $edge $load $expected $found $diff]
      if {abs($diff) > $tolerance} {
        incr over
      }
      if {![dict exists $worst $kind] || abs($diff) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $diff "$pin $edge[expr {$load eq "-" ? "" : " at $load fF"}]"]
      }
    }
  }
  close $listing

  # The view holds one clock-to-output value, taken from the late path, and
  # the top's hold analysis uses it as the early one too
  set below ""
  dict for {key pairs} $early {
    if {![dict exists $view $key]} continue
    set points [dict get $view $key]
    foreach {load delay} $pairs {
      set gap [expr {[dict get $points $load] - $delay}]
      if {$below eq "" || $gap > [lindex $below 0]} {
        set below [list $gap "[lindex $key 0] [lindex $key 2] at $load fF"]
      }
    }
  }

  set total 0
  puts [format "%-16s %6s %10s  %s" arcs count worst_ps pin]
  foreach kind {"clock to output" setup hold "clock tree"} {
    if {![dict exists $counts $kind]} continue
    set count [dict get $counts $kind]
    incr total $count
    lassign [dict get $worst $kind] diff where
    puts [format "%-16s %6d %10.3f  %s" $kind $count $diff $where]
  }
  if {$below ne ""} {
    puts [format "early clock to output up to %.3f ps below the view (%s), not judged" {*}$below]
  }
  foreach line [lrange $missing 0 19] {
    puts "missing $line"
  }
  if {$over > 0 || [llength $missing] > 0 || $total == 0} {
    puts [format "VIEW FAIL %s %s: %d arcs, %d values over %.1f ps, %d arcs on one side only" \
      $level $corner $total $over $tolerance [llength $missing]]
    exit 1
  }
  puts [format "VIEW PASS %s %s: %d arcs within %.1f ps" $level $corner $total $tolerance]
  exit 0
}

# A partition's own port budgets, as its sign-off constraints set them, with
# every time taken from the edge of the clock at its clk port. An input's
# lead is the time from its latest arrival to the capturing edge, and its lag
# the time from the same edge to its earliest arrival. An output's figures
# are its latest and earliest required times from the launching edge.
if {$step eq "partition"} {
  set level $::env(LEVEL)
  read_partition $level
  set ::clock_tree_built 1
  read_sdc constraints/partition.func.sdc
  read_sdc constraints/partition.sdc
  set_propagated_clock [all_clocks]

  # Uncertainty is a margin of each side's own check and is no part of the
  # budget, so it is left out on both sides.
  set_clock_uncertainty 0 [all_clocks]
  set clock [get_clocks clk]
  set period [get_property $clock period]

  # The table is renamed only when whole, because the top reads it
  set path $out/${level}_$corner.assumed.txt
  set table [open $path.partial w]
  puts $table "clock [get_full_name [lindex [get_property $clock sources] 0]]"
  set count 0

  # An input's arrival is taken at the port's first cell on its worst path.
  # OpenSTA puts the driving cell's delay on the wire from the port, and the
  # port's own pin carries no arrival.
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      set times {}
      foreach check {max min} {
        set end [find_timing_paths -unconstrained -${edge}_from $port -path_delay $check]
        if {$end eq ""} break
        set points [get_property $end points]
        if {[llength $points] < 2} {
          error "[get_full_name $port]: its path ends at the port"
        }
        lappend times [get_property [lindex $points 1] arrival]
      }
      if {[llength $times] < 2} continue
      lassign $times latest earliest
      puts $table [format "input %s %s %.3f %.3f" [get_full_name $port] $edge [expr {$period - $latest}] $earliest]
      incr count
    }
  }
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set late_slack [pin_time $pin slack_max_$edge]
      set early_slack [pin_time $pin slack_min_$edge]
      if {$late_slack eq "" || $early_slack eq ""} continue
      set latest [expr {[pin_time $pin arrival_max_$edge] + $late_slack}]
      set earliest [expr {[pin_time $pin arrival_min_$edge] - $early_slack}]
      puts $table [format "output %s %s %.3f %.3f" [get_full_name $port] $edge $latest $earliest]
      incr count
    }
  }
  close $table
  if {$count == 0} {
    error "$level: no port has a budget"
  }
  file rename -force $path.partial $path
  foreach name [array names ::clock_arrival::chosen] {
    puts "$level $corner: port budgets count from [lindex [split $name ,] 1]"
  }
  puts "$level $corner: $count port budgets"
  exit 0
}

# The top's side of each partition port, on the partitions' views, in the
# same terms as the partition's table, and the margin of each against it
if {$step eq "top"} {
  read_cells
  foreach level $partitions {
    read_liberty $final/$level/${level}_$corner.lib
  }

  # A top without a final netlist is timed on its global route
  set stage $::env(TOP_STAGE)
  if {$stage eq "final"} {
    read_db $final/reasm_top/final.odb
    read_spef $final/reasm_top/final.spef
  } elseif {$stage eq "global_route"} {
    read_db $final/reasm_top/global_route.odb
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
  } else {
    error "TOP_STAGE must be final or global_route, not $stage"
  }

  set ::clock_tree_built 1
  read_sdc constraints/reasm_top.func.sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]

  # The partitions' own tables
  set assumed [dict create]
  set clocks [dict create]
  foreach level $partitions {
    set table [open $out/${level}_$corner.assumed.txt]
    while {[gets $table line] >= 0} {
      switch [lindex $line 0] {
        clock {
          dict set clocks $level [lindex $line 1]
        }
        input - output {
          lassign $line direction pin edge late early
          dict set assumed $level $pin $edge [list $direction $late $early]
        }
        default {
          error "$level: unparsed budget line '$line'"
        }
      }
    }
    close $table
  }

  set results [open $out/reasm_top_$corner.budget.txt w]
  puts $results [format "%-24s %-5s %-14s %10s %10s %10s" pin edge check top_ps partition_ps margin_ps]
  set worst [dict create]
  set counts [dict create]
  set untimed {}
  set excepted {}
  set constant {}
  set unbudgeted {}
  set negative 0
  foreach inst [get_cells *] {
    set level [get_property $inst ref_name]
    if {$level ni $partitions} continue
    set name [get_full_name $inst]
    set clock_pin [get_pins $name/[dict get $clocks $level]]
    set launch_late [pin_time $clock_pin arrival_max_rise]
    set launch_early [pin_time $clock_pin arrival_min_rise]
    if {$launch_late eq "" || $launch_early eq ""} {
      error "$name: no clock arrives at [get_full_name $clock_pin]"
    }

    foreach pin [get_pins -of_objects $inst] {
      set port [get_property $pin lib_pin_name]
      if {$port eq [dict get $clocks $level]} continue
      set pin_name [get_full_name $pin]
      foreach edge {rise fall} {
        if {![dict exists $assumed $level $port $edge]} {
          # A pin that the partition does not budget must not be timed here
          if {[pin_time $pin slack_max_$edge] ne "" || [pin_time $pin slack_min_$edge] ne ""} {
            lappend unbudgeted "$pin_name $edge"
          }
          continue
        }
        lassign [dict get $assumed $level $port $edge] direction late early

        # A check that the top's constraints leave out (the scan ports'
        # setup) is listed, and a pin that neither check reaches fails
        set checks {}
        set absent {}
        if {$direction eq "input"} {
          set end [find_timing_paths -${edge}_to $pin -path_delay max]
          if {$end eq ""} {
            lappend absent "input setup"
          } else {
            set lead [expr {[get_property $end slack] + [ps [$end margin]]}]
            lappend checks "input setup" $lead $late [expr {$lead - $late}]
          }
          set end [find_timing_paths -${edge}_to $pin -path_delay min]
          if {$end eq ""} {
            lappend absent "input hold"
          } else {
            set lag [expr {[get_property $end slack] + [ps [$end margin]]}]
            lappend checks "input hold" $lag $early [expr {$lag - $early}]
          }
        } else {
          set slack [pin_time $pin slack_max_$edge]
          if {$slack eq ""} {
            lappend absent "output setup"
          } else {
            set latest [expr {[pin_time $pin arrival_max_$edge] + $slack - $launch_late}]
            lappend checks "output setup" $latest $late [expr {$latest - $late}]
          }
          set slack [pin_time $pin slack_min_$edge]
          if {$slack eq ""} {
            lappend absent "output hold"
          } else {
            set earliest [expr {[pin_time $pin arrival_min_$edge] - $slack - $launch_early}]
            lappend checks "output hold" $earliest $early [expr {$early - $earliest}]
          }
        }

        # A pin tied off at the top has no timing and needs no budget
        if {[llength $absent] == 2} {
          set value [sta::pin_sim_logic_value $pin]
          if {$value in {0 1}} {
            lappend constant "$pin_name $edge"
            puts $results [format "%-24s %-5s %-14s %10s" $pin_name $edge - "constant $value"]
            continue
          }
          lappend untimed "$pin_name $edge"
        }
        foreach check $absent {
          puts $results [format "%-24s %-5s %-14s %10s" $pin_name $edge $check "not timed"]
          if {[llength $absent] == 1} {
            lappend excepted "$pin_name $edge $check"
          }
        }

        foreach {check top part margin} $checks {
          puts $results [format "%-24s %-5s %-14s %10.3f %10.3f %10.3f" $pin_name $edge $check $top $part $margin]
          dict incr counts $check
          if {$margin < 0} {
            incr negative
          }
          if {![dict exists $worst $check] || $margin < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $margin "$pin_name $edge"]
          }
        }
      }
    }
  }
  close $results

  puts [format "%-14s %9s %10s  %s" check pin_edges worst_ps pin]
  foreach check {"input setup" "input hold" "output setup" "output hold"} {
    if {![dict exists $counts $check]} {
      puts [format "%-14s %9d" $check 0]
      continue
    }
    puts [format "%-14s %9d %10.3f  %s" $check [dict get $counts $check] {*}[dict get $worst $check]]
  }
  if {[llength $constant] > 0} {
    puts "[llength $constant] pin edges tied off at the top, such as [lindex $constant 0]"
  }
  if {[llength $excepted] > 0} {
    puts "[llength $excepted] checks not timed at the top on pins with the other check timed, such as [lindex $excepted 0]"
  }
  foreach line [lrange $untimed 0 19] {
    puts "untimed $line"
  }
  foreach line [lrange $unbudgeted 0 19] {
    puts "no budget $line"
  }
  if {$negative > 0 || [llength $untimed] > 0 || [llength $unbudgeted] > 0 || [dict size $counts] == 0} {
    puts [format "BUDGET FAIL %s: %d negative margins, %d untimed and %d unbudgeted pin edges" \
      $corner $negative [llength $untimed] [llength $unbudgeted]]
    exit 1
  }
  puts "BUDGET PASS $corner"
  exit 0
}

error "STEP must be view, partition or top, not $step"

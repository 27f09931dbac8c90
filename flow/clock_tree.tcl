# Clock insertion delay and skew of reasm_top through both levels
set platform $::env(FLOW_HOME)/platforms/asap7
set final $::env(FINAL_DIR)
set corner $::env(CORNER)
set out $::env(FLAT_DIR)
file mkdir $out

# Libraries, netlists and parasitics as in flat timing
suppress_msg 1212 198 199
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
foreach level {reasm_buf reasm_ctx reasm_top} {
  read_verilog $final/$level/final.v
}
link_design reasm_top

# A flop without a timing model would drop out of the sinks unseen
set unlinked 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $inst]] > 0} {
    puts "unlinked [get_full_name $inst] ([get_property $inst ref_name])"
    incr unlinked
  }
}

read_spef $final/reasm_top/final.spef
set partitions {}
foreach part [get_cells *] {
  if {![get_property $part is_hierarchical]} continue
  lappend partitions [get_full_name $part]
  read_spef -path [get_full_name $part] $final/[get_property $part ref_name]/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/reasm_top.func.sdc
set_propagated_clock [all_clocks]

# The divider makes a generated clock, so it is part of the tree and not
# one of its sinks
set tree_pins [dict create]
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only -trace_arcs all] {
    dict set tree_pins [get_full_name $pin] 1
  }
}

# Late insertion of every flop and SRAM clock pin from the clk port, at the
# active edge
set falling [dict create]
foreach pin [all_registers -fall_clock [all_clocks] -clock_pins] {
  dict set falling [get_full_name $pin] 1
}
set sinks [open $out/clock_tree_$corner.sinks.txt w]
set insertion [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  if {[llength $clocks] == 0 || abs($arrival) > 1e6} {
    if {$unclocked < 10} {
      puts "unclocked $name"
    }
    incr unclocked
    continue
  }
  foreach clock $clocks {
    set time [expr {$edge eq "fall" ? $arrival - [get_property $clock period] / 2 : $arrival}]
    if {[dict exists $tree_pins $name]} {
      puts [format "%s in the %s tree at %.1f ps" $name [get_name $clock] $time]
      continue
    }
    dict set insertion [get_name $clock] $name $time
    puts $sinks [format "%s %s %.1f %s" [get_name $clock] $edge $time $name]
  }
}
close $sinks

# Insertion limits and skew of the specification, judged at SS
set limits {clk 595 axi_clk 714}
set skew_limit 100
set failures {}
if {$unclocked > 0} {
  lappend failures "$unclocked unclocked sinks"
}
if {$unlinked > 0} {
  lappend failures "$unlinked cells without a timing model"
}
foreach clock {clk axi_clk} {
  if {![dict exists $insertion $clock]} {
    lappend failures "$clock reaches no sink"
    continue
  }
  set ranked [lsort -real -stride 2 -index 1 [dict get $insertion $clock]]
  set count [expr {[llength $ranked] / 2}]
  set earliest [lindex $ranked 1]
  set latest [lindex $ranked end]
  set skew [expr {$latest - $earliest}]
  puts [format "%s at %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps (limits %d and %d ps)" \
    $clock $corner $count $earliest $latest $skew [dict get $limits $clock] $skew_limit]

  # Each placement and the top's own sinks
  foreach part [concat $partitions top] {
    set times {}
    dict for {name time} [dict get $insertion $clock] {
      set inside [expr {[string first $part/ $name] == 0}]
      set own [expr {$part eq "top" && [lsearch -exact $partitions [lindex [split $name /] 0]] < 0}]
      if {$inside || $own} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} continue
    puts [format "  %-8s %6d sinks %8.1f to %8.1f ps" $part [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }

  foreach {name time} [lrange $ranked 0 5] {
    puts [format "  earliest %8.1f %s" $time $name]
  }
  foreach {name time} [lrange $ranked end-9 end] {
    puts [format "  latest   %8.1f %s" $time $name]
  }

  if {$corner ne "SS"} continue
  if {$latest > [dict get $limits $clock]} {
    lappend failures [format "%s insertion %.1f ps" $clock $latest]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps" $clock $skew]
  }
}

if {[llength $failures] > 0} {
  puts "CLOCK TREE FAIL $corner: [join $failures {, }]"
  exit 1
}
if {$corner eq "SS"} {
  puts "CLOCK TREE PASS $corner"
} else {
  puts "CLOCK TREE PASS $corner: every sink is clocked, and the limits are judged at SS only"
}

# Clock insertion inside one partition, from its clk pin, on its final SPEF
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set final $::env(FINAL_DIR)/$level
set corner $::env(CORNER)
set out $::env(FLAT_DIR)
file mkdir $out

suppress_msg 1212 198 199
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_verilog $final/final.v
link_design $level
read_spef $final/final.spef

# The plan's 290 ps inside a partition is before the 5% late derate, which
# the whole path's 595 ps limit leaves room for, so no derate is set here.
# The driver is the one that the partition's constraints assume at its pins.
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_propagated_clock [all_clocks]

set times {}
set unclocked 0
set sinks [open $out/${level}_clock_tree_$corner.sinks.txt w]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[llength [get_property $pin clocks]] == 0 || abs($arrival) > 1e6} {
    if {$unclocked < 10} {
      puts "unclocked [get_full_name $pin]"
    }
    incr unclocked
    continue
  }
  lappend times [list $arrival [get_full_name $pin]]
  puts $sinks [format "%.1f %s" $arrival [get_full_name $pin]]
}
close $sinks

set limit 290
set failures {}
if {$unclocked > 0} {
  lappend failures "$unclocked unclocked sinks"
}
if {[llength $times] == 0} {
  lappend failures "no sink"
} else {
  set times [lsort -real -index 0 $times]
  set total 0.0
  foreach entry $times {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set earliest [lindex $times 0 0]
  set latest [lindex $times end 0]
  puts [format "%s at %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps (limit %d ps)" \
    $level $corner [llength $times] $earliest $latest [expr {$total / [llength $times]}] $limit]
  foreach entry [lrange $times 0 4] {
    puts [format "  earliest %8.1f %s" {*}$entry]
  }
  foreach entry [lrange $times end-4 end] {
    puts [format "  latest   %8.1f %s" {*}$entry]
  }
  if {$corner eq "SS" && $latest > $limit} {
    lappend failures [format "insertion %.1f ps" $latest]
  }
}

if {[llength $failures] > 0} {
  puts "CLOCK TREE FAIL $level $corner: [join $failures {, }]"
  exit 1
}
puts "CLOCK TREE PASS $level $corner"

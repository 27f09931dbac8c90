# Top clock trunk around the tree builder's tree: a buffer from the root to
# each partition and to the divider flop, and a delay chain in front of the
# top's own tree, so that its registers land with the partitions' registers

set trunk_buffer BUFx12_ASAP7_75t_L

proc trunk_stage {name net location} {
  global trunk_buffer
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $out
}

# A root buffer at the clk port drives the tree and, through buffers of their
# own beside the port, each partition and the divider flop. Without it the
# port's driver took the whole star of long root wires.
proc port_location {} {
  set block [ord::get_db_block]
  set port [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  return [list [$port xMin] [expr {[$port yMin] + 2000}]]
}

proc connect_early_sinks {sinks} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set loads {}
  foreach load [$port_net getITerms] {
    lappend loads $load
  }
  set root [trunk_stage clk_root $port_net [port_location]]
  foreach load $loads {
    $load disconnect
    $load connect $root
  }

  set serial 0
  foreach iterm $sinks {
    set net [trunk_stage clk_trunk_[incr serial] $root [port_location]]
    $iterm connect $net
  }
}

# Mean register latency inside a partition, from its final stage
proc partition_latency {name} {
  set file [open build/$name/final.latency.txt]
  set text [read $file]
  close $file
  if {![regexp {mean_ps ([0-9.]+)} $text -> mean]} {
    error "no mean latency in build/$name/final.latency.txt"
  }
  return $mean
}

# Mean latency of the top's own registers at SS
proc top_latency {} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# One stage a round in front of every tree load of the root but the trunk
# buffers, until the top's registers reach the partitions' mean plus the
# trunk buffer and its wire
proc delay_top_tree {} {
  set block [ord::get_db_block]
  set root [[$block findInst clk_root] findITerm Y]
  set root [$root getNet]
  set location [port_location]
  set target [expr {([partition_latency reasm_buf] + [partition_latency reasm_ctx]) / 2.0 + 60.0}]

  for {set stage 1} {$stage <= 20} {incr stage} {
    set latency [top_latency]
    puts [format "clock trunk: top registers at %.1f ps, target %.1f ps" $latency $target]
    if {$latency + 13.0 >= $target} break

    set loads {}
    foreach load [$root getITerms] {
      if {[$load isOutputSignal] || [string match clk_trunk_* [[$load getInst] getName]]} continue
      lappend loads $load
    }
    set delayed [trunk_stage clk_delay_$stage $root $location]
    foreach load $loads {
      $load disconnect
      $load connect $delayed
    }
  }
  global_connect

  # The trunk's new nets need a fresh estimate before the clock nets are
  # repaired
  estimate_parasitics -placement
}

# Top clock trunk: a buffer from the root to each partition and to the
# divider, and the delay stages that land every branch with the others

set trunk_buffer BUFx12_ASAP7_75t_L
set tap_buffer BUFx24_ASAP7_75t_L

proc trunk_stage {name net location {master ""}} {
  global trunk_buffer
  if {$master eq ""} {
    set master $trunk_buffer
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $out
}

proc port_location {} {
  set block [ord::get_db_block]
  set port [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  return [list [$port xMin] [expr {[$port yMin] + 2000}]]
}

# The partitions and the divider flop get buffers of their own beside the
# port on the root
proc connect_early_sinks {sinks} {
  set block [ord::get_db_block]
  set root [[[$block findInst clk_root] findITerm Y] getNet]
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
  global partitions
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master in $partitions} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# One stage a round in front of every tree load of the root but the trunk
# buffers, until the top's registers reach the mean of the partitions'
# registers
proc delay_top_tree {} {
  global partitions
  set block [ord::get_db_block]
  set root [[$block findInst clk_root] findITerm Y]
  set root [$root getNet]
  set location [port_location]
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      set total [expr {$total + [partition_arrival $inst]}]
      incr count
    }
  }
  set target [expr {$total / $count}]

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

# Effective latency of a partition's registers: the arrival at its clock pin
# plus the mean latency inside it
proc partition_arrival {inst} {
  set pin [get_pins [$inst getName]/clk]
  set master [[$inst getMaster] getName]
  return [expr {[get_property $pin arrival_max_rise] + [partition_latency $master]}]
}

# Where the net's driver stands. A stage placed there drives the wire and
# its repair buffers as the driver did. Placed beside the port, the first
# stages in front of the banks' clock pins took their whole wire unbuffered,
# 190 ps of it at u_buf2.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "no driver on [$net getName]"
}

# Where the top's own tree is later than a partition's registers, the
# partition's branch gets stages in front of its clock pin, one a round,
# until its registers land within one stage of the top's mean. The delay
# chain in front of the top's tree covers the opposite case.
proc delay_partitions {} {
  global partitions
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lappend insts $inst
    }
  }
  set serial 0
  for {set round 1} {$round <= 30} {incr round} {
    set top [top_latency]
    set added 0
    foreach inst $insts {
      set latency [partition_arrival $inst]
      if {$round == 1 || $latency + 13.0 < $top} {
        puts [format "clock trunk: %s registers at %.1f ps, top registers at %.1f ps" \
          [$inst getName] $latency $top]
      }
      if {$latency + 13.0 >= $top} continue
      set iterm [$inst findITerm clk]
      set net [$iterm getNet]
      $iterm disconnect
      set delayed [trunk_stage clk_partition_delay_[incr serial] $net [driver_location $net]]
      $iterm connect $delayed
      incr added
    }
    if {$added == 0} break
  }
  global_connect
  estimate_parasitics -placement
}

# Mean latency of one clock's registers at SS
proc clock_mean {clock} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no registers on clock $clock"
  }
  return [expr {$total / $count}]
}

# One stage in front of every load of a net, beside the net's driver
proc delay_net {net name} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set location [$driver getLocation]
  set delayed [trunk_stage $name $net $location]
  foreach load $loads {
    $load disconnect
    $load connect $delayed
  }
  return $delayed
}

# The axi_clk tree lands on the clk registers (the divider sits on an early
# branch, so without this the AXI registers come about 300 ps ahead of the
# core's). Stages go on the axi_clk net behind the bypass mux, one a round,
# until the AXI registers reach the top's clk registers. The forwarded
# axi_clk_out, which the AXI port delays count from, then gets stages of its
# own in front of its port buffer until it lands with the AXI registers.
proc delay_axi_tree {} {
  set block [ord::get_db_block]
  set net [$block findNet axi_clk]
  if {$net eq "NULL"} {
    error "no axi_clk net"
  }
  # After the first stage, each round adds 60% of the stages that the
  # measured delay of one suggests, since every estimate takes most of a
  # minute and later stages come out slower than the first
  set target [clock_mean clk]
  set stage 0
  set added 1
  set previous ""
  for {set round 1} {$round <= 10} {incr round} {
    set latency [clock_mean axi_clk]
    puts [format "axi clock: AXI registers at %.1f ps, clk registers at %.1f ps" $latency $target]
    if {$latency + 13.0 >= $target} break
    if {$previous ne "" && $latency > $previous} {
      set step [expr {($latency - $previous) / $added}]
      set added [expr {max(1, int(0.6 * ($target - $latency) / $step))}]
    }
    for {set count 0} {$count < $added && $stage < 40} {incr count} {
      set net [delay_net $net clk_axi_delay_[incr stage]]
    }
    set previous $latency
  }

  set port_buffer [$block findInst u_clock_div/_7_]
  if {$port_buffer eq "NULL"} {
    error "no port buffer of axi_clk_out"
  }
  set registers [clock_mean axi_clk]
  for {set stage 1} {$stage <= 40} {incr stage} {
    set port [get_property [get_pins u_clock_div/_7_/Y] arrival_max_rise]
    puts [format "axi clock: axi_clk_out at %.1f ps, AXI registers at %.1f ps" $port $registers]
    if {$port + 13.0 >= $registers} break
    set input [$port_buffer findITerm A]
    set net [$input getNet]
    $input disconnect
    set location [$port_buffer getLocation]
    $input connect [trunk_stage clk_axi_out_delay_$stage $net $location]
    estimate_parasitics -placement
  }
  global_connect
  estimate_parasitics -placement
}

# Top clock trunk: the root, the spine buffer and the taps in front of the
# tree builder, a buffer from the root to each partition and to the divider,
# and the delay stages that land every branch with the others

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

# The x where the context engine's middle splits the top into its west and
# east sides
proc context_middle {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "reasm_ctx"} {
      set box [$inst getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  error "no context engine"
}

# The spine's middle in the channel of the clk port, between the banks below
# and above the spine and the partitions left and right of the port
proc spine_location {} {
  global partitions
  set block [ord::get_db_block]
  set port_x [lindex [port_location] 0]
  set left 0
  set right [[$block getCoreArea] xMax]
  set bottom 0
  set top [[$block getCoreArea] yMax]
  set core_middle [expr {$top / 2}]
  set middle [context_middle]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $partitions} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $port_x} {
      set left [expr {max($left, [$box xMax])}]
    } elseif {[$box xMin] >= $port_x} {
      set right [expr {min($right, [$box xMin])}]
    }
    if {$master eq "reasm_buf" && [$box xMax] < $middle} {
      if {[$box yMax] < $core_middle} {
        set bottom [expr {max($bottom, [$box yMax])}]
      } else {
        set top [expr {min($top, [$box yMin])}]
      }
    }
  }
  return [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

# A clock gate whose registers lie on both sides of the context engine gets a
# copy on the far side for the registers there. With one subtree across the
# context engine, the distribution's gen_side[1] gate, whose registers follow
# the east banks' pins, was the latest branch in every trial.
proc split_gates {} {
  set block [ord::get_db_block]
  set middle [context_middle]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set gate_x [lindex [$inst getLocation] 0]
    set far {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} continue
      set x [lindex [[$iterm getInst] getLocation] 0]
      if {($x < $middle) != ($gate_x < $middle)} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} continue

    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_far]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_far]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x_sum 0
    set y_sum 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts "clock trunk: [$inst getName] copied for [llength $far] registers"
  }
}

# Own trunk in front of the tree builder. A root buffer at the clk port drives
# one buffer on the spine in the port's channel, and that drives a tap for
# each side's registers and one for each side's clock gates, at the middle of
# their sinks. Left to itself, the builder put the tree's root in the east
# channel, so the west side's clock went up the east channel, down and back
# across the context engine, 90 ps later than the east side's.
# Returns the nets that the builder is to grow a tree on.
proc build_trunk {} {
  global tap_buffer
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set loads [$port_net getITerms]
  set root [trunk_stage clk_root $port_net [port_location] $tap_buffer]
  set spine [trunk_stage clk_spine $root [spine_location] $tap_buffer]

  set middle [context_middle]
  set groups [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set side [expr {[lindex [$inst getLocation] 0] < $middle ? "west" : "east"}]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
    dict lappend groups ${side}_$kind $iterm
  }

  set tree_nets {}
  dict for {group sinks} $groups {
    set x_sum 0
    set y_sum 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $sinks]
    set location [list [expr {int($x_sum / $count)}] [expr {int($y_sum / $count)}]]
    set tap [trunk_stage clk_tap_$group $spine $location $tap_buffer]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend tree_nets [$tap getName]
    puts "clock trunk: $group tap for $count sinks"
  }

  # Each gate's own tree, and the axi_clk tree behind the divider
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  lappend tree_nets axi_clk
  return $tree_nets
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

# The tree builder balances nothing across the nets that it was given, so
# every branch is brought up to the latest one here. A branch is the
# registers behind one clock gate, or one side's ungated registers. Stages go
# in front of the gate's clock pin or the side's register tap, one for every
# 25 ps of lag a round, until each branch lands within 13 ps of the latest.
proc balance_branches {} {
  set block [ord::get_db_block]
  set branches [dict create]
  set heads [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set name [$driver getName]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        dict lappend branches $name $pin
        dict set heads $name [$driver findITerm CLK]
        break
      }
      if {[string match clk_tap_*_registers $name] || [string match clk_tap_*_memories $name]} {
        dict lappend branches $name $pin
        dict set heads $name [$driver findITerm A]
        break
      }
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }

  set serial 0
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {name pins} $branches {
      set total 0.0
      foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
      }
      dict set means $name [expr {$total / [llength $pins]}]
    }
    set latest 0.0
    dict for {name mean} $means {
      if {$mean > $latest} {
        set latest $mean
        set latest_name $name
      }
    }
    set added 0
    dict for {name mean} $means {
      set lag [expr {$latest - $mean}]
      if {$lag <= 13.0} continue
      set head [dict get $heads $name]
      set location [[$head getInst] getLocation]
      for {set count 0} {$count < max(1, int($lag / 25.0))} {incr count} {
        set net [$head getNet]
        $head disconnect
        $head connect [trunk_stage clk_branch_delay_[incr serial] $net $location]
        incr added
      }
    }
    puts [format "clock trunk: %d branches from %.1f to %.1f ps (%s), %d stages added" \
      [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $latest $latest_name $added]
    if {$added == 0} break
  }
  global_connect
  estimate_parasitics -placement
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

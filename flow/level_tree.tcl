# Clock tree built level by level, for the partitions and the top's own
# registers. The tree builder's binary tree took eight levels of buffers over
# the context engine's registers and about 330 ps, against 290 ps planned
# inside a partition. Here each buffer drives up to eight loads, so every
# register sits four or five stages from the port.

# SLVT buffers and gates: with LVT ones the context engine's leaves landed at
# 320 ps on placement estimates, with SLVT at 282 ps. The tree takes about
# 2% of a level's cells, within its SLVT share.
set leaf_buffer BUFx16f_ASAP7_75t_SL
set branch_buffer BUFx24_ASAP7_75t_SL
set leaf_loads 24
set branch_loads 8

# Largest side of a group's box, in um, doubling at each level above the
# first branch buffers, so that a buffer's wires stay short where its loads
# are many
set leaf_span 20
set branch_span 40

# Longest wire from a tree buffer to its load at the top, in um. The top's
# upper boxes reach 320 um, and one branch buffer there drove eight loads
# through 106 fF of wire with 810 ps of delay on global-route parasitics
# (run 56). In the context engine, repeaters on every wire over 40 um took
# 783 buffers and put the leaves at 325 to 362 ps on placement estimates,
# against 248 to 305 ps without them (run 63), so the partitions keep none.
set branch_reach [dict get {reasm_buf 0 reasm_ctx 0 reasm_top 60} $level]

# A clock gate drives fewer registers than a leaf buffer: with 24, the
# fragment queue's gate copies gave 127 ps of clock slew at TT against the
# 60 ps limit (run 55)
set gate_loads 12
set gate_span 15

# Clock gates of the synthesis netlist are ICGx1 RVT, which took about 30 ps
# to drive their subtree roots
proc strengthen_gates {} {
  set block [ord::get_db_block]
  set gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate
    }
  }
}

# Two um inside the die from the clk pin, on whichever edge it is
proc root_location {} {
  set block [ord::get_db_block]
  set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set inset [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$x - [$die xMin] < $inset} {
    set x [expr {[$die xMin] + $inset}]
  } elseif {[$die xMax] - $x < $inset} {
    set x [expr {[$die xMax] - $inset}]
  }
  if {$y - [$die yMin] < $inset} {
    set y [expr {[$die yMin] + $inset}]
  } elseif {[$die yMax] - $y < $inset} {
    set y [expr {[$die yMax] - $inset}]
  }
  return [list $x $y]
}

# The bank's SRAMs stand above its logic band, with their clock pins at the
# top of channels that hold no cells
proc memories_above_band {} {
  global level
  return [expr {$level eq "reasm_buf"}]
}

# Top of the band, a row below the cell SRAMs
proc band_top {} {
  set block [ord::get_db_block]
  set bottom ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set y [[$inst getBBox] yMin]
      if {$bottom eq "" || $y < $bottom} {
        set bottom $y
      }
    }
  }
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  return [expr {$bottom - 2 * $row}]
}

# Groups of at most max loads inside a box of span, by halving along the
# longer side. Each item is {iterm x y}.
proc split_loads {items max span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$count <= $max && $width <= $limit && $height <= $limit} {
    return [list $items]
  }
  if {$count == 1} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]

  # Split where the group counts on both sides come out whole
  set groups [expr {max(2, ($count + $max - 1) / $max)}]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $max $span] \
    [split_loads [lrange $sorted $cut end] $max $span]]
}

# Middle of a group's loads, {x y}
proc group_middle {group} {
  set x_sum 0
  set y_sum 0
  foreach item $group {
    lassign $item iterm x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
}

proc load_item {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer for each group, at the middle of its loads, driving them.
# Returns the buffers' input pins.
proc buffer_groups {groups master prefix} {
  global tree_serial
  set block [ord::get_db_block]
  set inputs {}
  foreach group $groups {
    set x_sum 0
    set y_sum 0
    foreach item $group {
      lassign $item iterm x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $group]
    set name ${prefix}_[incr tree_serial]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# A clock gate whose registers fill more than one group gets a copy for each
# further group, at the middle of its registers, so that every gated
# register is a leaf's load as an ungated one is. With one gate over a leaf tree of
# its own, the fragment queue's 150 registers a gate came 50 ps after the
# rest (run 52).
# Returns the gate and its copies.
proc clone_gate {inst} {
  global gate_loads gate_span
  set block [ord::get_db_block]
  set gated [[$inst findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [load_item $iterm]
    }
  }
  set groups [split_loads $loads $gate_loads $gate_span]
  set gates [list $inst]
  set serial 0
  # The gate itself keeps the first group and moves to its middle too. Left
  # where global placement put it, the bank's read gate stood 75 um from its
  # twelve registers, whose clock slew was 89 ps at TT (run 57).
  lassign [group_middle [lindex $groups 0]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy[incr serial]]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_copy$serial]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x_sum 0
    set y_sum 0
    foreach item $group {
      lassign $item iterm x y
      incr x_sum $x
      incr y_sum $y
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $copy setPlacementStatus PLACED
    lappend gates $copy
  }
  return $gates
}

# Levels of buffers under one net until at most max loads remain on it.
# Returns the level that the net's driver stands at.
proc buffer_levels {net prefix} {
  global leaf_buffer branch_buffer leaf_loads branch_loads leaf_span branch_span
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [load_item $iterm]
    }
  }
  set groups [split_loads $loads $leaf_loads $leaf_span]
  if {[llength $groups] == 1} {
    return 1
  }
  set inputs [buffer_groups $groups $leaf_buffer ${prefix}_leaf]
  set level 2
  while {1} {
    set items [lmap iterm $inputs {load_item $iterm}]
    set groups [split_loads $items $branch_loads [expr {$branch_span << ($level - 2)}]]
    if {[llength $groups] == 1} break
    set inputs [buffer_groups $groups $branch_buffer ${prefix}_branch]
    incr level
  }
  foreach iterm $inputs {
    $iterm connect $net
  }
  return $level
}

# The whole tree below the port. Each clock gate drives its registers through
# its own levels and stands as a load of the level above them, so a gated and
# an ungated register sit the same number of stages from the port.
proc build_level_tree {} {
  global leaf_buffer branch_buffer leaf_loads branch_loads leaf_span branch_span tree_serial
  set tree_serial 0
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  $port_net setSigType CLOCK
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set root [trunk_stage clk_root $port_net [root_location] $branch_buffer]

  # Loads of the root by level: gates, SRAMs and leaf buffers
  set by_level [dict create]
  set registers {}
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      foreach gate [clone_gate $inst] {
        set level [buffer_levels [[$gate findITerm GCLK] getNet] [$gate getName]]
        dict lappend by_level $level [load_item [$gate findITerm CLK]]
      }
    } elseif {[string match fakeram* $master]} {
      # The SRAMs come early, because their inputs' hold window is 50 ps
      # wide at every corner and their outputs are the slow paths. A bank's
      # SRAM pin is at the top of a channel that holds no cells, so its
      # stage stands below the macro and takes a wire the macro's height.
      if {[memories_above_band]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[[$inst getBBox] yMin] - 2 * $row}]
        set net [$iterm getNet]
        $iterm disconnect
        set stage [trunk_stage clk_memory_[incr tree_serial] $net [list $x $y]]
        $iterm connect $stage
        set driver [[$block findInst clk_memory_$tree_serial] findITerm A]
        dict lappend by_level 3 [load_item $driver]
      } else {
        dict lappend by_level 3 [load_item $iterm]
      }
    } else {
      lappend registers [load_item $iterm]
    }
  }
  if {[llength $registers] > 0} {
    foreach input [buffer_groups [split_loads $registers $leaf_loads $leaf_span] $leaf_buffer clk_leaf] {
      dict lappend by_level 1 [load_item $input]
    }
  }

  # Levels of branch buffers until the root drives few enough
  set current {}
  set level 1
  set top [tcl::mathfunc::max {*}[dict keys $by_level]]
  while {1} {
    if {[dict exists $by_level $level]} {
      set current [concat $current [dict get $by_level $level]]
    }
    set groups [split_loads $current $branch_loads [expr {$branch_span << ($level - 1)}]]
    if {$level >= $top && [llength $groups] == 1} break
    set inputs [buffer_groups $groups $branch_buffer clk_branch]
    set current [lmap iterm $inputs {load_item $iterm}]
    incr level
  }
  foreach item $current {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $root
  }
  puts "clock tree: [expr {$level + 1}] stages from the port, [llength $current] loads on the root, $tree_serial buffers"
  global_connect
}

# Leaves that land early get delay stages in front, one for every 25 ps and
# two at most, until they reach the median register. The SRAMs stay early on
# purpose. Padded on placement estimates up to the 90th percentile, the
# context engine's padded leaves came out latest once routed, at up to
# 400 ps against 330 ps for the far unpadded ones (run 56).
set pad_percentile 0.50
set pad_stages 2
proc balance_leaves {} {
  global trunk_buffer partitions pad_percentile pad_stages
  set leaves [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master] || $master in $partitions} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      set driver [[$iterm getInst] getName]
      # The top's early branches (the divider) stay early
      if {[$iterm isOutputSignal] && ![string match clk_trunk_* $driver]} {
        dict lappend leaves $driver $pin
      }
    }
  }
  promote_late_leaves $leaves
  set serial 0
  set stages [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    set arrivals {}
    dict for {name pins} $leaves {
      set total 0.0
      foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        lappend arrivals $arrival
      }
      dict set means $name [expr {$total / [llength $pins]}]
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int($pad_percentile * [llength $arrivals])}]]
    set added 0
    set block [ord::get_db_block]
    dict for {name mean} $means {
      set lag [expr {$target - $mean}]
      if {$lag <= 20.0} continue
      set done [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
      set count_limit [expr {min(max(1, int($lag / 25.0)), $pad_stages - $done)}]
      if {$count_limit <= 0} continue
      dict set stages $name [expr {$done + $count_limit}]
      set inst [$block findInst $name]
      set head [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      for {set count 0} {$count < $count_limit} {incr count} {
        set net [$head getNet]
        $head disconnect
        $head connect [trunk_stage clk_leaf_delay_[incr serial] $net [$inst getLocation]]
        incr added
      }
    }
    puts [format "clock tree: leaves from %.1f to %.1f ps, target %.1f ps, %d stages added" \
      [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target $added]
    if {$added == 0} break
  }
  global_connect
  estimate_parasitics -placement
}

# A leaf that lands well after the latest leaves' level moves up to the net
# above its branch buffer, one stage earlier, where that net has room for
# one more load
proc promote_late_leaves {leaves} {
  global branch_loads
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set means [dict create]
  set arrivals {}
  dict for {name pins} $leaves {
    set total 0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set total [expr {$total + $arrival}]
      lappend arrivals $arrival
    }
    dict set means $name [expr {$total / [llength $pins]}]
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int(0.90 * [llength $arrivals])}]]
  set promoted 0
  dict for {name mean} $means {
    if {$mean <= $target + 15.0} continue
    set inst [$block findInst $name]
    set head [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set parent ""
    foreach iterm [[$head getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq "" || ![string match clk_branch_* [$parent getName]]} continue
    set above [[$parent findITerm A] getNet]
    if {[llength [$above getITerms]] > $branch_loads + 2} continue
    $head disconnect
    $head connect $above
    incr promoted
  }
  puts [format "clock tree: %d leaves after %.1f ps moved up a level" $promoted [expr {$target + 15.0}]]
  global_connect
}

# Repeaters on the long wires of a tree, from the net down. Every net at one
# depth gets the stages that its farthest load needs, so that the branches
# stay level, and each load gets its own chain along the line from the
# driver.
proc repeat_branches {top prefix} {
  global branch_reach
  if {$branch_reach == 0} {
    return
  }
  set nets [list $top]
  set added 0
  while {[llength $nets] > 0} {
    set stages 0
    foreach net $nets {
      set stages [expr {max($stages, [reach_stages $net])}]
    }
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      if {$stages > 0} {
        incr added [add_repeaters $net $stages $prefix]
      }
    }
    set nets $next
  }
  puts "clock tree: $added repeaters below [$top getName]"
  global_connect
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [load_item $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "no driver on [$net getName]"
}

# Repeaters that the farthest load of a net needs
proc reach_stages {net} {
  global branch_reach
  lassign [net_driver $net] driver x0 y0
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [load_item $iterm] iterm x y
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
  }
  set reach [expr {$branch_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {max(0, int(ceil(double($far) / $reach)) - 1)}]
}

proc add_repeaters {net stages prefix} {
  global branch_buffer tree_serial
  lassign [net_driver $net] driver x0 y0
  set added 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [load_item $iterm] iterm x y
    $iterm disconnect
    set feed $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set location [list \
        [expr {$x0 + ($x - $x0) * $stage / ($stages + 1)}] \
        [expr {$y0 + ($y - $y0) * $stage / ($stages + 1)}]]
      set feed [trunk_stage ${prefix}_[incr tree_serial] $feed $location $branch_buffer]
      incr added
    }
    $iterm connect $feed
  }
  return $added
}

# Wide wires on the tree's long nets, at twice the width and spacing on the
# clock layers. In the context engine, whose upper branch nets carry about
# 140 fF over up to 100 um of M4 and M5, 20 such nets took the detailed
# route from 6 passes to 61 with one violation left, and setup and hold on
# the routed wires came out no better (run 66), so only the top has them.
# M6 keeps the default rule: it is the only horizontal layer over the
# partitions, and the top's global route kept its 2 overflows there, on
# gcell edges of 4 tracks (run 67).
set wide_reach [dict get {reasm_buf 0 reasm_ctx 0 reasm_top 40} $level]
proc widen_long_nets {} {
  global wide_reach
  if {$wide_reach == 0} {
    return
  }
  create_ndr -name clock_wide \
    -width {M4 *2 M5 *2 M6 *1 M7 *2} \
    -spacing {M4 *2 M5 *2 M6 *1 M7 *2}
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_wide]
  set reach [expr {$wide_reach * [$block getDbUnitsPerMicron]}]
  set widened 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $reach} {
      $net setNonDefaultRule $rule
      incr widened
    }
  }
  puts "clock tree: $widened nets over $wide_reach um on wide wires"
}

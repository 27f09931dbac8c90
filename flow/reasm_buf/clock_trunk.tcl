# Bank clock trunk, built with the top's trunk procs. On its own the tree
# builder hung the clock gates from its macro tree and padded every branch
# but the read port's gate with 150 to 275 ps of delay buffers.

# Root buffer at the port, and taps for the ungated registers, the gates and
# the SRAMs, each at the middle of its sinks' clock pins
proc build_band_trunk {} {
  global tap_buffer
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set groups [dict create]
  foreach iterm [$port_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set kind gates
    } elseif {[string match fakeram* $master]} {
      set kind memories
    } else {
      set kind registers
    }
    dict lappend groups $kind $iterm
  }
  set root [trunk_stage clk_root $port_net [port_location] $tap_buffer]

  set tree_nets {}
  dict for {group sinks} $groups {
    set x_sum 0
    set y_sum 0
    foreach iterm $sinks {
      set box [$iterm getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $sinks]
    set location [list [expr {int($x_sum / $count)}] [expr {int($y_sum / $count)}]]
    if {$group eq "memories"} {
      set location [list [lindex $location 0] [band_top]]
    }
    set tap [trunk_stage clk_tap_band_$group $root $location $tap_buffer]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $tap
    }
    if {$group eq "memories"} {
      memory_stages $tap
    } else {
      lappend tree_nets [$tap getName]
    }
    puts "clock trunk: $group tap for $count sinks"
  }

  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  return $tree_nets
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

# The SRAMs' clock pins sit at the top of the channels, which are kept free
# of cells. Each pin gets a stage of its own below its macro, so that the
# tree builder puts no buffer in a channel.
proc memory_stages {tap} {
  set block [ord::get_db_block]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set serial 0
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[[$iterm getInst] getBBox] yMin] - 2 * $row}]
    $iterm disconnect
    $iterm connect [trunk_stage clk_memory_[incr serial] $tap [list $x $y]]
  }
}

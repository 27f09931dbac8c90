# Holds a placed level and the flow's settings to the floorplan and scan targets
source flow/common.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc fault {message} {
  global faults
  puts "FAULT $message"
  incr faults
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Targets
set utilization_targets {reasm_buf 0.54 reasm_ctx 0.52}
set utilization_tolerance 0.005
set placed_growth 0.10
set slvt_limit 0.35
set halo 1.0
set channel_limit 12.0

# Routing layers: the flow's setting against the locked limit
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer = "(M[0-9])"} $limits -> locked_layer
if {$top_layer ne $locked_layer} {
  fault "the flow routes up to $top_layer, the limit is $locked_layer"
}
set top_routing [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        fault "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
if {$level ne "reasm_top"} {
  foreach net {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M5"} {
      fault "supply pins of $net are on [lsort -unique $layers], not M5 alone"
    }
  }
}

# Utilization: the starting figure from the floorplan stage, and the growth
# from scan and repair since. The final stage's fill and decap cells (class
# CORE SPACER) fill the rows and are counted nowhere here: counted, they put
# the final context engine at 0.977.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed_utilization [expr {$cell_area / $core_area}]
set record [read [open $build/reports/floorplan.txt]]
regexp {utilization ([0-9.]+)} $record -> starting_utilization
puts [format "utilization: starting %.3f, placed %.3f" $starting_utilization $placed_utilization]
if {[dict exists $utilization_targets $level]} {
  set utilization_target [dict get $utilization_targets $level]
  if {abs($starting_utilization - $utilization_target) > $utilization_tolerance} {
    fault [format "starting utilization %.3f is not within %.2f of %.2f" \
      $starting_utilization $utilization_tolerance $utilization_target]
  }
  if {$placed_utilization > $starting_utilization + $placed_growth} {
    fault [format "placed utilization %.3f grew more than %.2f" $placed_utilization $placed_growth]
  }
}

# Threshold voltage mix: SLVT cells among all standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "threshold voltage: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_limit} {
  fault [format "SLVT share %.3f is above %.2f" $slvt_share $slvt_limit]
}

# Keep-outs: a placement blockage over every macro's halo, no row inside it,
# and once the cells are legal, no cell inside it either. Global placement
# leaves the buffers of its own repair where their drivers are.
proc inside_halo {box keep} {
  global halo dbu
  set margin [expr {round($halo * $dbu) - 1}]
  return [expr {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
                [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin}]
}
set legal [expr {[file tail $::env(ODB)] ne "global_place.odb"}]
foreach macro $macros {
  set keep [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= max([$keep xMin] - round($halo * $dbu), [$core xMin]) &&
        [$area xMax] >= min([$keep xMax] + round($halo * $dbu), [$core xMax]) &&
        [$area yMin] <= max([$keep yMin] - round($halo * $dbu), [$core yMin]) &&
        [$area yMax] >= min([$keep yMax] + round($halo * $dbu), [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "no placement blockage covers the halo of [$macro getName]"
  }
  foreach row [$block getRows] {
    if {[inside_halo [$row getBBox] $keep]} {
      fault "row [$row getName] runs inside the halo of [$macro getName]"
      break
    }
  }
}
set near 0
foreach inst [$block getInsts] {
  if {!$legal || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach macro $macros {
    if {[inside_halo [$inst getBBox] [$macro getBBox]]} {
      incr near
      if {$near <= 10} {
        fault "[$inst getName] lies within $halo um of [$macro getName]"
      }
    }
  }
}
if {$near > 10} {
  fault "[expr {$near - 10}] more cells lie within a macro halo"
}

# Pin sides: ports by pattern, and the edge they must be on
proc edge_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}
set sides [dict create \
  reasm_buf {* bottom} \
  reasm_ctx {job_* right desc_* right * left} \
  reasm_top {in_* left out_* right sess_* top * bottom}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern side} [dict get $sides $level] {
    if {[string match $pattern $name]} break
  }
  if {[edge_of $bterm] ne $side} {
    fault "pin $name is on the [edge_of $bterm] edge, not $side"
  }
}

# Macro orientation: every SRAM's pin edge faces logic or its pair, never the
# outline
proc pin_side {inst} {
  if {[$inst getOrient] in {MY R180}} {
    return east
  }
  return west
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fault "$name is turned by 90 degrees"
    continue
  }
  if {$level eq "reasm_top"} continue
  set side [pin_side $inst]
  if {$side eq "west" && [$box xMin] <= [$core xMin]} {
    fault "$name has its pins against the west edge"
  }
  if {$side eq "east" && [$box xMax] >= [$core xMax]} {
    fault "$name has its pins against the east edge"
  }
}
if {$level eq "reasm_buf"} {
  foreach inst $macros {
    if {[pin_side $inst] ne "east"} continue
    set box [$inst getBBox]
    set partner ""
    set gap inf
    foreach other $macros {
      set next [$other getBBox]
      if {[$next xMin] >= [$box xMax] && [$next xMin] - [$box xMax] < $gap} {
        set gap [expr {[$next xMin] - [$box xMax]}]
        set partner $other
      }
    }
    if {$partner eq "" || [pin_side $partner] ne "west"} {
      fault "[$inst getName] has no SRAM facing it across its channel"
    }
  }
}
if {$level eq "reasm_ctx"} {
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram7_64x256" && ([pin_side $inst] ne "east" || [$box xMin] > [$core xMin])} {
      fault "context SRAM [$inst getName] is not against the west edge with its pins east"
    }
    if {$master eq "fakeram_256x64" && ([pin_side $inst] ne "west" || [$box xMax] < [$core xMax])} {
      fault "descriptor SRAM [$inst getName] is not against the east edge with its pins west"
    }
  }
}
if {$level eq "reasm_top"} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "reasm_buf"} continue
    set box [$inst getBBox]
    set north [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2}]
    set expected [expr {$north ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fault "bank [$inst getName] is [$inst getOrient], not $expected"
    }
  }

  # Channels between side-by-side partitions. The spine between a north and
  # a south bank holds the top's logic and is not a channel.
  foreach inst $macros {
    set box [$inst getBBox]
    set neighbour ""
    set gap inf
    foreach other $macros {
      set next [$other getBBox]
      set overlap [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
      if {$overlap <= 0 || [$next xMin] < [$box xMax]} continue
      if {[microns [expr {[$next xMin] - [$box xMax]}]] < $gap} {
        set gap [microns [expr {[$next xMin] - [$box xMax]}]]
        set neighbour [$other getName]
      }
    }
    if {$neighbour ne "" && $gap > $channel_limit} {
      fault [format "channel of %.2f um between %s and %s" $gap [$inst getName] $neighbour]
    }
  }
}

# Scan: no plain flop left, the scan and clock gate enables from scan_en, and
# chains traced back from each scan_out through their flops, buffers, hold
# delay cells and lockup latches to the scan_in of the same bit. The plan
# allows 1,500 flops a chain, with the chains of a level within 2% of each
# other (the longest at most 1.02 times the shortest).
set chain_target [dict get {reasm_buf 3 reasm_ctx 6 reasm_top 8} $level]
set chain_limit 1500
set chain_balance 0.02
set chain_lengths {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFHQN|DFFLQN|DFFHQ)x} $master]} {
    fault "[$inst getName] is a plain flop ($master)"
  }
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
  if {[regexp {^(SDF|ICG)} $master] && [driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fault "[$inst getName] ($master) has SE off scan_en"
  }
}

proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match DLL* $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

set chained 0
set own_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set length 0
  set driver [driver_through_buffers [$bterm getNet]]
  while {$driver ne "" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
    incr length
    set driver [driver_through_buffers [[[$driver getInst] findITerm SI] getNet]]
  }
  if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} continue
  set source [driving_port [[$block findBTerm "scan_in\[$bit\]"] getNet]]
  if {$length == 0 || $driver ne "" || $source ne "scan_in\[$bit\]"} {
    fault "scan_out\[$bit\] does not trace back to scan_in\[$bit\] through scan flops"
    continue
  }
  if {$length > $chain_limit} {
    fault "chain $bit has $length flops, more than $chain_limit"
  }
  incr own_chains
  incr chained $length
  lappend chain_lengths $length
}
puts "scan: [llength $scan_flops] flops, $own_chains chains holding $chained"
if {[llength $chain_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  puts "scan: chains of $shortest to $longest flops"
  if {$longest > (1 + $chain_balance) * $shortest} {
    fault "chains of $shortest to $longest flops differ by more than [format %g [expr {$chain_balance * 100}]]%"
  }
}
if {$own_chains != $chain_target} {
  fault "$own_chains chains, not $chain_target"
}
if {$chained != [llength $scan_flops]} {
  fault "[expr {[llength $scan_flops] - $chained}] scan flops are on no chain"
}

if {$faults > 0} {
  puts "CHECK FAIL $level: $faults faults"
  exit 1
}
puts "CHECK PASS $level"

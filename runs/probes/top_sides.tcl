# Probe, not part of the flow: global placement with the top's units held
# on their side of the context engine by placement regions. Run on run 107's
# scan stage (*Port repairs and the rebuild*, Run 108), the placer counted
# every fixed instance of the die in each region's area (86,312 um2 against
# regions of 38,617 um2), took a negative target density and diverged, so
# the flow does not use it. Usage, from a checkout with LEVEL=reasm_top and
# BUILD_DIR set: source it after loading the scan stage, call sides_begin,
# run global_placement, then sides_end.
#
# Sides of the top for global placement. The context engine's column
# parts the top's rows into a west and an east side, and every wire between
# them crosses the engine on M6, which holds about 240 such wires at the
# spines' height. Placed freely, the placer cut the translator, the
# registers and the walker across the engine: of 976 nets that crossed it in
# run 107, 277 ran from translator cells to translator cells, 138 from
# register cells to register cells and 58 within the walker. Each unit is
# therefore kept on its side while the placer spreads the cells: the
# classifier, the distribution and the registers west, the walker and the
# translator east (*dryas-reasm physical plan*). The placer
# gives each region's cells its own bins, and the cells of no region the
# rest of the core, which here is the engine alone, so every cell takes a
# side: a cell outside the units takes the side of its ports, or else the
# side that most of its neighbours through nets of up to 32 pins took.
# The regions were meant to hold for global placement only, and to be
# removed after it so that later stages place the tree's and repair's cells
# freely.

set sides_units {
  u_classifier west u_distribute west u_regs west u_reset west u_clock_div west
  u_walker east u_translator east
}

# Ports: the ingress stream on the west edge, the egress stream and the
# session ports east, the rest (clock, resets, AXI, test) at the south end
# of the west channel (flow/reasm_top/pins.tcl)
proc sides_port_side {name} {
  if {[regexp {^(out_|sess_)} $name]} {
    return east
  }
  return west
}

proc sides_begin {} {
  global sides_units sides_regions
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "reasm_ctx"} {
      set engine [$inst getBBox]
    }
  }

  # Side of each cell: by unit, then by port
  set side [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set unit [lindex [split [$inst getName] /] 0]
    if {[dict exists $sides_units $unit]} {
      dict set side $inst [dict get $sides_units $unit]
      continue
    }
    set by_port ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach bterm [$net getBTerms] {
        set by_port [sides_port_side [$bterm getName]]
      }
    }
    if {$by_port ne ""} {
      dict set side $inst $by_port
    } else {
      lappend open $inst
    }
  }

  # The rest by their neighbours, in rounds until none changes
  set rounds 0
  while {[llength $open] > 0 && $rounds < 20} {
    incr rounds
    set still {}
    set decided {}
    foreach inst $open {
      set votes [dict create west 0 east 0]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 32} continue
        foreach pin $pins {
          set other [$pin getInst]
          if {$other ne $inst && [dict exists $side $other]} {
            dict incr votes [dict get $side $other]
          }
        }
      }
      set west [dict get $votes west]
      set east [dict get $votes east]
      if {$west + $east == 0} {
        lappend still $inst
      } else {
        lappend decided $inst [expr {$east > $west ? "east" : "west"}]
      }
    }
    foreach {inst choice} $decided {
      dict set side $inst $choice
    }
    if {[llength $still] == [llength $open]} break
    set open $still
  }
  # Cells that no path reaches go west, where the spare rows are
  foreach inst $open {
    dict set side $inst west
  }

  set regions [dict create \
    west [list [$die xMin] [$die yMin] [$engine xMin] [$die yMax]] \
    east [list [$engine xMax] [$die yMin] [$die xMax] [$die yMax]]]
  set sides_regions {}
  set counts [dict create west 0 east 0]
  foreach name {west east} {
    set region [odb::dbRegion_create $block ${name}_side]
    odb::dbBox_create $region {*}[dict get $regions $name]
    set group [odb::dbGroup_create $region ${name}_cells]
    lappend sides_regions $region
    dict set groups $name $group
  }
  dict for {inst choice} $side {
    [dict get $groups $choice] addInst $inst
    dict incr counts $choice
  }
  puts "sides: [dict get $counts west] cells west, [dict get $counts east] east, [llength $open] by default, $rounds rounds by neighbours"
}

proc sides_end {} {
  global sides_regions
  foreach region $sides_regions {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  set sides_regions {}
}

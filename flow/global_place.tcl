# Global placement: a pass without the pins, the pins placed on their edges
# and the scan chains stitched against it, then the full timing-driven pass
source flow/common.tcl
load_stage $build/scan.odb

# Target density by level. The bank's logic all sits in the band along its
# south edge, which it fills to about 0.55. The context engine's logic
# crowded the middle of its column at 0.60 and overflowed vertically at
# global routing, so it is spread further. The top's own logic fills most of
# its free area. At 0.85 it packed the east spine, where the first routed top
# kept 21,434 of its 25,188 markers (run 50), so it was spread to 0.75. With
# the eight job entries the east side's cells need more than its rows hold
# at 0.75, and the placer put about 360 entry flops west of the context
# engine (runs 100 to 103), while the route probe found the lower layers
# nearly clean (run 103: 680 overflows below M6). At 0.80 the east side
# holds them.
set density [dict get {reasm_buf 0.70 reasm_ctx 0.50 reasm_top 0.80} $level]
global_placement -skip_io -density $density -pad_left 1 -pad_right 1
source flow/$level/pins.tcl
source flow/scan_chains.tcl

# The top's timing-driven pass aborts in the timer during its virtual repair
# (an index assertion on sta::Delay, after 18 minutes), so the top places by
# routability alone and leaves timing to the repair in detailed placement.
#
# The router inside the placer's routability pass counts the partitions as
# plain masters, as the stage's own global routes do (route_globally in
# flow/common.tcl). The east strip north of the spine, beside the north-east
# bank, takes the buffers of the session ports at the east end of the north
# edge, and the session unit's logic followed them there: its rows held 96%
# in cells at global route, and 492 of the 505 markers that run 110's
# detailed route left were in it. The pass fills it to half at most, and
# it held 64% at global route (run 113).
if {$level eq "reasm_top"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set north_east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "reasm_buf"} {
      set box [$inst getBBox]
      if {$north_east eq "" || [$box xMin] > [$north_east xMin] ||
          ([$box xMin] == [$north_east xMin] && [$box yMin] > [$north_east yMin])} {
        set north_east $box
      }
    }
  }
  set strip [odb::dbBlockage_create $block [$north_east xMax] [$north_east yMin] [$core xMax] [$core yMax]]
  $strip setMaxDensity 50

  # The legalizer takes a partial blockage as a full one, so it goes after
  # the pass
  set partition_types {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend partition_types $master [$master getType]
        $master setType CORE
      }
    }
  }
  global_placement -routability_driven -density $density -pad_left 1 -pad_right 1
  foreach {master type} $partition_types {
    $master setType $type
  }
  odb::dbBlockage_destroy $strip
} else {
  global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
}

check_constrained
report_placed_timing global_place
save_stage global_place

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
if {$level eq "reasm_top"} {
  global_placement -routability_driven -density $density -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
}

check_constrained
report_placed_timing global_place
save_stage global_place

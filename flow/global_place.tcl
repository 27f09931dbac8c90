# Global placement: a pass without the pins, the pins placed on their edges
# against it, then the full timing-driven pass
source flow/common.tcl
load_stage $build/scan.odb

set density 0.60
global_placement -skip_io -density $density -pad_left 1 -pad_right 1
source flow/$level/pins.tcl
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

check_constrained
report_placed_timing global_place
save_stage global_place

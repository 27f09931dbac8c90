# Pins of the context engine, in the windows at mid-height. The fragment
# interface and the signals of the registers enter on the west side, jobs and
# descriptors leave on the east side.
set window 30.0
set outline [[ord::get_db_block] getDieArea]
set middle [expr {([$outline yMin] + [$outline yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set low [expr {$middle - $window / 2.0}]
set high [expr {$middle + $window / 2.0}]

set east_pins [get_ports {job_* desc_*}]
set west_pins [get_ports {clk rst_n scan_* frag_* drop_* age_* contexts_used* init_done}]
set_io_pin_constraint -region left:$low-$high -pin_names $west_pins
set_io_pin_constraint -region right:$low-$high -pin_names $east_pins
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# Pins of the cell buffer bank

# Every port on the south edge, on M5 with M3 between, and the clock in the
# middle of it, where the tree's root stands. At the west corner it cost the
# tree about 40 ps of wire to the east end.
set width [expr {double([[[ord::get_db_block] getDieArea] dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set_io_pin_constraint -region bottom:[expr {$width / 2 - 3}]-[expr {$width / 2 + 3}] -pin_names [get_ports clk]
set others {}
foreach port [get_ports *] {
  if {[get_name $port] ne "clk"} {
    lappend others $port
  }
}
set_io_pin_constraint -region bottom:* -pin_names $others
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

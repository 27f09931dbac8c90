# Pins of the cell buffer bank

# Every port on the south edge, on M5 with M3 between
set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

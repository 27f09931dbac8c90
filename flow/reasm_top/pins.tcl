# Pins of the top, above the partitions' layers: M6 on the west and east
# edges, M7 on the north and south edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [$block getDieArea]
set spine_middle [expr {([$outline yMin] + [$outline yMax]) / 2.0 / $dbu}]
set spine_low [expr {$spine_middle - 30.0}]
set spine_high [expr {$spine_middle + 30.0}]

# Session pins above the north-east bank, registers and test pins below the
# south-west bank, next to the logic that serves them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "reasm_ctx"} {
    set context_box [$inst getBBox]
  }
}
set context_east [expr {double([$context_box xMax]) / $dbu}]
set context_west [expr {double([$context_box xMin]) / $dbu}]

set_io_pin_constraint -region left:$spine_low-$spine_high -pin_names [get_ports in_*]
set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names [get_ports out_*]
set_io_pin_constraint -region top:$context_east-[expr {$context_east + 90.0}] -pin_names [get_ports sess_*]
set_io_pin_constraint -region bottom:[expr {$context_west - 90.0}]-$context_west \
  -pin_names [get_ports {clk rst_n axi_rst_n axi_clk_out test_mode scan_* s_axi_*}]
place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks

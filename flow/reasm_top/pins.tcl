# Pins of the top. The stream pins are on M6 on the west and east edges, in
# a window at the spine. The register and test pins are on M5 and M7 over
# the west channel's south end. The session pins are on M7 along the north
# edge east of the context engine, over the east channel and the north-east
# bank: in the 10.6 um over the channel alone, 213 of them on M5, their
# wires and port buffers filled the channel's north end, which held the
# densest markers of a detailed route (run 105's probe: 5,964 of the
# 43,012 listed after its third pass in one 20 um bin, and 10,159 over the
# channel's column from y 180 um up). The bank uses M1 to M5, so M7 runs
# over it to the spine, where the port buffers find rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [$block getDieArea]
set spine_middle [expr {([$outline yMin] + [$outline yMax]) / 2.0 / $dbu}]
set spine_low [expr {$spine_middle - 30.0}]
set spine_high [expr {$spine_middle + 30.0}]

# Channels: between the west banks and the context engine, and between the
# context engine and the east banks
set bank_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "reasm_ctx"} {
    set context_box [$inst getBBox]
  } elseif {$master eq "reasm_buf"} {
    lappend bank_boxes [$inst getBBox]
  }
}
set context_west [expr {double([$context_box xMin]) / $dbu}]
set context_east [expr {double([$context_box xMax]) / $dbu}]
set west_channel_start 0.0
set east_channel_end [expr {double([$outline xMax]) / $dbu}]
foreach box $bank_boxes {
  set bank_west [expr {double([$box xMin]) / $dbu}]
  set bank_east [expr {double([$box xMax]) / $dbu}]
  if {$bank_east <= $context_west} {
    set west_channel_start [expr {max($west_channel_start, $bank_east)}]
  } else {
    set east_channel_end [expr {min($east_channel_end, $bank_west)}]
  }
}

# The floorplan stage's constraints are kept in the database
clear_io_pin_constraints
set_io_pin_constraint -region left:$spine_low-$spine_high -pin_names [get_ports in_*]
set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names [get_ports out_*]
set die_east [expr {double([$outline xMax]) / $dbu}]
set_io_pin_constraint -region top:$context_east-$die_east -pin_names [get_ports sess_*]
set_io_pin_constraint -region bottom:$west_channel_start-$context_west \
  -pin_names [get_ports {clk rst_n axi_rst_n axi_clk_out test_mode scan_* s_axi_*}]

# The session pins are placed first with M7 as the only vertical layer and
# kept; every other pin is then placed again with M5 and M7
place_pins -hor_layers M6 -ver_layers M7 -min_distance 1 -min_distance_in_tracks
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[string match sess_* [$bterm getName]]} {
      $bpin setPlacementStatus FIRM
    } else {
      odb::dbBPin_destroy $bpin
    }
  }
}
place_pins -hor_layers M6 -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

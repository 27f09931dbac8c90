# Cell buffer bank: SRAMs along the north edge, logic and pins along the south
# edge, which faces the spine when the bank is placed north of it.

# Outline. The core is 414 rows tall (111.78 um), the cell SRAMs' 84 um and a
# logic band along the south edge. The width gives the starting utilization.
set utilization 0.54
set margin 0.54
set row 0.27
set site 0.054
set core_height [expr {414 * $row}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_width [expr {ceil($instance_area / $utilization / $core_height / $site) * $site}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros by role, found from the wrappers' instance names
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set lane0_high [find_macro *u_cell_sram0*]
set lane0_low [find_macro *u_cell_sram1*]
set lane1_high [find_macro *u_cell_sram2*]
set lane1_low [find_macro *u_cell_sram3*]
set link [find_macro *u_link_sram*]
set free [find_macro *u_free_sram*]

# Three mirrored pairs across the north edge, each with its pin edges facing a
# shared channel, and backs abutting between pairs or against the side edges.
# MY turns the pins east, R0 leaves them west.
# A cell channel holds the same half of both lanes, so a slot bit, the two
# lane selects it feeds and the read mux of that bit all sit under one
# channel. With a lane to a channel, every slot bit had to reach both.
set cell_width 16.72
set list_width 8.36
set channel [expr {($core_right - $core_left - 4 * $cell_width - 2 * $list_width) / 3.0}]
# place_macro moves a macro by up to one M4 pitch to put its pins on tracks
set cell_y [expr {$core_top - 84.0 - 0.048}]
set list_y [expr {$core_top - 42.0 - 0.048}]

set x $core_left
place_macro -macro_name $lane0_high -location [list $x $cell_y] -orientation MY
set x [expr {$x + $cell_width + $channel}]
place_macro -macro_name $lane1_high -location [list $x $cell_y] -orientation R0
set x [expr {$x + $cell_width}]
place_macro -macro_name $lane0_low -location [list $x $cell_y] -orientation MY
set x [expr {$x + $cell_width + $channel}]
place_macro -macro_name $lane1_low -location [list $x $cell_y] -orientation R0
set x [expr {$x + $cell_width}]
place_macro -macro_name $link -location [list $x $list_y] -orientation MY
set x [expr {$x + $list_width + $channel}]
place_macro -macro_name $free -location [list $x $list_y] -orientation R0

# Rows stop this far from a macro
set row_halo 1.0

# Logic placed in one SRAM channel drove the SRAMs of the other channel
# straight across the SRAMs, which block M2 to M4. The channels above the
# band are kept free of cells and carry only the wires up to the SRAM pins.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set srams [lsort -integer -index 0 $srams]
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
  lassign $left left_x0 left_x1 left_y0
  lassign $right right_x0 right_x1 right_y0
  if {$right_x0 - $left_x1 < 2 * $row_halo * $dbu} continue
  # From the first row boundary at or above the SRAMs' bottom edge
  set row_dbu [expr {round($row * $dbu)}]
  set bottom [expr {max($left_y0, $right_y0) - [$core yMin]}]
  set bottom [expr {[$core yMin] + (($bottom + $row_dbu - 1) / $row_dbu) * $row_dbu}]
  odb::dbBlockage_create $block $left_x1 $bottom $right_x0 [$core yMax]
}

# The area east of u_cell_sram3, under the link and free-list SRAMs, holds no
# cells either. Cells placed there reached u_cell_sram3's pins across the
# macro on M4 (225 routing markers in run 49).
set sram3_box [[$block findInst $lane1_low] getBBox]
set link_box [[$block findInst $link] getBBox]
set row_dbu [expr {round($row * $dbu)}]
set bottom [expr {[$core yMin] + (([$sram3_box yMin] - [$core yMin] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
# It ends at the first row boundary at or above the SRAMs' bottom edge, where
# the blockage between the link and free-list SRAMs starts. Ended at the row
# boundary below, it left one row open between them, and repair put its wire
# buffers for the cell SRAMs' address pins there, whose nets then crossed
# u_cell_sram3 on M4 (most of the 135 M4 shorts of run 57).
set top [expr {[$core yMin] + (([$link_box yMin] - [$core yMin] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
odb::dbBlockage_create $block [$sram3_box xMax] $bottom [$core xMax] $top

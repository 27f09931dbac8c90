# Context engine: a full-height column between the banks. The context SRAMs
# stand against the west edge with their pins east, the descriptor SRAMs
# against the east edge with their pins west, and the merge, descriptor and
# aging logic between them. Both columns leave a window at mid-height, where
# the pins face the spine.

# Outline. The core is 960 rows tall (259.2 um), the height of two banks and
# the spine between them. The width gives the starting utilization.
set utilization 0.52
set margin 0.54
set row 0.27
set site 0.054
set core_height [expr {960 * $row}]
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
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros of one master, by instance name
proc find_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 4} {
    error "expected four $master macros, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# Two SRAMs of each column above the window and two below, flush with the
# north and south edges. place_macro moves a macro by up to one M4 pitch to put
# its pins on tracks, so the upper ones start one pitch lower.
# Stacked SRAMs stand six M4 pitches apart. Abutted, the via at the upper
# one's lowest read-data pin, 48 nm above the shared edge, broke M4 spacing
# to the lower one's obstruction (four markers in runs 38 to 57).
set stack_gap 0.288
proc place_column {names x height orientation} {
  global core_bottom core_top stack_gap
  lassign $names first second third fourth
  place_macro -macro_name $first -location [list $x [expr {$core_top - $height - 0.048}]] -orientation $orientation
  place_macro -macro_name $second -location [list $x [expr {$core_top - 2 * $height - 0.048 - $stack_gap}]] -orientation $orientation
  place_macro -macro_name $third -location [list $x [expr {$core_bottom + $height + $stack_gap}]] -orientation $orientation
  place_macro -macro_name $fourth -location [list $x $core_bottom] -orientation $orientation
}

place_column [find_macros fakeram7_64x256] $core_left 46.8 MY
place_column [find_macros fakeram_256x64] [expr {$core_right - 16.72}] 42.0 R0

# Rows stop this far from a macro
set row_halo 1.0

source flow/reasm_ctx/pins.tcl

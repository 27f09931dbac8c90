# Layout picture: cells, macros and signal wires, without the supply nets and
# cell pins, and a marker category of the database where one is named (the
# global router keeps its overflow as "Global route")
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

if {[info exists ::env(MARKERS)]} {
  gui::select_marker_category [$block findMarkerCategory $::env(MARKERS)]
}

# Offscreen, save_image needs the area and a resolution. Standard cells are
# drawn only at about 0.2 um per pixel or finer.
save_image -resolution 0.2 -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE)
exit

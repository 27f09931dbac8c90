# Views of a placed partition for the top: an abstract LEF, and a Liberty
# view of one corner from placement parasitics with ideal clocks
source flow/common.tcl
read_libraries
read_db $build/place.odb
set_layers

# The view is written from the clock alone. A driving cell on the ports
# would be counted into every arc, and the top adds its own derates.
read_sdc constraints/partition.func.sdc

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

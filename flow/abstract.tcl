# Views of a placed partition for the top: an abstract LEF with its pins,
# supply pins and blockages, and a Liberty model at SS from placement
# parasitics with ideal clocks
source flow/common.tcl
load_stage $build/place.odb

write_abstract_lef -bloat_occupied_layers $build/$level.lef

estimate_parasitics -placement
write_timing_model -library_name ${level}_ss -cell_name $level $build/$level.lib

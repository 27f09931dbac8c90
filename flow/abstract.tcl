# Views of a routed partition for the top: an abstract LEF, and a Liberty
# view of one corner from extracted parasitics and the built clock tree
source flow/common.tcl
read_libraries
read_db $build/final.odb
set_layers

# The view is written from the clock alone. A driving cell on the ports
# would be counted into every arc, and the top adds its own derates.
read_sdc constraints/partition.func.sdc
set_propagated_clock [all_clocks]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

# The final stage's extraction, read back: extraction alone fills only the
# database, and the views then had no wires
read_spef $build/final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

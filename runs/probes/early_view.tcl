# Early views of a partition from a database before its route (run 45 only, not part of the flow).
# LEVEL=... SRC_ODB=... OUT_DIR=... [CORNER=FF] openroad -exit runs/probes/early_view.tcl
source flow/common.tcl
read_libraries
read_db $::env(SRC_ODB)
set_layers
read_sdc constraints/partition.func.sdc
set_propagated_clock [all_clocks]
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$level.lef
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(OUT_DIR)/${level}_$corner.lib

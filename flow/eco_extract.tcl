# Parasitics of an ECO round's routed database, in a session of their own
# (see eco_place.tcl), and its timing on them
source flow/common.tcl
source flow/eco_common.tcl
set stage $::env(ECO_ROUND_STAGE)
load_clocked_stage $build/$stage.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
read_wires $build/$stage.spef
report_misses ${stage}_after

# Parasitics of a routed stage, in a session of its own. Extraction drops
# the router's patches from the wires that it reads, and a session that went
# on to route incrementally after it found 5,782 pins not reached on 921
# nets (a probe on run 76's engine).
source flow/common.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef

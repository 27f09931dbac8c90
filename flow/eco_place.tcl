# ECO placement: the patch's cells legalized with every other cell locked,
# the wires taken off every net whose pins the patch changed, and the wires
# that stay extracted for the first repair round. The extraction comes
# after the save, in this session: run in the session that goes on to route,
# it dropped the router's patches from the wires it read, and the
# incremental route then found 5,782 pins not reached on 921 nets (a probe
# on run 76's engine).
source flow/common.tcl
source flow/eco_common.tcl
load_clocked_stage $build/eco_patch.odb
set block [ord::get_db_block]

set patched [read_lines $build/eco_cells.txt]
set kept [cell_state]
foreach name $patched {
  dict unset kept $name
}
legalize_except $kept

set unwired 0
foreach name [read_lines $build/eco_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
global_connect
check_placement -verbose
puts "eco place: [llength $patched] patched cells legalized, wires taken off $unwired nets"
save_stage eco_place

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_place.spef

# Probe: the top's grid of flow/reasm_top/pdn.tcl drawn again on a later
# stage's database (SWAP_FROM, with SWAP_TO written), in a session without
# timing (ORD-2008 stopped a rebuild in a timed one). The supply nets' wires
# and pins are taken out first; the signal nets, cells and global routes stay.
# It lets a detailed route on the new grid start from a global route made on
# the old one, to judge the grid before the top is built again from its grid
# stage. The flow does not use it.
set script [read [open flow/reasm_top/pdn.tcl]]
set load {load_stage $build/floorplan.odb}
set save {save_stage pdn}
if {[string first $load $script] < 0 || [string first $save $script] < 0} {
  error "top_grid_swap: flow/reasm_top/pdn.tcl no longer loads and saves as this probe expects"
}
set script [string map [list $load {
read_db $::env(SWAP_FROM)
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  foreach sw [$net getSWires] { odb::dbSWire_destroy $sw }
  foreach bt [$net getBTerms] {
    foreach pin [$bt getBPins] { odb::dbBPin_destroy $pin }
  }
}
} $save {write_db $::env(SWAP_TO)}] $script]
eval $script

# ECO build of the top (make eco-top). The overlap rule changes only the
# context engine, inside its outline and behind its pins: the ECO's engine
# keeps the frozen engine's outline and pins (its own sign-off's [frozen]
# table), and its abstract differs from the frozen one only in its
# obstruction, inside the outline. So the top keeps its own netlist, places
# and wires: the frozen top's final database is the ECO top's, timed again
# at SS and FF on its extracted wires with the ECO engine's timing views
# (VIEWS_reasm_ctx), and streamed with the ECO engine's GDS.
source flow/common.tcl

set frozen $::env(FROZEN_TOP)
read_libraries {SS FF}
read_db $frozen/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

# The ECO engine's abstract must have the frozen engine's size and pins, or
# the top's wires no longer reach them
proc master_pins {master} {
  set pins [list size [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $pins]
}
set eco_db [odb::dbDatabase_create]
odb::read_lef $eco_db $platform/lef/asap7_tech_1x_201209.lef
odb::read_lef $eco_db [partition_dir reasm_ctx]/reasm_ctx.lef
set eco_master [$eco_db findMaster reasm_ctx]
if {$eco_master eq "NULL"} {
  error "no reasm_ctx in [partition_dir reasm_ctx]/reasm_ctx.lef"
}
set frozen_pins [master_pins [[ord::get_db] findMaster reasm_ctx]]
set eco_pins [master_pins $eco_master]
if {$frozen_pins ne $eco_pins} {
  set differ [llength [lmap pin $eco_pins { if {$pin in $frozen_pins} continue; set pin }]]
  error "the ECO engine's abstract differs from the frozen engine's in size or pins ($differ shapes)"
}
puts "ECO TOP: the ECO engine's size and [expr {[llength $eco_pins] - 1}] pin shapes equal the frozen engine's"

save_stage final
write_def $build/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/final.v

# The wires are the frozen top's, so are their parasitics
file copy -force $frozen/final.spef $build/final.spef
read_spef -corner SS $build/final.spef
read_spef -corner FF $build/final.spef

check_constrained
report_stage_timing final
report_clock_skew

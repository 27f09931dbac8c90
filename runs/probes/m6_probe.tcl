# Probe of the top (run 45 record): the router's M6 and M7 resources on a database with every standard cell removed.
# LEVEL=reasm_top SRC_ODB=DATABASE openroad -exit runs/probes/m6_probe.tcl; the adjustment line is edited per case
source flow/common.tcl
read_libraries
read_db $::env(SRC_ODB)
set_layers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
set n 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { odb::dbNet_destroy $net } else { incr n }
}
puts "nets left $n"
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
global_route -congestion_iterations 0 -allow_congestion -verbose

# Probe of a partition's tree (runs 43, 46, 47): clock arrival at SS of every register, SRAM and gate clock pin, grouped by the clock gate above it.
# LEVEL=reasm_buf SRC_ODB=DATABASE SDC_FILES="constraints/partition.flow.sdc constraints/partition.sdc" openroad -exit runs/probes/lat_groups.tcl
source flow/common.tcl
read_libraries
read_db $::env(SRC_ODB)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set_layers
estimate_parasitics -placement
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq ""} { return root }
    set m [[$drv getMaster] getName]
    if {[string match ICG* $m]} { return [$drv getName] }
    if {[string match BUF* $m] || [string match INV* $m] || [string match CKINV* $m]} {
      set ip [$drv findITerm A]
      set net [$ip getNet]
    } else { return "other:$m" }
  }
  return root
}
set block [ord::get_db_block]
array set sum {}; array set cnt {}; array set mn {}; array set mx {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  set pinname ""
  if {[string match SDF* $m] || [string match DFF* $m] || [string match ICG* $m]} { set pinname CLK }
  if {[string match fakeram* $m]} { set pinname clk }
  if {$pinname eq ""} continue
  set pin [get_pins [$inst getName]/$pinname]
  set a [expr {[get_property $pin arrival_max_rise]}]
  if {abs($a) > 1e6} continue
  set g [expr {[string match fakeram* $m] ? "SRAM" : [string match ICG* $m] ? "ICG-pins" : [gate_of $inst]}]
  if {![info exists cnt($g)]} { set cnt($g) 0; set sum($g) 0; set mn($g) 1e9; set mx($g) -1e9 }
  incr cnt($g); set sum($g) [expr {$sum($g)+$a}]
  if {$a < $mn($g)} { set mn($g) $a }
  if {$a > $mx($g)} { set mx($g) $a }
}
foreach g [lsort [array names cnt]] {
  puts [format "%-60s n=%5d mean=%7.1f min=%7.1f max=%7.1f" $g $cnt($g) [expr {$sum($g)/$cnt($g)}] $mn($g) $mx($g)]
}

# Probe: the signal nets with standard-cell pins or ports on both sides of
# the context engine, grouped by the unit of the driver and of the loads.
# Usage: ODB=<database> openroad -no_init -exit runs/probes/top_crossings.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "reasm_ctx"} { set box [$inst getBBox] }
}
set xw [$box xMin]; set xe [$box xMax]
puts "ctx x [expr {$xw/double($dbu)}] - [expr {$xe/double($dbu)}]"
set groups [dict create]
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set west 0; set east 0; set names {}
  foreach it [$net getITerms] {
    set inst [$it getInst]
    if {[[$inst getMaster] getName] eq "reasm_ctx"} continue
    set b [$inst getBBox]
    if {[$b xMax] <= $xw} {incr west} elseif {[$b xMin] >= $xe} {incr east}
  }
  foreach bt [$net getBTerms] {
    foreach p [$bt getBPins] { set b [$p getBBox]; if {[$b xMax] <= $xw} {incr west} elseif {[$b xMin] >= $xe} {incr east} }
  }
  if {$west > 0 && $east > 0} {
    incr total
    # group by driver module path
    set drv "port"; set sinks {}
    foreach it [$net getITerms] {
      set n [[$it getInst] getName]
      set parts [split $n /]
      set m [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
      if {[$it isOutputSignal]} { set drv $m } else { if {[lsearch $sinks $m] < 0} { lappend sinks $m } }
    }
    dict incr groups "$drv -> [lsort $sinks]"
  }
}
puts "crossing nets $total"
set l {}
dict for {k v} $groups { lappend l [list $v $k] }
foreach e [lrange [lsort -integer -decreasing -index 0 $l] 0 40] { puts $e }

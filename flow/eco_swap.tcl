# The swap round's threshold-voltage swaps (flow/eco_route.tcl, mode swap),
# made on the database in a session that runs no router, so that every wire
# stays as it was
source flow/common.tcl
set from $::env(ECO_ROUND_FROM)
set to $::env(ECO_ROUND_TO)
read_db $build/$from.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc wired_nets {block} {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return $wired
}
set wired [wired_nets $block]

set file [open $build/$to.swaps]
set swapped 0
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap: no cell $name or master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "swap: $name could not take $master_name"
  }
  incr swapped
}
close $file

if {[wired_nets $block] != $wired} {
  error "swap: [expr {$wired - [wired_nets $block]}] nets lost their wires"
}
puts "eco swap: $swapped cells swapped, $wired nets keep their wires"
save_stage $to

# Scan chain stitching by location, after a first global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops in a serpentine order: bands 10 um wide from west to east, going
# up one band and down the next, so each link is short. Tcl sorts are stable.
set band [expr {10.0 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {int($x / $band)}]
  set height [expr {$column % 2 ? -$y : $y}]
  lappend flops [list $column $height $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# One chain per scan_in bit that the RTL leaves free. At the top, the other
# bits already run through the partitions' own chains.
set chain_bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_bits $bit
  }
}
set chain_bits [lsort -integer $chain_bits]
set chain_count [llength $chain_bits]
set total [llength $flops]
set length [expr {($total + $chain_count - 1) / $chain_count}]
puts "scan chains: $chain_count of up to $length flops, $total in all"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [lindex $chain_bits $chain]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $previous
  }

  foreach entry [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    set flop [lindex $entry 2]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low, so the tie cell loses this load
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}

# Local density of a placed level in square bins: the share of each bin's
# free row area (macro and partition blockages excluded) that standard cells
# fill, and their pins per square micron, with the modules that own most of
# the bin's cells.  Usage:
#   ODB=... BIN=20 openroad -no_init -no_splash -exit runs/probes/local_density.tcl
read_db $::env(ODB)
set bin [expr {[info exists ::env(BIN)] ? $::env(BIN) : 20.0}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set nx [expr {int(ceil([$die xMax] / double($dbu) / $bin))}]
set ny [expr {int(ceil([$die yMax] / double($dbu) / $bin))}]
array set cell {}
array set pins {}
array set macro {}
array set owner {}
proc add_area {arr x1 y1 x2 y2} {
  upvar $arr a
  global bin nx ny
  for {set i [expr {int($x1 / $bin)}]} {$i <= int($x2 / $bin) && $i < $nx} {incr i} {
    for {set j [expr {int($y1 / $bin)}]} {$j <= int($y2 / $bin) && $j < $ny} {incr j} {
      set ox [expr {max(0.0, min($x2, ($i + 1) * $bin) - max($x1, $i * $bin))}]
      set oy [expr {max(0.0, min($y2, ($j + 1) * $bin) - max($y1, $j * $bin))}]
      set k $i,$j
      if {![info exists a($k)]} { set a($k) 0.0 }
      set a($k) [expr {$a($k) + $ox * $oy}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$master isBlock]} {
    add_area macro $x1 $y1 $x2 $y2
    continue
  }
  set type [$master getType]
  if {[string match *TAP* [$master getName]] || $type eq "CORE_WELLTAP"} { }
  add_area cell $x1 $y1 $x2 $y2
  set k [expr {int(($x1 + $x2) / 2 / $bin)}],[expr {int(($y1 + $y2) / 2 / $bin)}]
  set n 0
  foreach it [$inst getITerms] {
    if {[$it getNet] ne "NULL" && [[$it getNet] getSigType] ni {POWER GROUND}} { incr n }
  }
  if {![info exists pins($k)]} { set pins($k) 0 }
  incr pins($k) $n
  set mod [lindex [split [$inst getName] /] 0]
  if {[llength [split [$inst getName] /]] == 1} { set mod (top) }
  if {![info exists owner($k,$mod)]} { set owner($k,$mod) 0 }
  incr owner($k,$mod)
}
set rows {}
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set k $i,$j
    set m [expr {[info exists macro($k)] ? $macro($k) : 0.0}]
    set free [expr {$bin * $bin - $m}]
    if {$free < 0.25 * $bin * $bin} { continue }
    set c [expr {[info exists cell($k)] ? $cell($k) : 0.0}]
    set p [expr {[info exists pins($k)] ? $pins($k) : 0}]
    lappend rows [list $k [expr {100.0 * $c / $free}] [expr {$p / $free}] $free]
  }
}
puts "bins of $bin um with at least a quarter free of macros, by pins per um2"
puts [format "%-14s %8s %8s %8s  %s" "x,y (um)" "fill %" "pins/um2" "free um2" "modules (cells)"]
foreach r [lrange [lsort -real -decreasing -index 2 $rows] 0 24] {
  lassign $r k f p free
  lassign [split $k ,] i j
  set mods {}
  foreach name [array names owner "$k,*"] {
    lappend mods [list [lindex [split $name ,] 2] $owner($name)]
  }
  set mods [lrange [lsort -integer -decreasing -index 1 $mods] 0 2]
  puts [format "%-14s %8.1f %8.2f %8.0f  %s" "[expr {$i * $bin}],[expr {$j * $bin}]" $f $p $free [join [lmap m $mods {format "%s %d" {*}$m}] ", "]]
}
set all 0.0; set n 0
foreach r $rows { set all [expr {$all + [lindex $r 2]}]; incr n }
puts [format "mean pins/um2 over %d bins: %.2f" $n [expr {$all / $n}]]

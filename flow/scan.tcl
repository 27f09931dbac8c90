# Scan stage: every plain flip-flop becomes its scan twin with SE on scan_en,
# and every clock gate must take scan_en as its test enable
source flow/common.tcl
load_stage $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has two more pins, which odb's swapMaster refuses, so each flop is
# rebuilt under its own name with its old connections. Only the
# synchronizers' flops, which have an asynchronous reset, keep their master.
set twins {DFFHQN SDFH DFFLQN SDFL}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN)x([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> family size suffix]} continue

  set twin [$db findMaster [dict get $twins $family]x${size}_$suffix]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  # Until the chains are stitched, SI takes the flop's own output, so it is
  # timed like any other input and no cell is added for it
  set output [dict get $connections QN]
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "scan flops: $swapped swapped"

# Flops left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] &&
      ![string match ICG* [$master getName]] && ![string match DFFASRHQN* [$master getName]]} {
    puts "no scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

# Clock gates: the test enable must come from scan_en, through buffers at most,
# so that shifting passes the clock
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set source [driving_port [[$inst findITerm SE] getNet]]
  if {$source ne "scan_en"} {
    error "clock gate [$inst getName] takes its test enable from '$source', not scan_en"
  }
}
puts "clock gates: $gates, all enabled by scan_en in test"

global_connect
check_supplies
save_stage scan

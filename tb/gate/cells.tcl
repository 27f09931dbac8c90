#!/usr/bin/env tclsh
# Cell library of the gate-level runs, made from the kit's Verilog models

if {[llength $argv] != 2} {
  puts stderr "usage: cells.tcl KIT_VERILOG_DIR OUTPUT"
  exit 2
}
lassign $argv kit output

# The kit models its RVT cells only
set files {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  set found [glob -nocomplain $kit/asap7sc7p5t_${group}_RVT_TT_*.v]
  if {[llength $found] != 1} {
    puts stderr "cells.tcl: expected one $group model in $kit, found [llength $found]"
    exit 1
  }
  lappend files [lindex $found 0]
}
lappend files $kit/empty.v

# Every model file repeats the same UDPs, so each is kept once. The clock gate
# is left out because tb/models has the project's own model of it.
set primitives [dict create]
set modules {}
foreach file $files {
  set channel [open $file]
  set kind ""
  while {[gets $channel line] >= 0} {
    if {$kind eq ""} {
      if {[regexp {^primitive\s+(\w+)} $line -> name]} {
        set kind primitive
        set block {}
      } elseif {[regexp {^module\s+(\w+)_ASAP7_75t_R\M} $line -> name]} {
        set kind module
        set block {}
      } else {
        continue
      }
    }

    # Flop and latch outputs get 10 ps. Clock buffers take no time here but
    # still cost delta cycles, so without it a flop early on the tree can
    # change before a later one samples, and a scan chain breaks in simulation.
    regsub {^(\s+buf) (\((Q|QN), int_fwire_IQN?\);)} $line {\1 #0.01 \2} line
    append block $line "\n"

    if {$kind eq "primitive" && [string match endprimitive* $line]} {
      if {![dict exists $primitives $name]} {
        dict set primitives $name $block
      }
      set kind ""
    } elseif {$kind eq "module" && [string match endmodule* $line]} {
      if {$name ne "ICGx1"} {
        lappend modules $name $block
      }
      set kind ""
    }
  }
  close $channel
}

if {[dict size $primitives] == 0 || [llength $modules] < 400} {
  puts stderr "cells.tcl: only [dict size $primitives] UDPs and [expr {[llength $modules] / 2}] cells read from $kit"
  exit 1
}

# LVT and SLVT cells have the RVT functions, so the RVT bodies are compiled
# again under their names
set channel [open $output.partial w]
puts $channel "`timescale 1ns/10ps"
dict for {name block} $primitives {
  puts $channel $block
}
puts $channel "`celldefine"
foreach threshold {R L SL} {
  foreach {name block} $modules {
    puts $channel [string map [list ${name}_ASAP7_75t_R ${name}_ASAP7_75t_$threshold] $block]
  }
}
puts $channel "`endcelldefine"
close $channel
file rename -force $output.partial $output

puts "cells.tcl: [expr {[llength $modules] / 2}] cells in three thresholds, [dict size $primitives] UDPs"

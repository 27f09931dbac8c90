#!/usr/bin/env tclsh
# Scan chains of a final netlist, traced back from every scan_out bit

proc fail {message} {
  puts "GATE SCAN FAIL: $message"
  exit 1
}

# Partitions that TOP instantiates are followed through their own netlists,
# which come in the list too
if {[llength $argv] < 3} {
  puts stderr "usage: chains.tcl TOP NETLIST... OUTPUT"
  exit 2
}
set top [lindex $argv 0]
set netlists [lrange $argv 1 end-1]
set output [lindex $argv end]

# Output pins of the kit's cells, by name
set cell_outputs {Y QN Q H L GCLK CON SN}

proc clean_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    set token [string range $token 1 end]
  }
  return $token
}

# Bits of a net expression, most significant first
proc expand {module expression} {
  global width
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $expression 1 end-1] ,] {
      lappend bits {*}[expand $module $part]
    }
    return $bits
  }
  set name [clean_name $expression]
  if {[dict exists $width $module $name]} {
    lassign [dict get $width $module $name] msb lsb
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
      lappend bits "$name\[$i\]"
    }
    return $bits
  }
  return [list $name]
}

# Read every netlist: ports, bus widths, cells, pin nets, drivers and assigns
set modules {}
set width [dict create]
set direction [dict create]
set cells [dict create]
set pins [dict create]
set driver [dict create]
foreach file $netlists {
  if {![file readable $file]} {
    fail "netlist $file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel

  foreach body [regexp -all -inline {module\s.*?endmodule} $text] {
    if {![regexp {^module\s+(\S+)\s*\(} $body -> module]} continue
    lappend modules $module
    dict set width $module {}
    dict set cells $module {}
    set statements [lrange [split $body ";"] 1 end-1]

    # Declarations first, so that bus names can be expanded
    foreach statement $statements {
      if {[regexp {^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*$} $statement -> kind msb lsb name]} {
        set name [clean_name $name]
        if {$msb ne ""} {
          dict set width $module $name [list $msb $lsb]
        }
        if {$kind in {input output}} {
          dict set direction $module $name $kind
        }
      }
    }

    foreach statement $statements {
      if {[regexp {^\s*(input|output|inout|wire)\M} $statement]} continue
      if {[regexp {^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$} $statement -> left right]} {
        foreach bit [expand $module $left] source [expand $module $right] {
          dict lappend driver [list $module $bit] [list assign $source]
        }
        continue
      }
      if {![regexp {^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$} $statement -> cell instance connections]} continue
      set instance [clean_name $instance]
      dict set cells $module $instance $cell
      foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
        dict set pins $module $instance $pin [expand $module $expression]
      }
    }
  }
}

foreach module $modules {
  dict for {instance cell} [dict get $cells $module] {
    if {![dict exists $pins $module $instance]} continue
    dict for {pin bits} [dict get $pins $module $instance] {
      if {[dict exists $direction $cell]} {
        set is_output [expr {[dict exists $direction $cell $pin] && [dict get $direction $cell $pin] eq "output"}]
      } else {
        set is_output [expr {$pin in $cell_outputs}]
      }
      if {!$is_output} continue
      foreach bit $bits {
        dict lappend driver [list $module $bit] [list $instance $pin]
      }
    }
  }
}

if {$top ni $modules} {
  fail "module $top is not in $netlists"
}

# Backward trace of one chain inside one module, from an output port bit.
# Returns the scan_in bit reached, the flop count, the inverting stages and
# the flops passed, with partition flops named by their instance path.
proc trace {module port_bit path} {
  global driver cells pins

  set flops 0
  set inversions 0
  set passed {}
  set net $port_bit
  set steps 0
  while {1} {
    if {[incr steps] > 100000} {
      fail "$path$port_bit: the chain does not end, it loops"
    }
    if {[regexp {^scan_in\[(\d+)\]$} $net -> bit] && ![dict exists $driver [list $module $net]]} {
      return [list $bit $flops $inversions $passed]
    }
    if {![dict exists $driver [list $module $net]]} {
      fail "$path$port_bit: net $net has no driver"
    }
    set drivers [dict get $driver [list $module $net]]
    if {[llength $drivers] > 1} {
      fail "$path$port_bit: net $path$net has [llength $drivers] drivers ([join $drivers {, }])"
    }
    lassign [lindex $drivers 0] instance pin
    if {$instance eq "assign"} {
      set net $pin
      continue
    }
    set cell [dict get $cells $module $instance]

    if {[string match SDFH* $cell] && $pin eq "QN"} {
      incr flops
      incr inversions
      lappend passed $path$instance
      set net [lindex [dict get $pins $module $instance SI] 0]
    } elseif {[string match BUF* $cell] || [string match HB*xp67_* $cell]} {
      # HB*xp67 are the platform's hold delay cells, buffers in function
      set net [lindex [dict get $pins $module $instance A] 0]
    } elseif {[string match DLL* $cell] && $pin eq "Q"} {
      # Lockup latch where a chain changes clock, open while its clock is low
      set net [lindex [dict get $pins $module $instance D] 0]
    } elseif {[string match INV* $cell]} {
      incr inversions
      set net [lindex [dict get $pins $module $instance A] 0]
    } elseif {[dict exists $cells $cell] && $pin eq "scan_out"} {
      set inner_bit [partition_bit $module $instance $pin $net]
      lappend ::crossed $path$instance
      lassign [trace $cell "scan_out\[$inner_bit\]" "$path$instance/"] entry count flips inside
      incr flops $count
      incr inversions $flips
      lappend passed {*}$inside
      set net [lindex [lreverse [dict get $pins $module $instance scan_in]] $entry]
    } else {
      fail "$path$port_bit: net $net is driven by $cell $path$instance/$pin, not by a scan flop, lockup latch, buffer or inverter"
    }
    if {$net eq ""} {
      fail "$path$port_bit: an input of $path$instance is unconnected"
    }
  }
}

# Bit of a partition's bus pin that a net is connected to
proc partition_bit {module instance pin net} {
  global pins
  set bits [lreverse [dict get $pins $module $instance $pin]]
  set index [lsearch -exact $bits $net]
  if {$index < 0} {
    fail "net $net is not on $instance/$pin"
  }
  return $index
}

# Scan flops that a module holds, with those of its partitions
proc scan_flops {module path} {
  global cells
  set flops {}
  dict for {instance cell} [dict get $cells $module] {
    if {[string match SDF* $cell]} {
      lappend flops $path$instance
    } elseif {[dict exists $cells $cell]} {
      lappend flops {*}[scan_flops $cell "$path$instance/"]
    }
  }
  return $flops
}

# Trace every chain of the level
if {![dict exists $width $top scan_out]} {
  fail "$top has no scan_out port"
}
lassign [dict get $width $top scan_out] msb lsb
set on_chain [dict create]
set lines {}
for {set bit $lsb} {$bit <= $msb} {incr bit} {
  set crossed {}
  lassign [trace $top "scan_out\[$bit\]" ""] entry flops inversions passed
  if {$entry != $bit} {
    fail "scan_out\[$bit\] is reached from scan_in\[$entry\], not scan_in\[$bit\]"
  }
  if {$flops == 0} {
    fail "scan_out\[$bit\] holds no scan flop"
  }
  foreach flop $passed {
    if {[dict exists $on_chain $flop]} {
      fail "$flop is on chains [dict get $on_chain $flop] and $bit"
    }
    dict set on_chain $flop $bit
  }
  set through [expr {[llength $crossed] ? ", through [join $crossed {, }]" : ""}]
  puts [format "chain %2d: %5d flops, %5d inverting stages, %s%s" $bit $flops $inversions \
    [expr {$inversions % 2 ? "inverted" : "true"}] $through]
  lappend lines "$bit $flops [expr {$inversions % 2}]"
}

# Every scan flop on exactly one chain
set all [scan_flops $top ""]
set missing {}
foreach flop $all {
  if {![dict exists $on_chain $flop]} {
    lappend missing $flop
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] of [llength $all] scan flops are on no chain, first [lindex $missing 0]"
}
puts "scan flops: [llength $all], all on a chain"

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel

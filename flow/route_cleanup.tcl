# Clean-up of a detailed route that has stopped converging: the wires of
# every signal net named in the router's markers are taken out, and the
# router, keeping every other net's wires, routes them again from their
# guides. The markers are those that the loaded stage's run wrote
# (reports/route_drc.rpt unless ROUTE_CLEANUP_MARKERS names another file).
# Supply nets keep their wires: the grid is not the router's. A report that
# cannot be read, or names no net, stops the stage, since an empty list would
# route nothing and look clean.
#
#   ROUTE_FROM     the stage to load (default route)
#   ROUTE_TO       the stage to write (default route)
#   ROUTE_PASSES   last pass of the router, counted from 0 (default: its end)
source flow/common.tcl

set from [expr {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) ne "" ? $::env(ROUTE_FROM) : "route"}]
set to [expr {[info exists ::env(ROUTE_TO)] && $::env(ROUTE_TO) ne "" ? $::env(ROUTE_TO) : "route"}]
set markers [expr {[info exists ::env(ROUTE_CLEANUP_MARKERS)] && $::env(ROUTE_CLEANUP_MARKERS) ne "" ? $::env(ROUTE_CLEANUP_MARKERS) : "$build/reports/route_drc.rpt"}]

# Reads the marker file before anything is loaded, so that a missing or
# unreadable one fails at once
set file [open $markers]
set names {}
set count 0
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: } $line]} {
    incr count
  } elseif {[regexp {^\s+srcs:(.*)$} $line -> srcs]} {
    # Split on blanks, not as a Tcl list, which would drop the escapes
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {[string match net:* $src]} {
        dict set names [string range $src 4 end] 1
      }
    }
  }
}
close $file
if {$count == 0 || [dict size $names] == 0} {
  error "route_cleanup: $markers holds $count markers and [dict size $names] nets: nothing to clean up"
}
puts "route_cleanup: $count markers in $markers name [dict size $names] nets"

load_clocked_stage $build/$from.odb
set block [ord::get_db_block]
set cleared 0
set special 0
set report [open $build/reports/${to}_cleanup_nets.txt w]
foreach name [dict keys $names] {
  # The report escapes brackets as the Verilog netlist does, and the database
  # keeps the escape on some names and not on others
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "route_cleanup: net $name of $markers is not in $from.odb"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    incr special
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
    puts $report $name
  }
}
close $report
puts "route_cleanup: wires taken out of $cleared nets ($special supply nets kept)"

set passes {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set passes [list -droute_end_iter $::env(ROUTE_PASSES)]
}
detailed_route_clearing_access \
  -output_drc $build/reports/${to}_drc.rpt \
  -save_guide_updates \
  {*}$passes \
  -verbose 1

save_stage $to

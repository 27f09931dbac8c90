# Route probe: a global route of the tree stage with three congestion passes
# and no repair, to judge a placement. The stage's own first route at the
# top takes up to 60 passes of several minutes each where it overflows.
# The probe reads no constraints, so it routes every net alike, where the
# stage routes the most critical nets first. It writes the overflow by
# layer, the router's congestion report and a database for the picture
# under the level's probe folder, and changes no stage's database.
source flow/common.tcl
read_libraries
read_db $build/cts.odb
set_layers
set probe $build/probe
file mkdir $probe

# The stage's layer reserves and routing layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M5 0.15
if {$level eq "reasm_top"} {
  set_global_routing_layer_adjustment M6-M7 0.0
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Every non-default rule off, as the stage clears them
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

tee -variable messages [list route_globally \
  -congestion_iterations 3 \
  -congestion_report_file $probe/congestion.rpt \
  -allow_congestion -verbose]

# The router's final table, one line a layer and the total
set file [open $probe/overflow.txt w]
set rows 0
foreach line [split $messages "\n"] {
  if {[regexp {^(M[0-9]+|Total)\s+([0-9]+)\s+([0-9]+)\s+\S+\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$} $line -> layer resource demand overflow]} {
    puts $file "$layer resource $resource demand $demand overflow $overflow"
    incr rows
  }
}
close $file
if {$rows == 0} {
  error "the router printed no congestion table"
}
write_db $probe/route_probe.odb

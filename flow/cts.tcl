# Clock tree stage: the tree, and setup and hold repair on it
source flow/common.tcl
read_libraries {SS FF}
read_db $build/place.odb
read_constraints
set_layers
set_cell_choice

set block [ord::get_db_block]

# At the top, the partitions and the divider flop stay off the tree builder's
# balancing: the partitions carry their own tree, and the divider must sit on
# an early branch. Each gets a buffer of its own on the root afterwards.
set early_sinks {}
if {$level eq "reasm_top"} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $partitions} {
      lappend early_sinks [$inst findITerm clk]
    } elseif {[string match u_clock_div/* [$inst getName]] && [string match SDF* $master]} {
      lappend early_sinks [$inst findITerm CLK]
    }
  }
  foreach iterm $early_sinks {
    $iterm disconnect
  }
}

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

if {$level eq "reasm_top"} {
  source flow/reasm_top/clock_trunk.tcl
  connect_early_sinks $early_sinks
}

# Port budgets count from the built tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

repair_clock_nets
if {$level eq "reasm_top"} {
  delay_top_tree
  delay_partitions
  delay_axi_tree
}
save_stage cts_tree
legalize

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
# Scan links between gated branches need most of the hold buffers, so the
# platform's delay cells are free for hold repair alone
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
set_cell_choice
legalize
check_placement -verbose

check_constrained
report_clock_skew
report_placed_timing cts
report_design_area
save_stage cts

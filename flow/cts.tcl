# Clock tree stage: the tree, and setup and hold repair on it
source flow/common.tcl
read_libraries {SS FF}
read_db $build/place.odb
read_constraints
set_layers
set_cell_choice

set block [ord::get_db_block]

# Every level's tree is built level by level, without the tree builder
source flow/reasm_top/clock_trunk.tcl
source flow/level_tree.tcl

# At the top, the partitions and the divider flop stay off the tree: the
# partitions carry their own tree, and the divider must sit on an early
# branch. Each gets a buffer of its own on the root afterwards. The
# divider's scan bypass input goes the same way.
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
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match u_clock_div/* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      lappend early_sinks $iterm
    }
  }
  foreach iterm $early_sinks {
    $iterm disconnect
  }

  strengthen_gates
  build_level_tree
  repeat_branches [[[$block findInst clk_root] findITerm Y] getNet] clk_repeater

  # The AXI registers get a tree of their own behind the divider's bypass
  # mux, which is a logic cell, so a buffer takes the mux's load first
  [$block findNet axi_clk] setSigType CLOCK
  set axi_root [delay_net [$block findNet axi_clk] clk_axi_root]
  buffer_levels $axi_root clk_axi
  repeat_branches $axi_root clk_axi_repeater
  connect_early_sinks $early_sinks
  foreach iterm $early_sinks {
    repeat_branches [$iterm getNet] clk_trunk_repeater
  }
} else {
  strengthen_gates
  build_level_tree
  repeat_branches [[[$block findInst clk_root] findITerm Y] getNet] clk_repeater
}

# Port budgets count from the built tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
balance_leaves
if {$level eq "reasm_top"} {
  delay_top_tree
  delay_partitions
  delay_axi_tree
}
widen_long_nets
save_stage cts_tree
legalize

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin [dict get {reasm_buf 0 reasm_ctx 100 reasm_top 0} $level]
# Scan links between gated branches need most of the hold buffers, so the
# platform's delay cells are free for hold repair alone
unset_dont_use {HB*xp67_ASAP7_75t_*}
divided_hold_off
if {$level eq "reasm_top"} {
  isolate_scan_inputs
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
divided_hold_on
set_cell_choice
legalize
check_placement -verbose

check_constrained
report_clock_skew
report_placed_timing cts
report_design_area
save_stage cts

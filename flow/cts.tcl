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
# The divider's scan bypass input goes the same way. Left on the tree, it
# made the builder balance the axi_clk tree behind it and pad every branch
# with about 135 ps of delay buffers, 31 of them in front of the bypass.
set early_sinks {}
if {$level eq "reasm_top"} {
  source flow/reasm_top/clock_trunk.tcl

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

  # Synthesis leaves ICGx1 RVT gates, which took up to 70 ps to drive their
  # subtree roots
  set gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate
    }
  }

  split_gates
  set tree_nets [build_trunk]
} elseif {$level eq "reasm_buf"} {
  source flow/reasm_top/clock_trunk.tcl
  source flow/reasm_buf/clock_trunk.tcl
  set tree_nets [build_band_trunk]
}

# Tree options by level
if {$level eq "reasm_top"} {
  # Every net in the list gets a tree of its own and nothing is balanced
  # across them (balance_branches does that). Stronger buffers, larger leaf
  # clusters and a buffer every 60 um keep each tree shallow.
  set tree_options [list \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 60 \
    -repair_clock_nets \
    -clk_nets [join $tree_nets " "]]
} elseif {$level eq "reasm_buf"} {
  set tree_options [list \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -clk_nets [join $tree_nets " "]]
} else {
  set tree_options {
    -root_buf BUFx12_ASAP7_75t_L
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    -sink_clustering_enable
  }
}
clock_tree_synthesis {*}$tree_options

if {$level eq "reasm_top"} {
  connect_early_sinks $early_sinks
}

# Port budgets count from the built tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

repair_clock_nets
if {$level eq "reasm_top"} {
  balance_branches
  delay_top_tree
  delay_partitions
  delay_axi_tree
} elseif {$level eq "reasm_buf"} {
  balance_branches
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

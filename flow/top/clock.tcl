# ============================================================================
# clock.tcl: top-level clock tree, sourced after the tree
# ============================================================================

# Port registers within 25 ps of the mean arrival of each clock
set_propagated_clock [all_clocks]
foreach clock {clk aclk} {
  trim_register_trunk $clock 10
  balance_port_registers $clock 25
}

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# --------------------------------------------------------------- repair ---
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns

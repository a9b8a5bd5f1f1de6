# ============================================================================
# clock.tcl: top-level clock tree, sourced after the tree
# ============================================================================

# Register trunk of clk trimmed toward the mean arrival. Moving single port
# registers onto buffers of their own widened their spread here (top-route-2:
# -25 to +95 ps before, +102 ps after), so the top does without it.
set_propagated_clock [all_clocks]
trim_register_trunk clk 10

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# --------------------------------------------------------------- repair ---
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns

# ============================================================================
# clock.tcl: top-level clock tree, sourced after the tree
# ============================================================================

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# --------------------------------------------------------------- repair ---
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns

# ============================================================================
# clock.tcl: bank clock tree, sourced before and after the tree
# ============================================================================

# --------------------------------------------------------- before the tree ---
# The tree builder would give the six SRAMs a tree of their own, arriving
# well apart from the flops. Their clock pins are taken off for the build
# and hung on the nearest leaf of the flop tree afterwards.
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins [detach_macro_clocks clk]
  return
}

# ---------------------------------------------------------- after the tree ---
attach_macro_clocks $::macro_clock_pins
estimate_parasitics -placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# --------------------------------------------------------------- repair ---
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns

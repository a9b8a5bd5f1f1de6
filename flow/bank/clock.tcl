# ============================================================================
# clock.tcl: bank clock tree, sourced before and after the tree
# ============================================================================

# --------------------------------------------------------- before the tree ---
# The tree builder would give the six SRAMs a tree of their own, arriving
# well apart from the flops. Their clock pins are taken off for the build
# and driven afterwards by buffers of their own, fed from the flop tree four
# buffer levels above its leaves. The macros are then clocked ahead of the
# flops that write them, which meets their 50 ps hold time with fewer
# buffers, and the read data into the key compare gains the same time. The
# write inputs lose it, and they have the slack (bank-cts-6: two levels up,
# with the macros clocked with their flops, took 6,808 hold buffers).
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins [detach_macro_clocks clk]
  return
}

# ---------------------------------------------------------- after the tree ---
attach_macro_clocks $::macro_clock_pins 4
detailed_placement
estimate_parasitics -placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# --------------------------------------------------------------- repair ---
# Hold needs about 6,000 buffers, more than the default limit of 20% of the
# instances. Most sit on the scan paths between the gated and the ungated
# trees, which share only the clk port, and on the input ports.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_tns
report_wns

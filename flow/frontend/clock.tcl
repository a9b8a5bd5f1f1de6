# ============================================================================
# clock.tcl: frontend clock tree, sourced after the tree
# ============================================================================

# Port registers within 25 ps of the mean arrival (sign-off's port skew).
# The tree builder pads the ungated register trunk against the clock-gate
# tree and clocks the port registers late.
set_propagated_clock [all_clocks]
trim_register_trunk clk 10
balance_port_registers clk 25

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# --------------------------------------------------------------- repair ---
# Hold takes about 5,500 buffers, more than the default limit of 20% of the
# instances. They sit on the input ports, which are budgeted at -min 0, and
# on the scan paths between the gated and the ungated trees.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_tns
report_wns

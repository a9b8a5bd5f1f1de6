# ============================================================================
# blackboxes.tcl: partition instances without parameter lists
# ============================================================================

# The reader records the frontend's default parameters on its instance. The
# partition is hardened with exactly those defaults, and the timer cannot
# read a parameter list on a hard macro, so the list is dropped.
setparam -unset COUNT_BITS -unset PENDING_DEPTH t:batzen_frontend

# ============================================================================
# check_utilization.tcl: placed utilization against the level's target
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]

check_run check-utilization {
  set block [check_open [check_env CHECK_DB]]
  check_judge_utilization $block
}

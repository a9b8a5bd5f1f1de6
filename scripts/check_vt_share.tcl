# ============================================================================
# check_vt_share.tcl: SLVT share of the standard cells
# ============================================================================

source [file join [file dirname [info script]] check_lib.tcl]

check_run check-vt-share {
  set block [check_open [check_env CHECK_DB]]
  set level [check_level $block]

  # Fill, decap and taps are left out of both counts
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[check_cell_class $master] ne "cell"} {
      continue
    }
    incr cells
    if {[string match "*_SL" [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells in [$block getName]"
  }

  set limit 35.0
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  check_line $verdict slvt_share_pct [format "%.1f (%s, %d of %d cells, limit %.0f)" $share $level $slvt $cells $limit]
}

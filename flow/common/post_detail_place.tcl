# ============================================================================
# post_detail_place.tcl: setup repair on the legal placement
# ============================================================================

# The stock place stage repairs only slew and capacitance. Setup is repaired
# here on ideal clocks, so that the tree starts from a placement that meets
# the period, and hold is left to the repair after the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

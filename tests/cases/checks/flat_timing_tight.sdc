# ============================================================================
# flat_timing_tight.sdc: top constraints that no layout can meet
# ============================================================================

source constraints/top/func.sdc

# Setup uncertainty of 900 ps leaves every clk path short of time
set_clock_uncertainty -setup 900 [get_clocks clk]

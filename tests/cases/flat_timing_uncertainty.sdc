# ============================================================================
# flat_timing_uncertainty.sdc : core uncertainty beyond the period
# ============================================================================

# Every path between core registers must then fail setup and hold
set_clock_uncertainty -setup 1000 [get_clocks clk_core]
set_clock_uncertainty -hold  1000 [get_clocks clk_core]

# ============================================================================
# view_flat_hold_pin_uncertainty.sdc : view session only, 10 ps at one pin
# ============================================================================

# Hold uncertainty of 18 ps in place of 8 ps at the scan clock pin of
# u_lane1. Read in the view session alone, it makes every scan hold check
# at that partition's inputs 10 ps harsher than flat.
set_clock_uncertainty -hold 18 [get_pins u_lane1/clk_scan]

# ============================================================================
# scan_clock_swap.sed : one core-domain scan flop moved to the lane clock
# ============================================================================

# u_aligner.align_data[100]_reg still shifts on clk_scan in test mode, but
# in functional mode it now runs on clk_lane inside a clk_core chain.
/^ *SDFH[^ ]* \\u_aligner\.align_data\[100\]_reg /s/\.CLK(core_clock)/.CLK(lane_clock)/

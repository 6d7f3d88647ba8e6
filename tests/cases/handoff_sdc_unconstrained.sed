# ============================================================================
# handoff_sdc_unconstrained.sed : east outputs without their output delays
# ============================================================================

# case func fast
# expect ^FAIL handoff_sdc_check rdi_lane func fast: [0-9]+ endpoints are unconstrained here but not in sign-off's session

/^set_output_delay -clock clk_core .*\$east_outputs$/d

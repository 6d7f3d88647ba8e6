# ============================================================================
# handoff_sdc_reference.sed : core clock reference 14 ps early
# ============================================================================

# case func slow
# expect ^FAIL handoff_sdc_check rdi_lane func slow: .*port-path endpoints differ from sign-off by more than 1.0 ps

s/^\(set reference_late(clk_core) *\)[0-9.]*$/\1170.000/

# ============================================================================
# handoff_sdc_no_spef.sed : check of a partition SDC without its SPEF
# ============================================================================

# case shift slow
# with HANDOFF_SPEF=build/handoff_dev/cases/rdi_lane_absent.spef
# expect ^FAIL handoff_sdc_check rdi_lane shift slow: cannot read the SPEF build/handoff_dev/cases/rdi_lane_absent.spef$

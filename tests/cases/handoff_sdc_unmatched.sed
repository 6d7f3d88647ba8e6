# ============================================================================
# handoff_sdc_unmatched.sed : load on a port name that matches nothing
# ============================================================================

# case func slow
# expect ^FAIL handoff_sdc_check rdi_lane func slow: read_sdc .*scan_output

/^set_load 4  \[get_ports scan_out\*\]$/a\
set_load 4  [get_ports scan_output*]

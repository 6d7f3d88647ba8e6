# ============================================================================
# flat_timing_cut_output.sdc : rs_frame cut off from its register
# ============================================================================

# The output delay stays, but no clocked path reaches the port, so rs_frame
# must be reported as an unconstrained endpoint. The kit cannot remove an
# output delay set with a reference pin, so the path is cut instead.
set_disable_timing [get_pins -of_objects [get_nets rs_frame] -filter "direction==output"]

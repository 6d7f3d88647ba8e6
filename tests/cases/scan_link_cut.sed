# ============================================================================
# scan_link_cut.sed : one partition scan input tied low
# ============================================================================

# The scan input of u_aligner.align_data[100]_reg is cut from its chain and
# tied to 1'b0, so the chain holding it can no longer flush.
/^ *SDFH[^ ]* \\u_aligner\.align_data\[100\]_reg /,/\.SI(/ s/\.SI([^)]*)/.SI(1'b0)/

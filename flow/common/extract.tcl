# ============================================================================
# extract.tcl : parasitics of a routed database, database untouched
# ============================================================================

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes the SPEF alone.
source $::env(ORFS_VARS)
read_db $::env(STAGE_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUTPUT)

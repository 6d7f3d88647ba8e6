# ============================================================================
# views.tcl : rdi_lane abstract and one timing view
# ============================================================================

# One corner per session, because with several corners loaded the fast view
# takes the slow clock-to-output and hides hold misses at the top.
source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [regexp -all -inline {\S+} $::env($libraries)] {
  read_liberty $lib
}

read_db $::env(STAGE_INPUT)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# From the routed partition the views carry the real tree and wiring, so the
# arcs include the clock insertion that the top must allow for.
if { [info exists ::env(VIEW_SPEF)] } {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# ---- views -----------------------------------------------------------------
set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -library_name rdi_lane_$corner -cell_name rdi_lane $views/rdi_lane_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/rdi_lane.lef
}

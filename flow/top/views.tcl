# ============================================================================
# views.tcl : rdi_top abstract and one timing view
# ============================================================================

# One corner per session, because with several corners loaded the fast view
# takes the slow clock-to-output and hides hold misses.
source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

# ---- libraries ---------------------------------------------------------------
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [regexp -all -inline {\S+} $::env($libraries)] {
  read_liberty $lib
}

# The banks ship a typical view only, which stands in at every corner. The
# partition's view is the one of the same corner.
read_liberty $::env(VIEW_BANK_LIB)
read_liberty $::env(VIEW_LANE_DIR)/rdi_lane_$corner.lib

# ---- design ------------------------------------------------------------------
read_db $::env(STAGE_INPUT)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# ---- views -------------------------------------------------------------------
set views $::env(VIEW_DIR)
file mkdir $views
source [file join [file dirname [info script]] .. common view_arcs.tcl]
set transitions [expr {[info exists ::env(VIEW_TRANSITIONS)] ? $::env(VIEW_TRANSITIONS) : "constraints/rdi_view_transitions.tsv"}]
view_set_transitions [view_read_transitions $transitions rdi_top $corner]
# The resets are bounded by a delay of their own, whose margins the model
# takes from those paths, so they are traced port by port
set view_exact_ports {rst_core_n rst_mgmt_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n}
view_write_model rdi_top_$corner rdi_top $views/rdi_top_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/rdi_top.lef
}

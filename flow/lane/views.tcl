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
# A failing case adds constraints of its own (make lane-view-arcs-fails)
if { [info exists ::env(VIEW_EXTRA_SDC)] } {
  read_sdc $::env(VIEW_EXTRA_SDC)
}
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
source [file join [file dirname [info script]] .. common view_arcs.tcl]
set transitions [expr {[info exists ::env(VIEW_TRANSITIONS)] ? $::env(VIEW_TRANSITIONS) : "constraints/rdi_view_transitions.tsv"}]
view_set_transitions [view_read_transitions $transitions rdi_lane $corner]
# The partition's input transition budget at its data pins, which the top
# meets: above the routed top's worst west-input transition (lane_mdiff, 38,
# 26 and 20 ps), below the scan and configuration pins' (up to 300 ps), whose
# spread over the four partitions no single view can follow.
set view_input_budget [dict get {slow 40.0 typical 32.0 fast 28.0} $corner]
# The resets are bounded by a delay of their own, whose margins the model
# takes from those paths, so they are traced port by port
set view_exact_ports {rst_lane_n rst_core_n}
view_write_model rdi_lane_$corner rdi_lane $views/rdi_lane_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/rdi_lane.lef
}

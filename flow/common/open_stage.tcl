# ============================================================================
# open_stage.tcl : libraries, design and constraints for a stage
# ============================================================================

source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# ---- libraries -------------------------------------------------------------
proc env_list { name } {
  if { [info exists ::env($name)] } {
    return [regexp -all -inline {\S+} $::env($name)]
  }
  return {}
}

# Both corners stay loaded, so repair sees setup at SS and hold at FF together.
# The FF library of simple RVT gates is a later release whose XOR arcs are
# split by input state. The timer keeps the SS arc set, so the notes about
# it are silenced.
define_corners slow fast
suppress_message STA 1111

foreach lib [concat [env_list WC_NLDM_LIB_FILES] [env_list ADDITIONAL_SLOW_LIBS]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [env_list BC_NLDM_LIB_FILES] [env_list ADDITIONAL_FAST_LIBS]] {
  read_liberty -corner fast $lib
}

# ---- design ----------------------------------------------------------------
if { [file extension $::env(STAGE_INPUT)] eq ".v" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_list ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STAGE_INPUT)
}

# ---- constraints and parasitics --------------------------------------------
# After the tree, port budgets follow the built tree's mean arrival.
if { [info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) } {
  set ::clock_tree_built 1
}

# A constraint that names nothing stops the stage.
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_messages]
if { [llength $unmatched] > 0 } {
  utl::error FLW 110 "Constraints that match nothing:\n[join $unmatched \n]"
}

source $::env(PLATFORM_DIR)/setRC.tcl

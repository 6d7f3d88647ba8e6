# ============================================================================
# global_place.tcl : rdi_lane timing-driven global placement and scan chains
# ============================================================================

source flow/common/open_stage.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE_CELLS)

# ---- netlist clean-up ------------------------------------------------------
# Synthesis buffers go before placement, and every port gets a buffer of its
# own, which also isolates the partition's pins from its internal loads.
remove_buffers

foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout $lib/$cell/$port
}

buffer_ports

# ---- global placement ------------------------------------------------------
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# ---- scan chains -----------------------------------------------------------
source flow/common/scan_stitch.tcl

# ---- spare cells -----------------------------------------------------------
source flow/common/spare_cells.tcl

write_db $::env(STAGE_OUTPUT)

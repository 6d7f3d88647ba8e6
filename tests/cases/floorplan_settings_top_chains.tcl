# ============================================================================
# floorplan_settings_top_chains.tcl : top settings with three own chains
# ============================================================================

set env(MAX_ROUTING_LAYER) M7
set env(SCAN_CHAIN_CLOCKS) "clk_core clk_core clk_mgmt"

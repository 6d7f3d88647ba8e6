# ============================================================================
# flat_timing_clock_off.sdc : clk_mgmt held low by case analysis
# ============================================================================

set_case_analysis 0 [get_ports clk_mgmt]

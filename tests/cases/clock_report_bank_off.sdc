# ============================================================================
# clock_report_bank_off.sdc : one bank cut off from the core tree
# ============================================================================

# Lane 1's bank C clock held low, as if its pin were left off the tree
set_case_analysis 0 [get_pins u_lines1.u_bank2.u_ram/clk]

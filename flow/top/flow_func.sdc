# ============================================================================
# flow_func.sdc : rdi_top functional constraints as the flow reads them
# ============================================================================

source constraints/rdi_top_func.sdc

# The flow times shift paths in this mode too, so that hold repair covers
# every scan input. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en then needs a budget of its own. It reaches flops of both clocks.
foreach clock {clk_core clk_mgmt} {
  set_input_delay {*}[at_mean_arrival $clock] -add_delay -max 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival $clock] -add_delay -min 0 [get_ports scan_en]
}

# Each SE pin is timed against its own clock. Across clocks the functional
# crossing bounds (700 ps) would apply to a static enable, so those pairs are
# cut. The partition times its lane-clock SE pins itself.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks {clk_mgmt clk_lane*}]
set_false_path -from [get_clocks clk_mgmt] -through [get_ports scan_en] -to [get_clocks {clk_core clk_lane*}]

# ---- clock slew before the tree ----------------------------------------------
# OpenSTA carries the real slew of an unbuffered clock net into ideal clocks.
# At the top that was 6 to 10 ns at every register, and placement repair then
# chased setup misses of 12 ns that no layout has. A leaf slew stands in until
# the tree is built, when propagated clocks replace it.
set_clock_transition 30 [all_clocks]

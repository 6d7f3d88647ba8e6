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

# scan_en is 0 in the functional mode and moves only between 10 ns scan
# clock edges in shift, so its setup against the core clock is never a real
# path. Only its hold is kept, for repair.
set_false_path -setup -from [get_ports scan_en]

# ---- clock slew before the tree ----------------------------------------------
# OpenSTA carries the real slew of an unbuffered clock net into ideal clocks.
# At the top that was 6 to 10 ns at every register, and placement repair then
# chased setup misses of 12 ns that no layout has. A leaf slew stands in until
# the tree is built, when propagated clocks replace it.
set_clock_transition 30 [all_clocks]

# ---- lane inputs at the partition pins ---------------------------------------
# The lane data reaches each partition pin with its clock, while the capture
# registers sit behind the partition's own lane tree. Closing that gap takes
# several delay cells on each of 3,200 inputs, which the top's hold repair
# cannot place in the west strip, so the flow leaves these pins to a fix
# inside the partition. Sign-off times them in full.
set_false_path -hold -to [get_pins {u_lane*/lane_valid u_lane*/lane_hard* u_lane*/lane_mdiff*}]

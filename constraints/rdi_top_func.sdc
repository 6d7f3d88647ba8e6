# ============================================================================
# rdi_top_func.sdc : top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core  -period 941   [get_ports clk_core]
create_clock -name clk_lane0 -period 941   [get_ports clk_lane0]
create_clock -name clk_lane1 -period 941   [get_ports clk_lane1]
create_clock -name clk_lane2 -period 941   [get_ports clk_lane2]
create_clock -name clk_lane3 -period 941   [get_ports clk_lane3]
create_clock -name clk_mgmt  -period 10000 [get_ports clk_mgmt]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional clocks through the muxes, reset synchronisers live
set_case_analysis 0 [get_ports test_mode]
# Scan shift off, the flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# Every mux deselects clk_scan, but the partition views can't see test_mode
set_case_analysis 0 [get_ports clk_scan]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set east_outputs [get_ports {rs0_* rs1_* rs2_* rs3_* rs_valid* rs_frame}]

set_load 10 $east_outputs
set_load 4  [get_ports {reg_ack reg_rdata*}]
set_load 4  [get_ports scan_out*]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The banks have a typical view only, so they carry twice the usual derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
# Late side of the typical-only bank derate
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ============================================================================
# West interface, clk_lane0 to clk_lane3
# ============================================================================

# The top has no register on a lane clock, so at this level the budget
# counts from the clock at its port, which is what at_mean_arrival gives
# here, and the partition holds its own tree's insertion behind its pin
# (review row R29). The reference is written out, so that flat timing, which
# sees the partition's registers, reads the budget from the same point.
foreach lane {0 1 2 3} {
    set west_inputs [get_ports "lane${lane}_valid lane${lane}_hard* lane${lane}_mdiff*"]
    set_input_delay -clock clk_lane$lane -max 376 $west_inputs
    set_input_delay -clock clk_lane$lane -min 0   $west_inputs
}

# ============================================================================
# East interface, clk_core
# ============================================================================

set core_clock [at_mean_arrival clk_core]

set_output_delay {*}$core_clock -max 470 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# ============================================================================
# Register port, clk_mgmt
# ============================================================================

set mgmt_clock [at_mean_arrival clk_mgmt]
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$mgmt_clock -max 4000 $register_inputs
set_input_delay  {*}$mgmt_clock -min 0    $register_inputs
set_output_delay {*}$mgmt_clock -max 4000 $register_outputs
set_output_delay {*}$mgmt_clock -min 0    $register_outputs

# ============================================================================
# Scan ports, idle in this mode
# ============================================================================

# Each chain holds the flops of one clock. In partition l, chains 4l and 4l+1
# run on its lane clock and 4l+2 and 4l+3 on clk_core. At the top, chains 16
# to 18 run on clk_core and chain 19 on clk_mgmt.
foreach {clock bits} {
    clk_lane0 {0 1}
    clk_lane1 {4 5}
    clk_lane2 {8 9}
    clk_lane3 {12 13}
    clk_core  {2 3 6 7 10 11 14 15 16 17 18}
    clk_mgmt  {19}
} {
    set chain_clock [at_mean_arrival $clock]
    set chain_inputs {}
    set chain_outputs {}
    foreach bit $bits {
        lappend chain_inputs  {*}[get_ports "scan_in\[$bit\]"]
        lappend chain_outputs {*}[get_ports "scan_out\[$bit\]"]
    }
    set_input_delay  {*}$chain_clock -max 100 $chain_inputs
    set_input_delay  {*}$chain_clock -min 0   $chain_inputs
    set_output_delay {*}$chain_clock -max 100 $chain_outputs
    set_output_delay {*}$chain_clock -min 0   $chain_outputs
}

# ============================================================================
# Resets
# ============================================================================

set reset_ports [get_ports {rst_core_n rst_mgmt_n rst_lane*_n}]

# Asynchronous resets reach only the clear pins of their synchronisers, here
# and in the partitions, so each port is bounded with no hold check
set_max_delay 700 -ignore_clock_latency -from $reset_ports
# Release is resynchronised, so removal at the first stage is not a hold path
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings
# ============================================================================

# Configuration and command handshakes, management to core. The holding
# registers are stable while the core side copies them.
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
# No common clock edge between the management and core domains
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]

# Handshake acknowledges and read data, core to management. The read data is
# held until the management side has taken it.
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
# No common clock edge between the core and management domains
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]

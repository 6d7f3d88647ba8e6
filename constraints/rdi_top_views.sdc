# ============================================================================
# rdi_top_views.sdc : top level, for writing its timing views
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The clocks of both modes and a free test_mode and scan_en, so that each view
# holds the arcs of both modes. No port has a driving cell, because the model
# would count its delay into every arc. The ports' transitions stand in for it.
create_clock -name clk_core  -period 941   [get_ports clk_core]
create_clock -name clk_lane0 -period 941   [get_ports clk_lane0]
create_clock -name clk_lane1 -period 941   [get_ports clk_lane1]
create_clock -name clk_lane2 -period 941   [get_ports clk_lane2]
create_clock -name clk_lane3 -period 941   [get_ports clk_lane3]
create_clock -name clk_mgmt  -period 10000 [get_ports clk_mgmt]
create_clock -name clk_scan  -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Input transitions
# ============================================================================

# Each view is written at the transitions that its user presents, because
# its arcs are scalar in the input transition. The top's are those that the
# port driver of the limits (BUFx2_ASAP7_75t_R, the driving cell of the
# sign-off constraints) gives at each port's loads, rise and fall, per
# corner. They are set by flow/common/view_arcs.tcl from
# constraints/rdi_view_transitions.tsv, which scripts/view_slews.tcl writes
# flat from the routed top (make view-slews), such that the port's own loads
# see them. A port without an entry stops the view.

# ============================================================================
# Loads and derates
# ============================================================================

set_load 10 [get_ports {rs0_* rs1_* rs2_* rs3_* rs_valid* rs_frame}]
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

# Configuration and command handshakes, management to core
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
# No common clock edge between the management and core domains
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]

# Handshake acknowledges and read data, core to management
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
# No common clock edge between the core and management domains
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]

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

# Each view is written at the transitions that its user presents, because its
# arcs are scalar. The top's are those of the port driver that the limits
# name (BUFx2_ASAP7_75t_R), as the median of each input bus in ps at the
# slow, typical and fast corners, measured by scripts/view_slews.tcl on the
# routed release 1.0 top (top-9) with sign-off's extraction. A bus without
# an entry stops the view.
set transition_table {
  clk_core              38.3   25.3   18.8
  clk_lane              62.7   39.7   27.6
  clk_mgmt              31.8   20.3   14.6
  clk_scan              47.9   31.5   23.2
  lane_hard             20.0   13.0    9.3
  lane_mdiff            20.7   13.4    9.5
  lane_valid            20.2   13.2    9.4
  reg_addr              14.8    9.7    7.0
  reg_req               28.1   17.9   12.7
  reg_wdata             11.6    7.7    5.6
  reg_write             27.8   17.8   12.6
  rst_core_n            11.8    7.8    5.7
  rst_lane_n            20.2   13.1    9.4
  rst_mgmt_n            43.9   28.1   19.9
  scan_en               10.9    7.2    5.3
  scan_in               12.4    8.1    6.0
  test_mode             60.8   39.6   28.3
}
set corner_column [lsearch -exact {slow typical fast} $::env(VIEW_CORNER)]
set input_transitions [dict create]
foreach {bus slow typical fast} $transition_table {
  dict set input_transitions $bus [lindex [list $slow $typical $fast] $corner_column]
}
foreach port [all_inputs] {
  regsub {\[\d+\]$} [get_full_name $port] {} bus
  regsub {^(lane|rst_lane|clk_lane)\d} $bus {\1} bus
  if { ![dict exists $input_transitions $bus] } {
    error "No input transition for [get_full_name $port]."
  }
  set_input_transition [dict get $input_transitions $bus] $port
}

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

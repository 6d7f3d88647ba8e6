# ============================================================================
# rdi_lane_views.sdc : lane partition, for writing its timing views
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# All three clocks and a free test_mode and scan_en, so that each view holds
# the arcs of both modes. No port has a driving cell, because the model would
# count its delay into every arc.
create_clock -name clk_core -period 941   [get_ports clk_core]
create_clock -name clk_lane -period 941   [get_ports clk_lane]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Input transitions
# ============================================================================

# Each view is written at the transitions that its user presents, because its
# arcs are scalar. The partition's are those that the routed top delivers at
# the partition pins, as the median of each input bus over the four
# partitions in ps at the slow, typical and fast corners, measured by
# scripts/view_slews.tcl on the routed release 1.0 top (top-9) with
# sign-off's extraction. A bus without an entry stops the view.
set transition_table {
  clk_core              68.3   64.5   62.8
  clk_lane              62.8   39.8   27.8
  clk_scan              91.0   86.0   83.5
  config_aligned       102.1   64.3   45.8
  config_lock_bad      143.7  117.6   78.8
  config_lock_good      98.5   73.4   54.5
  config_marker_period 102.5   69.6   52.7
  config_remainder     109.8   82.8   69.9
  config_valid         146.8   96.1   68.8
  frame_phase           20.3   12.9    9.2
  lane_hard             17.5   11.8    9.0
  lane_mdiff            17.9   12.1    9.3
  lane_valid            16.6   11.2    8.5
  rst_core_n           179.6  146.7  131.0
  rst_lane_n            64.6   42.5   30.8
  scan_en               49.3   37.6   37.4
  scan_in              129.5   99.0   84.4
  test_mode             30.8   22.6   18.8
}
set corner_column [lsearch -exact {slow typical fast} $::env(VIEW_CORNER)]
set input_transitions [dict create]
foreach {bus slow typical fast} $transition_table {
  dict set input_transitions $bus [lindex [list $slow $typical $fast] $corner_column]
}
foreach port [all_inputs] {
  regsub {\[\d+\]$} [get_full_name $port] {} bus
  if { ![dict exists $input_transitions $bus] } {
    error "No input transition for [get_full_name $port]."
  }
  set_input_transition [dict get $input_transitions $bus] $port
}

# ============================================================================
# Loads and derates
# ============================================================================

set_load 10 [get_ports {pack_* status_*}]
set_load 4  [get_ports scan_out*]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Resets
# ============================================================================

# Asynchronous resets reach only the clear pins of their synchronisers, where
# release is retimed, so each port is bounded with no hold check
set_max_delay 700 -ignore_clock_latency -from [get_ports {rst_lane_n rst_core_n}]
# Release is resynchronised, so removal at the first stage is not a hold path
set_false_path -hold -from [get_ports {rst_lane_n rst_core_n}]

# ============================================================================
# Crossings
# ============================================================================

# Write pointer Gray code to the first synchroniser stage. Its delay enters the
# elastic-buffer fill window, so it is held far below the general bound.
set_max_delay 250 -ignore_clock_latency -from [get_clocks clk_lane] -to [get_pins u_eb.u_wptr_sync.meta*/D]

# Entries and the configuration acknowledge, lane to core
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_lane] -to [get_clocks clk_core]
# No common clock edge between the lane and core domains
set_false_path -hold -from [get_clocks clk_lane] -to [get_clocks clk_core]

# Configuration holding register and request, core to lane
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lane]
# No common clock edge between the core and lane domains
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lane]

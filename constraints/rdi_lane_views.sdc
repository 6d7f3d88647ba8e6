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

# Each view is written at the transitions that its user presents, because
# its arcs are scalar in the input transition. The partition's are those that
# the routed top delivers at each partition pin's loads, rise and fall, as the
# mean over the four partitions, per corner. They are set by
# flow/common/view_arcs.tcl from constraints/rdi_view_transitions.tsv, which
# scripts/view_slews.tcl writes flat from the routed top (make view-slews),
# such that the pin's own loads see them. A pin without an entry stops the
# view.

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

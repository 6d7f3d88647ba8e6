# ============================================================================
# rdi_lane_func.sdc : lane partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_lane -period 941 [get_ports clk_lane]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional clocks through the muxes, reset synchronisers live
set_case_analysis 0 [get_ports test_mode]
# Scan shift off, the flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {pack_* status_*}]
set_load 4  [get_ports scan_out*]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# West interface, clk_lane
# ============================================================================

set lane_clock  [at_mean_arrival clk_lane]
set west_inputs [get_ports {lane_valid lane_hard* lane_mdiff*}]

# The top has no register on a lane clock, so the data reaches these pins
# with clk_lane itself. The budget counts from the clock at the pin, and the
# lane tree behind it is made up by hold repair inside the partition.
set_input_delay -clock clk_lane -max 430 $west_inputs
set_input_delay -clock clk_lane -min 0   $west_inputs

# ============================================================================
# East interface, clk_core
# ============================================================================

set core_clock    [at_mean_arrival clk_core]
set phase_inputs  [get_ports frame_phase*]
set config_inputs [get_ports config_*]
set east_outputs  [get_ports {pack_* status_*}]

# Each partition has its own frame_phase register beside these pins, while
# the config_* registers serve all four partitions from the top logic
set_input_delay  {*}$core_clock -max 160 $phase_inputs
set_input_delay  {*}$core_clock -min 0   $phase_inputs
set_input_delay  {*}$core_clock -max 380 $config_inputs
set_input_delay  {*}$core_clock -min 0   $config_inputs
set_output_delay {*}$core_clock -max 450 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# ============================================================================
# Scan ports, idle in this mode
# ============================================================================

# Chains 0 and 1 hold lane flops, chains 2 and 3 core flops
set lane_scan_inputs  [get_ports {scan_in[0] scan_in[1]}]
set lane_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set core_scan_inputs  [get_ports {scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3]}]

set_input_delay  {*}$lane_clock -max 350 $lane_scan_inputs
set_input_delay  {*}$lane_clock -min 0   $lane_scan_inputs
set_output_delay {*}$lane_clock -max 450 $lane_scan_outputs
set_output_delay {*}$lane_clock -min 0   $lane_scan_outputs
set_input_delay  {*}$core_clock -max 350 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 450 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs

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

# Entries and the configuration acknowledge, lane to core. An entry is read
# only once the synchronised pointer shows it settled.
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_lane] -to [get_clocks clk_core]
# No common clock edge between the lane and core domains
set_false_path -hold -from [get_clocks clk_lane] -to [get_clocks clk_core]

# Configuration holding register and request, core to lane. The holding
# register is stable while the lane side copies it.
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lane]
# No common clock edge between the core and lane domains
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lane]

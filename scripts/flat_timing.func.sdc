# ============================================================================
# flat_timing.func.sdc : partition crossings for the flat functional run
# ============================================================================

# The top's constraints see the partitions as views, so the crossings inside
# them are bounded here under each lane's own clock, with the figures of
# constraints/rdi_lane_func.sdc. The top has no register on a lane clock, so
# every path between a lane clock and clk_core lies inside its partition.

foreach lane {0 1 2 3} {
    # Write pointer Gray code to the first synchroniser stage, held below the
    # general bound because its delay enters the fill window
    set_max_delay 250 -ignore_clock_latency -from [get_clocks clk_lane$lane] \
        -to [get_pins u_lane$lane/u_eb.u_wptr_sync.meta*/D]

    # Entries and the configuration acknowledge, lane to core, read only once settled
    set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_lane$lane] -to [get_clocks clk_core]
    # No common clock edge between the lane and core domains
    set_false_path -hold -from [get_clocks clk_lane$lane] -to [get_clocks clk_core]

    # Configuration holding register and request, core to lane, stable while copied
    set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lane$lane]
    # No common clock edge between the core and lane domains
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lane$lane]
}

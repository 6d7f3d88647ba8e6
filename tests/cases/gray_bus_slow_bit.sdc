# ============================================================================
# gray_bus_slow_bit.sdc : one slow write-pointer bit in lane 2
# ============================================================================

# Clock to output of bit 1's source register set to 300 ps, as a weak or
# distant register would give
set source [get_cells {u_lane2/u_eb.wptr_gray\[1\]*}]
set_assigned_delay -cell -from [get_pins -of_objects $source -filter "name == CLK"] \
    -to [get_pins -of_objects $source -filter "direction == output"] 300

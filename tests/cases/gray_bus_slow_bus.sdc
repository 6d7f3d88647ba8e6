# ============================================================================
# gray_bus_slow_bus.sdc : every write-pointer bit in lane 1 late
# ============================================================================

# The last wire into each first-stage D set to 300 ps, as a detour around a
# blockage would give. Every bit is slowed alike, so the skew is unchanged.
foreach data [get_pins {u_lane1/u_eb.u_wptr_sync.meta*/D}] {
    set driver [get_pins -of_objects [get_nets -of_objects $data] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $data 300
}

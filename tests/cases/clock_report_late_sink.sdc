# ============================================================================
# clock_report_late_sink.sdc : one core sink far behind the tree
# ============================================================================

# The clock wire to one aligner flop of lane 1 is given 90 ps, which leaves
# its arrival under the 595 ps insertion cap but about 160 ps behind the
# earliest core sink. The leaf driver is found from the net, so the case
# holds when the tree is rebuilt under other names.
set late_sink [get_pins {u_lane1/u_aligner.shift_data[100]_reg/CLK}]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_sink] -filter "direction == output"]
set_assigned_delay -net -from $late_driver -to $late_sink 90

# Test input of make lane-view-arcs-fails: a two-cycle setup path from one
# partition input, which the view writer's clock-wide slack reads a period
# off the model's own margin.
set_multicycle_path 2 -setup -from [get_ports {lane_hard[0]}]

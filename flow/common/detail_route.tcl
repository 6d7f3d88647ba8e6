# ============================================================================
# detail_route.tcl : detailed routing and antenna repair
# ============================================================================

source flow/common/open_stage.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(LEVEL_REPORTS)
set route_args [list -output_drc $reports/5_2_route_drc.rpt -or_seed 42 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# ---- detailed route --------------------------------------------------------
detailed_route {*}$route_args

# ---- antennas --------------------------------------------------------------
# Each repair round reroutes only the nets that the diodes touch.
set round 0
while { [check_antennas] && $round < 3 } {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/5_2_antennas.rpt

if { ![design_is_routed] } {
  utl::error FLW 120 "Design has unrouted nets."
}

write_db $::env(STAGE_OUTPUT)

# ============================================================================
# global_route.tcl : global routing and repair
# ============================================================================

source flow/common/open_stage.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_dont_use $::env(PLACE_DONT_USE_CELLS)

set reports $::env(LEVEL_REPORTS)

# ---- global route ----------------------------------------------------------
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

report_worst_slack -max -digits 1 > $reports/5_1_grt_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_before_repair.rpt

# ---- repair on routed estimates --------------------------------------------
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Guides give the congestion picture of the stage.
write_guides $::env(LEVEL_BUILD)/5_1_grt.guide

# ---- antennas --------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing

# ---- reports ---------------------------------------------------------------
report_worst_slack -max -digits 1 > $reports/5_1_grt_slack.rpt
report_tns -digits 1 >> $reports/5_1_grt_slack.rpt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_slack.rpt
report_tns -min -digits 1 >> $reports/5_1_grt_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $reports/5_1_grt_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
  > $reports/5_1_grt_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

write_db $::env(STAGE_OUTPUT)

# ============================================================================
# cts.tcl : rdi_lane clock trees and hold repair
# ============================================================================

source flow/common/open_stage.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE_CELLS)

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's 51 ohm/um average, which would size the tree for M2.
set_wire_rc -clock -layer M5

# ---- clock trees -----------------------------------------------------------
# Clock buffers are SLVT to keep both trees inside their insertion budgets.
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

set_placement_padding -global -left 0 -right 0
detailed_placement

# ---- constraints with the tree ---------------------------------------------
# Port budgets are measured against the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set reports $::env(LEVEL_REPORTS)
report_clock_latency -include_internal_latency > $reports/4_cts_latency.rpt
report_clock_skew -digits 1 >> $reports/4_cts_latency.rpt
report_worst_slack -max -digits 1 > $reports/4_cts_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_before_repair.rpt

# ---- timing repair ---------------------------------------------------------
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
# The west inputs need the lane tree's insertion as data delay, on some 800
# pins. Buffers alone ran out at the repair's limit, so the HB delay cells,
# barred elsewhere with the other xp cells, are freed for this repair only.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# ---- reports ---------------------------------------------------------------
report_worst_slack -max -digits 1 > $reports/4_cts_slack.rpt
report_tns -digits 1 >> $reports/4_cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_slack.rpt
report_tns -min -digits 1 >> $reports/4_cts_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
  > $reports/4_cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt

write_db $::env(STAGE_OUTPUT)

# ============================================================================
# finish.tcl : fill, extraction, final reports and outputs
# ============================================================================

source flow/common/open_stage.tcl

set reports $::env(LEVEL_REPORTS)
set results $::env(LEVEL_RESULTS)

# ---- fill ------------------------------------------------------------------
filler_placement [env_list FILL_CELLS]
check_placement -verbose
global_connect

# ---- outputs ---------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $results/6_final.def
write_verilog $results/6_final.v

# ---- extraction ------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef

# ---- reports ---------------------------------------------------------------
# The top's partition pin drivers (flow/top/pin_drivers.tcl), by master: the
# views are written at the transitions of TOP_PIN_DRIVER_CELL, and sizing
# may have changed some.
set pin_drivers [dict create]
set pin_driver_lines {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match pin_driver_* [$inst getName]] } {
    dict incr pin_drivers [[$inst getMaster] getName]
    lappend pin_driver_lines "[$inst getName] [[$inst getMaster] getName]"
  }
}
if { [dict size $pin_drivers] > 0 } {
  set stream [open $reports/6_final_pin_drivers.rpt w]
  puts $stream [join [lsort $pin_driver_lines] \n]
  close $stream
  utl::info FLW 224 "Partition pin drivers by master: $pin_drivers."
}

report_worst_slack -max -digits 1 > $reports/6_final_slack.rpt
report_tns -digits 1 >> $reports/6_final_slack.rpt
report_worst_slack -min -digits 1 >> $reports/6_final_slack.rpt
report_tns -min -digits 1 >> $reports/6_final_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $reports/6_final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
  > $reports/6_final_hold_fast.rpt
report_clock_latency -include_internal_latency > $reports/6_final_latency.rpt
report_clock_skew -digits 1 >> $reports/6_final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area > $reports/6_final_area.rpt

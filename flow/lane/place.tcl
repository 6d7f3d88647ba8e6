# ============================================================================
# place.tcl : rdi_lane repair and detailed placement, both corners
# ============================================================================

source flow/common/open_stage.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE_CELLS)

estimate_parasitics -placement

set reports $::env(LEVEL_REPORTS)
report_worst_slack -max -digits 1 > $reports/3_place_before_repair.rpt
report_tns -digits 1 >> $reports/3_place_before_repair.rpt

# ---- electrical and setup repair -------------------------------------------
# Hold waits for the clock tree, because ideal clocks show no real skew yet.
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose

# ---- legalization ----------------------------------------------------------
detailed_placement

# Spare cells keep their legal sites from here to the end.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
improve_placement
optimize_mirroring

# The output buffers, fixed beside their pins since global placement
# (flow/lane/global_place.tcl), may be sized and moved again from here on;
# released before improve_placement, they moved up to 9 um back towards
# their drivers (lane-11, first try).
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
    set inst [[$net getFirstOutput] getInst]
    if { [$inst getPlacementStatus] eq "FIRM" && ![string match spare_* [$inst getName]] } {
      $inst setPlacementStatus PLACED
    }
  }
}

check_placement -verbose

estimate_parasitics -placement

# ---- reports ---------------------------------------------------------------
report_worst_slack -max -digits 1 > $reports/3_place_slack.rpt
report_tns -digits 1 >> $reports/3_place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/3_place_slack.rpt

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $reports/3_place_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format end -digits 1 >> $reports/3_place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
  > $reports/3_place_hold_fast.rpt
report_checks -path_delay max -scenes slow -to [get_pins *_clock_gate/ENA] \
  -group_path_count 8 -format end -digits 1 > $reports/3_place_clock_gates.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

write_db $::env(STAGE_OUTPUT)

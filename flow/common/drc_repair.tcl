# ============================================================================
# drc_repair.tcl : reroute the nets left with routing violations
# ============================================================================

# The last ECO round can end with spacing violations that the router's later
# iterations never clear: 83 on M1 and M2 between clock nets and the rails
# beside the clock multiplexers and gates, after the partition's shift round
# (lane-7). Each net named in that round's report loses its wires and its
# non-default rule and is routed again, and the stage stops if any violation
# is left. With a clean report the database passes through unchanged.
source flow/common/open_stage.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block   [ord::get_db_block]
set reports $::env(LEVEL_REPORTS)
set stage   [file rootname [file tail $::env(STAGE_OUTPUT)]]

# ---- nets named in the report --------------------------------------------------
set names {}
set stream [open $::env(DRC_REPORT)]
while { [gets $stream line] >= 0 } {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if { $name ni {VDD VSS} && $name ni $names } {
      lappend names $name
    }
  }
}
close $stream

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {"\\" ""} $name]]
  }
  if { $net eq "NULL" } {
    utl::error FLW 170 "Net $name of $::env(DRC_REPORT) is not in the design."
  }
  lappend nets $net
}
utl::info FLW 171 "[llength $nets] nets named in [file tail $::env(DRC_REPORT)]."

# ---- reroute -------------------------------------------------------------------
if { [llength $nets] > 0 } {
  global_route -start_incremental
  foreach net $nets {
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set drc_report $reports/${stage}_drc.rpt
  detailed_route -output_drc $drc_report -or_seed 42 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

  set round 0
  while { [check_antennas] && $round < 3 } {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $drc_report -or_seed 42 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    incr round
  }
  check_antennas -report_file $reports/${stage}_antennas.rpt

  set stream [open $drc_report]
  set left [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if { $left > 0 } {
    utl::error FLW 172 "$left routing violations are left after rerouting (see $drc_report)."
  }
}

if { ![design_is_routed] } {
  utl::error FLW 173 "Design has unrouted nets after rerouting."
}

write_db $::env(STAGE_OUTPUT)

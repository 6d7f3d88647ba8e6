# ============================================================================
# drc_repair.tcl : reroute the nets left with routing violations
# ============================================================================

# The last ECO round can end with spacing violations that the router's later
# iterations never clear: 83 on M1 and M2 between clock nets and the rails
# beside the clock multiplexers and gates, after the partition's shift round
# (lane-7). Each net named in that round's report loses its wires and its
# non-default rule and is routed again. A route that stops at a pin with no
# access point (DRT-1231) is repeated with that pin's net unrouted, and the
# router then reroutes the whole block from its guides, which can leave the
# same class of violation on other nets (lane-10: 29 after the reroute of
# two scan-enable nets), so the stage works in rounds: each round reroutes
# the nets named in the report of the round before, at most three rounds,
# and the stage stops if any violation is left. With a clean report the
# database passes through unchanged.
source flow/common/open_stage.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block   [ord::get_db_block]
set reports $::env(LEVEL_REPORTS)
set stage   [file rootname [file tail $::env(STAGE_OUTPUT)]]
set drc_report $reports/${stage}_drc.rpt

# ---- nets named in a report ------------------------------------------------------
proc report_nets { block file } {
  set names {}
  set stream [open $file]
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
      utl::error FLW 170 "Net $name of $file is not in the design."
    }
    lappend nets $net
  }
  return $nets
}

proc pin_net { block pin_name } {
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {"\\" ""} $inst_name]]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Rerouting can take the last access point of a pin whose net it left
# alone, and the router then stops (DRT-1231; lane-10, two scan-enable pins
# beside the rerouted nets). As in the ECO rounds, each pin named loses its
# net's wires and the route is repeated, at most five times.
proc route_with_access { block drc_report } {
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable route_log [list detailed_route -output_drc $drc_report -or_seed 42 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]} message]
    if { !$failed } {
      return
    }
    set pins {}
    foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} "$route_log $message"] {
      lappend pins $pin_name
    }
    set pins [lsort -unique $pins]
    if { $attempt > 5 || [llength $pins] == 0 } {
      utl::error FLW 174 "Routing repair failed: $message"
    }
    global_route -start_incremental
    foreach pin_name $pins {
      set net [pin_net $block $pin_name]
      if { $net eq "NULL" } {
        utl::error FLW 175 "Routing repair failed: no net at $pin_name."
      }
      utl::info FLW 176 "Rerouting [$net getName] for the access of $pin_name."
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
}

# ---- rounds ----------------------------------------------------------------------
set source_report $::env(DRC_REPORT)
set left 0
for {set round 1} {$round <= 3} {incr round} {
  set nets [report_nets $block $source_report]
  utl::info FLW 171 "Round $round: [llength $nets] nets named in [file tail $source_report]."
  if { [llength $nets] == 0 } {
    set left 0
    break
  }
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
  route_with_access $block $drc_report

  set antenna_round 0
  while { [check_antennas] && $antenna_round < 3 } {
    repair_antennas -ratio_margin 10
    route_with_access $block $drc_report
    incr antenna_round
  }
  check_antennas -report_file $reports/${stage}_antennas.rpt

  set stream [open $drc_report]
  set left [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if { $left == 0 } {
    break
  }
  file copy -force $drc_report $reports/${stage}_round${round}_drc.rpt
  set source_report $reports/${stage}_round${round}_drc.rpt
}
if { $left > 0 } {
  utl::error FLW 172 "$left routing violations are left after three rounds of rerouting (see $drc_report)."
}

if { ![design_is_routed] } {
  utl::error FLW 173 "Design has unrouted nets after rerouting."
}

write_db $::env(STAGE_OUTPUT)

# ============================================================================
# eco.tcl : last slew and hold repairs on the routed database
# ============================================================================

# One mode a stage, because the flow's sessions hold one set of constraints.
# The functional round repairs slew and hold; the shift round repairs the hold
# of paths that share clk_scan, such as those between synchronisers.
source flow/common/open_stage.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE_CELLS)
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

# ---- extracted parasitics ------------------------------------------------------
set reports $::env(LEVEL_REPORTS)
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)

report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
  -digits 1 > $reports/${stage}_before.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/${stage}_before.rpt

# ---- repairs -------------------------------------------------------------------
# A net keeps its wires only if its pins and their cells stayed as they were.
proc net_pins { net } {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
  }]
}

set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# The margins leave room for the rerouted nets.
global_route -start_incremental
# Sign-off holds every pin to a slew limit tighter than some Liberty pins
# ask. At the top a scan_en leaf reached 377 ps at SE pins against 320 ps
# (top-5), so that round states the limit and repairs slew in its own mode.
if { [info exists ::env(ECO_MAX_SLEW)] } {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
if { $::env(ECO_MODE) eq "func" } {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -repair_tns 100
} elseif { [info exists ::env(ECO_MAX_SLEW)] } {
  repair_design -slew_margin 10 -cap_margin 10
}
# A wider margin (15 ps at the top) put 1,230 buffers into the strip at the
# bank pins and stalled detailed routing at 327 violations (top-5).
set hold_margin 5
if { [info exists ::env(ECO_HOLD_MARGIN)] } {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
# The partition's west inputs are held by delay cells, which its hold
# repair may take again here.
set delay_cells [expr {[info exists ::env(ECO_DELAY_CELLS)] ? $::env(ECO_DELAY_CELLS) : {}}]
if { [llength $delay_cells] > 0 } {
  unset_dont_use $delay_cells
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
if { [llength $delay_cells] > 0 } {
  set_dont_use $delay_cells
}
detailed_placement
check_placement -verbose

set touched 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [net_pins $net] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 122 "ECO rewires $touched nets."
global_route -end_incremental

set route_args [list -output_drc $reports/${stage}_drc.rpt -or_seed 42 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# A new cell can take the last access point of an untouched neighbour's pin,
# and the router then stops (DRT-1231). That pin's net is unrouted and the
# route repeated.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
  if { !$failed } {
    break
  }
  if { $attempt > 5 || ![regexp {Pin (\S+) does not have access point} "$route_log $message" -> pin_name] } {
    utl::error FLW 123 "ECO routing failed: $message"
  }
  # The router prints escaped names, and the database keeps some escapes
  # (slice\[7\]_reg) and not others.
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {"\\" ""} $inst_name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 125 "ECO routing failed: no instance $inst_name for $pin_name."
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  utl::info FLW 124 "Rerouting [$net getName] for the access of $pin_name."
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -start_incremental
  global_route -end_incremental
}

set round 0
while { [check_antennas] && $round < 3 } {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/${stage}_antennas.rpt

if { ![design_is_routed] } {
  utl::error FLW 121 "Design has unrouted nets after the ECO."
}

write_db $::env(STAGE_OUTPUT)

# ---- reports -------------------------------------------------------------------
# Estimates on the global routes of the rewired nets, extracted wiring elsewhere
estimate_parasitics -global_routing
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
  -digits 1 > $reports/${stage}_after.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
  -digits 1 >> $reports/${stage}_after.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/${stage}_after.rpt

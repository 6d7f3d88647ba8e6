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

# ---- registers moved beside their clock sinks ----------------------------------
# The placer can pull a register far from the other sinks of its clock leaf,
# and the routed leaf then breaks sign-off's clock slew limit at that pin: at
# the top, the clk_mgmt reset synchroniser sat beside the core one, 150 um
# from its leaf (109 ps at TT against 60, top-6). Each register listed in
# ECO_NEAR_CLOCK_SINKS moves to the centre of the other sinks of its clock
# net, with the cells between listed registers that connect to nothing else.
proc signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
      lappend nets $net
    }
  }
  return $nets
}

set near_sinks [env_list ECO_NEAR_CLOCK_SINKS]
if { [llength $near_sinks] > 0 } {
  set moved [dict create]
  foreach name $near_sinks {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 126 "ECO_NEAR_CLOCK_SINKS names no instance $name."
    }
    dict set moved $name $inst
  }
  # Cells whose signal pins reach only listed registers move with them.
  set between {}
  foreach inst [dict values $moved] {
    foreach net [signal_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if { [dict exists $moved [$other getName]] || [$other isBlock] } {
          continue
        }
        set alone 1
        foreach other_net [signal_nets $other] {
          foreach other_iterm [$other_net getITerms] {
            set far [$other_iterm getInst]
            if { $far ne $other && ![dict exists $moved [$far getName]] } {
              set alone 0
            }
          }
        }
        if { $alone && [$other getName] ni [lmap i $between {$i getName}] } {
          lappend between $other
        }
      }
    }
  }
  foreach name $near_sinks {
    set inst [dict get $moved $name]
    set clock_net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isClocked] } {
        set clock_net [$iterm getNet]
      }
    }
    if { $clock_net eq "NULL" } {
      utl::error FLW 127 "$name has no clock net."
    }
    set xs {}
    set ys {}
    foreach iterm [$clock_net getITerms] {
      set sink [$iterm getInst]
      if { [$iterm isInputSignal] && ![dict exists $moved [$sink getName]] } {
        lassign [$sink getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] == 0 } {
      utl::error FLW 128 "The clock net of $name has no other sinks."
    }
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    lassign [$inst getLocation] x0 y0
    $inst setLocation $x $y
    utl::info FLW 129 "Moved $name from ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}]) to ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um, beside the [llength $xs] other sinks of [$clock_net getName]."
    foreach other $between {
      $other setLocation $x $y
    }
  }
  foreach other $between {
    utl::info FLW 130 "Moved [$other getName] with the registers it joins."
  }
  detailed_placement
}

# ---- bank clock pins on a buffer of their own ----------------------------------
# The tree is built for the registers, and each bank's clock pin is hung on
# the nearest register leaf afterwards (flow/top/cts.tcl), so that leaf's
# driver was sized without the bank's 25 fF. Where the leaf's wire passes its
# registers on the way to the bank pin, they see the bank's load through that
# wire's resistance: on top-15, u_lines3.u_line0.slice[8]_reg/CLK lay 730 ohm
# from its BUFx12f on the way to u_lines2.u_bank2's pin (847 ohm), and read
# 60.3 ps at TT against sign-off's 60 ps (68.1 ps at SS). Where a register
# sink of a leaf that drives a macro clock pin reads more than
# ECO_MACRO_CLOCK_SLEW (ps, at the slow corner, where TT read 0.86 to 0.89
# of SS on those pins), the pin of a macro named in ECO_MACRO_CLOCK_MASTERS
# gets its own ECO_MACRO_CLOCK_BUFFER beside it, and the registers then see
# only that buffer's input.
if { [info exists ::env(ECO_MACRO_CLOCK_SLEW)] } {
  set slew_limit $::env(ECO_MACRO_CLOCK_SLEW)
  set macro_buffer $::env(ECO_MACRO_CLOCK_BUFFER)
  set macro_masters [env_list ECO_MACRO_CLOCK_MASTERS]
  set dbu [$block getDbUnitsPerMicron]
  set isolated 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![[$inst getMaster] isBlock] || [lsearch -glob $macro_masters $master] < 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
        continue
      }
      set worst 0.0
      set worst_pin ""
      foreach sink [$net getITerms] {
        if { ![$sink isInputSignal] || [[$sink getInst] isBlock] || ![$sink isClocked] } {
          continue
        }
        set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
        set slew [expr {[get_property $pin slew_max] * 1.0}]
        if { $slew > $worst } {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      if { $worst <= $slew_limit } {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      # West of the pin, outside the bank, whose pins face west.
      set location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]]
      set name eco_macro_clock_$isolated
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $macro_buffer \
                    -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] -location $location \
                    -buffer_name $name -net_name ${name}_net]]
      foreach buffer_iterm [$buffer getITerms] {
        if { [$buffer_iterm isOutputSignal] } {
          [$buffer_iterm getNet] setSigType CLOCK
        }
      }
      utl::info FLW 136 "[$inst getName]/[[$iterm getMTerm] getName] moved from [$net getName] to its own $macro_buffer [$buffer getName] at ([join $location {, }]) um: $worst_pin read [format %.1f $worst] ps against $slew_limit."
      incr isolated
    }
  }
  utl::info FLW 137 "$isolated macro clock pins put on a buffer of their own."
}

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

# A larger hold margin on the paths from some input ports, which the flow's
# extraction judged about 10 ps kinder than sign-off's (scan_in[0] in shift,
# top-6). ECO_INPUT_HOLD_MARGIN is a clock, a margin in ps and port patterns;
# the ports' minimum input delay is lowered by the margin for this repair
# only, so that no other endpoint is touched again.
set input_margin [env_list ECO_INPUT_HOLD_MARGIN]
if { [llength $input_margin] > 0 } {
  set margin_ports [get_ports [lrange $input_margin 2 end]]
  set margin_clock [at_mean_arrival [lindex $input_margin 0]]
  set_input_delay {*}$margin_clock -min [expr {-[lindex $input_margin 1]}] $margin_ports
  utl::info FLW 131 "Hold repair with [lindex $input_margin 1] ps more margin at [llength $margin_ports] input ports."
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  set_input_delay {*}$margin_clock -min 0 $margin_ports
}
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

# A pin that lost its access points in an earlier round of this build is
# freed up front: its net is rerouted from the start, not after the router
# has stopped some twenty minutes in (DRT-1231).
set access_file [expr {[info exists ::env(ECO_ACCESS_PINS)] ? $::env(ECO_ACCESS_PINS) : ""}]
proc pin_net { block pin_name } {
  # The router prints escaped names, and the database keeps some escapes
  # (slice\[7\]_reg) and not others.
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {"\\" ""} $inst_name]]
  }
  if { $inst eq "NULL" } {
    return "NULL"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if { $iterm eq "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}
# A round that changed no net routes nothing, so it frees none either.
if { $touched > 0 && $access_file ne "" && [file exists $access_file] } {
  set stream [open $access_file]
  foreach pin_name [split [string trim [read $stream]] "\n"] {
    set net [pin_net $block $pin_name]
    if { $net eq "NULL" } {
      utl::warn FLW 132 "No net at $pin_name, listed in $access_file."
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
    utl::info FLW 133 "Rerouting [$net getName] up front for the access of $pin_name."
  }
  close $stream
}
utl::info FLW 122 "ECO rewires $touched nets."
global_route -end_incremental

# ECO_ROUTE_END_ITERATION caps the router's iterations in a round that a
# routing repair stage follows. At the partition the router stopped at 51 and
# 83 violations after its first ten iterations and spent forty more on them
# (lane-7, 40 and 50 minutes a round), while the repair stage cleared them in
# two iterations.
set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
if { [info exists ::env(ECO_ROUTE_END_ITERATION)] } {
  set end_iteration $::env(ECO_ROUTE_END_ITERATION)
}
set route_args [list -output_drc $reports/${stage}_drc.rpt -or_seed 42 \
  -droute_end_iter $end_iteration -verbose 1]

# A new cell can take the last access point of an untouched neighbour's pin,
# and the router then stops (DRT-1231). That pin's net is unrouted and the
# route repeated.
# A round that changed no net keeps the routed wiring as it is: the router
# would only repeat its work, and on the partition it rerouted the whole
# design from the guides after a pin access failure (lane-7, 40 minutes).
# The round's violation report is then the one of the stage before
# (ECO_INPUT_DRC), which a later routing repair stage reads.
if { $touched == 0 } {
  utl::info FLW 134 "No net changed; the routing is kept."
  if { ![info exists ::env(ECO_INPUT_DRC)] || ![file readable $::env(ECO_INPUT_DRC)] } {
    utl::error FLW 135 "A round that keeps the routing needs the violation report of its input (ECO_INPUT_DRC)."
  }
  file copy -force $::env(ECO_INPUT_DRC) $reports/${stage}_drc.rpt
  set skip_route 1
} else {
  set skip_route 0
}
for {set attempt 1} {!$skip_route} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
  if { !$failed } {
    break
  }
  if { $attempt > 5 || ![regexp {Pin (\S+) does not have access point} "$route_log $message" -> pin_name] } {
    utl::error FLW 123 "ECO routing failed: $message"
  }
  set net [pin_net $block $pin_name]
  if { $net eq "NULL" } {
    utl::error FLW 125 "ECO routing failed: no net at $pin_name."
  }
  utl::info FLW 124 "Rerouting [$net getName] for the access of $pin_name."
  if { $access_file ne "" } {
    set stream [open $access_file a]
    puts $stream $pin_name
    close $stream
  }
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

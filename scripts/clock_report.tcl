# ============================================================================
# clock_report.tcl : flat clock insertion and skew at one corner
# ============================================================================

set check_name clock_report
source [file join [file dirname [info script]] flat_timing.session.tcl]

if { $clocks ne "propagated" } {
  check_fail "insertion needs propagated clocks"
}

# ============================================================================
# Limits (ps)
# ============================================================================

array set limit {
  core_insertion 595
  core_skew      100
  lane_insertion 350
  lane_skew       80
  matched         40
}

# ============================================================================
# Sinks
# ============================================================================

# Every clock pin of a flip-flop or bank, keyed by instance. Clock gates are
# not registers to the timer, so they are not sinks.
array set clock_pin {}
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name [get_cells -of_objects $pin]]) $pin
}

# Late and early arrival of the active edge at each pin, from the port. A
# pin that the timer lists under the clock but which the clock no longer
# reaches (held by a constant) reads as a zero arrival, so it is refused.
proc arrivals { pins clock } {
  set found {}
  foreach pin $pins {
    if { $clock ni [lmap one [get_property $pin clocks] { get_name $one }] } {
      check_fail "$clock does not reach [get_full_name $pin]"
    }
    set edge [expr {[string match DFFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
    set late  [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if { ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6 } {
      check_fail "no clock arrival at [get_full_name $pin]"
    }
    lappend found [list [get_full_name $pin] $late $early]
  }
  return $found
}

# Clock pins of the registers among the pins given
proc register_clock_pins { pins } {
  set found {}
  foreach pin $pins {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if { [info exists ::clock_pin($instance)] } {
      dict set found $instance $::clock_pin($instance)
    }
  }
  return [dict values $found]
}

set groups {}

# ---- core clock: every flop and bank, both levels ----------------------------
set core_pins [all_registers -clock clk_core -clock_pins]
set banks 0
foreach pin $core_pins {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" } {
    incr banks
  }
}
if { $banks != 12 } {
  check_fail "clk_core reaches $banks bank clock pins, not 12"
}
lappend groups [list "clk_core" clk_core $core_pins insertion $limit(core_insertion) $limit(core_skew)]

# ---- lane clocks ---------------------------------------------------------------
foreach lane $lanes {
  set pins [all_registers -clock clk_lane$lane -clock_pins]
  foreach pin $pins {
    if { ![string match u_lane$lane/* [get_full_name $pin]] } {
      check_fail "clk_lane$lane reaches [get_full_name $pin], outside u_lane$lane"
    }
  }
  lappend groups [list "clk_lane$lane" clk_lane$lane $pins insertion $limit(lane_insertion) $limit(lane_skew)]
}

# ---- port registers with matched taps --------------------------------------
set east [register_clock_pins [get_fanin -to [get_ports {rs0_* rs1_* rs2_* rs3_* rs_valid* rs_frame}] \
                                        -startpoints_only -flat]]
lappend groups [list "east outputs" clk_core $east matched $limit(matched) 0]

foreach lane $lanes {
  set inputs [get_ports "lane${lane}_valid lane${lane}_hard* lane${lane}_mdiff*"]
  set pins [register_clock_pins [get_fanout -from $inputs -endpoints_only -flat]]
  lappend groups [list "capture $lane" clk_lane$lane $pins matched $limit(matched) 0]
}

# ============================================================================
# Figures
# ============================================================================

check_note "Arrivals are of the active edge at each clock pin, from the clock"
check_note "port of rdi_top, with the SDC's derates. Insertion is the latest late"
check_note "arrival, skew the spread of late arrivals, and a matched group's"
check_note "offset the largest distance of a late arrival from its mean."
check_note ""
check_note [format "%-13s %6s %10s %10s %8s %8s %8s  %s" \
  Group Sinks "Latest" "Earliest" Skew Offset Limit Result]

set failures {}
set summary {}
foreach group $groups {
  lassign $group name clock pins kind bound skew_bound
  if { [llength $pins] == 0 } {
    check_fail "$name has no sinks"
  }
  set times  [arrivals $pins $clock]
  set late   [lmap one $times { lindex $one 1 }]
  set latest [tcl::mathfunc::max {*}$late]
  set first  [tcl::mathfunc::min {*}$late]
  set mean   [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set offset [tcl::mathfunc::max {*}[lmap one $late { expr {abs($one - $mean)} }]]
  set skew   [expr {$latest - $first}]
  set last_sink  [lindex [lsort -real -index 1 $times] end 0]
  set first_sink [lindex [lsort -real -index 1 $times] 0 0]

  if { $kind eq "insertion" } {
    set missed [expr {$latest > $bound || $skew > $skew_bound}]
    set limits "$bound/$skew_bound"
    lappend summary [format "%s %.1f/%.1f ps" $name $latest $skew]
  } else {
    set missed [expr {$offset > $bound}]
    set limits "+-$bound"
    lappend summary [format "%s +-%.1f ps" $name $offset]
  }
  set result [expr {$missed ? "FAIL" : "pass"}]
  if { $missed } {
    lappend failures $name
  }
  check_note [format "%-13s %6d %10.1f %10.1f %8.1f %8.1f %8s  %s" \
    $name [llength $pins] $latest $first $skew $offset $limits $result]
  check_note [format "%-13s latest %s, earliest %s" "" $last_sink $first_sink]
}

# ============================================================================
# Verdict
# ============================================================================

check_note ""
if { [llength $failures] > 0 } {
  check_note "FAIL [join $failures {, }]"
  close $report
  puts "FAIL clock_report $mode $corner: [join $summary {, }]"
  exit 1
}
check_note "PASS"
close $report
puts "PASS clock_report $mode $corner: [join $summary {, }]"
exit 0

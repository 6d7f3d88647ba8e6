# ============================================================================
# flat_timing.tcl : flat setup and hold in one mode at one corner
# ============================================================================

set check_name flat_timing
source [file join [file dirname [info script]] flat_timing.session.tcl]

set paths_file [file join $report_dir ${run_name}_paths.txt]
set path_count [check_env CHECK_PATH_COUNT 5]

# ============================================================================
# Slack
# ============================================================================

# Setup takes in recovery and clock gating setup, hold takes in removal and
# clock gating hold.
set endpoints [sta::endpoint_count]
if { $endpoints == 0 } {
  check_fail "no timing endpoints"
}

set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if { ![string is double -strict $worst] || abs($worst) > 1e6 } {
    check_fail "no constrained $check path"
  }
  set total      [sta::total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  dict set figures $check [list $worst $total $violations]
}

check_note [format "%-6s %10s %12s %10s  %s" Check "Worst ps" "Total ps" Violators Result]
set failures {}
set summary {}
dict for {check values} $figures {
  lassign $values worst total violations
  set result [expr {$worst < 0 ? "FAIL" : "pass"}]
  if { $worst < 0 } {
    lappend failures $check
  }
  check_note [format "%-6s %10.1f %12.1f %10d  %s" $check $worst $total $violations $result]
  lappend summary [format "%s worst %.1f ps, total %.1f ps, %d violators" $check $worst $total $violations]
}
check_note ""
check_note "$endpoints endpoints. The worst paths of each group are in $paths_file."

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# check_setup prints one count line per finding and one indented line per
# object. Output ports without a delay are asked for only to give each
# unconstrained port its reason, and do not fail the check by themselves
# (a port bounded by set_max_delay has no output delay). A register pin is
# reported when one of its setup checks has no clock at the clock pin or no
# clocked data.
sta::redirect_string_begin
set failed [catch { check_setup -verbose -unconstrained_endpoints -no_output_delay } clean]
set listing [sta::redirect_string_end]
if { $failed } {
  check_fail "check_setup: $clean"
}

set findings [dict create unconstrained {} no_output_delay {}]
set counts   [dict create]
set finding  ""
foreach line [split $listing "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what] } {
    switch -regexp -- $what {
      {^unconstrained endpoints?$}               { set finding unconstrained }
      {^output ports? missing set_output_delay$} { set finding no_output_delay }
      default { check_fail "unparsed line from check_setup: $line" }
    }
    dict set counts $finding $count
  } elseif { $finding ne "" && [regexp {^  (\S.*)$} $line -> object] } {
    dict lappend findings $finding $object
  } else {
    check_fail "unparsed line from check_setup: $line"
  }
}
dict for {finding count} $counts {
  if { [llength [dict get $findings $finding]] != $count } {
    check_fail "check_setup counts $count for $finding but lists [llength [dict get $findings $finding]]"
  }
}
if { $clean != ([dict size $counts] == 0) } {
  check_fail "check_setup returned $clean with [dict size $counts] findings"
}

# A spare flop has its clock and data tied low on purpose, so its pins are
# listed apart and do not fail the check.
set unconstrained {}
set spare_pins    {}
foreach endpoint [dict get $findings unconstrained] {
  if { [regexp {(^|/)spare_\d+_dff\w*/\w+$} $endpoint] } {
    lappend spare_pins $endpoint
    continue
  }
  if { [string first / $endpoint] >= 0 } {
    set reason "no clocked setup check"
  } elseif { $endpoint in [dict get $findings no_output_delay] } {
    set reason "no output delay"
  } else {
    set reason "no clocked path reaches it"
  }
  lappend unconstrained [list $endpoint $reason]
}

set endpoint_count [format "%d unconstrained endpoint%s" [llength $unconstrained] \
                      [expr {[llength $unconstrained] == 1 ? "" : "s"}]]
check_note ""
check_note "[llength $spare_pins] spare flop pins, tied and not timed"
check_note $endpoint_count
foreach item $unconstrained {
  check_note [format "  %-64s %s" {*}$item]
}
set named {}
foreach item [lrange $unconstrained 0 2] {
  lappend named "[lindex $item 0] ([lindex $item 1])"
}
if { [llength $unconstrained] > 0 } {
  lappend failures unconstrained
  set more [expr {[llength $unconstrained] > 3 ? ", ..." : ""}]
  lappend summary "$endpoint_count: [join $named {, }]$more"
} else {
  lappend summary $endpoint_count
}

# ---- worst paths ------------------------------------------------------------
set paths [open $paths_file w]
puts $paths "flat_timing $mode $corner, $clocks clocks, worst $path_count paths of each group"
close $paths
foreach side {max min} {
  report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $paths_file
}

# ============================================================================
# Verdict
# ============================================================================

set verdict [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}]
check_note ""
check_note "$verdict [join $summary {; }]"
close $report
puts "$verdict flat_timing $mode $corner: [join $summary {; }]"
exit [expr {$verdict eq "FAIL"}]

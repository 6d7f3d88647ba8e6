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

# ============================================================================
# view_flat_hold.tcl : partition pin hold, views against flat netlists
# ============================================================================

# Compares the hold slack through each partition pin as the top's sign-off
# reads it through the partition views (view_flat_hold.view.tcl, run first)
# with flat timing, both levels linked, in one mode at one corner.

# The session's SDC reader runs each constraint file with source, and the
# files source the sign-off helper. Flat, the helper's at_mean_arrival would
# average over the partitions' registers as well, so after each reading of
# the helper it is replaced by the reference registers that the top's
# sign-off chose for this mode and corner (sta.tsv, "nearest"). Inputs and
# outputs then count from the same register in both sessions.
set signoff [expr {[info exists ::env(CHECK_SIGNOFF_TIMING)] ? $::env(CHECK_SIGNOFF_TIMING) : ""}]
set references [dict create]
if { $signoff ne "" && [file readable [file join $signoff sta.tsv]] } {
  set stream [open [file join $signoff sta.tsv]]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^nearest\t([^,\t]+),(\S+)$} $line -> clock pin] } {
      dict set references $clock $pin
    }
  }
  close $stream
}

rename source source_file
proc source { args } {
  set result [uplevel 1 [list source_file {*}$args]]
  if { [file tail [lindex $args end]] eq "sdc.tcl" } {
    proc ::at_mean_arrival { clock } {
      if { [dict exists $::references $clock] } {
        return [list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]]
      }
      return [list -clock $clock]
    }
  }
  return $result
}

set check_name view_flat_hold
source [file join [file dirname [info script]] flat_timing.session.tcl]

if { $signoff eq "" || ![file readable [file join $signoff sta.tsv]] } {
  check_fail "cannot read sign-off's facts '[file join $signoff sta.tsv]' (CHECK_SIGNOFF_TIMING)"
}
if { [dict size $references] == 0 } {
  check_fail "[file join $signoff sta.tsv] names no reference register"
}
check_note "References [join [lmap {clock pin} $references { format "%s %s" $clock $pin }] {, }] (sign-off)"

set tolerance [check_env CHECK_TOLERANCE 3.0]
set least     [check_env CHECK_PIN_COUNT 20]
set window    [check_env CHECK_WINDOW 20.0]
set paths_file [file join $report_dir ${run_name}_paths.txt]

# ============================================================================
# View slack
# ============================================================================

set view_file [file join $report_dir view_flat_hold_${mode}_${corner}_view.tsv]
if { ![file readable $view_file] } {
  check_fail "cannot read the view figures $view_file"
}
set view_slack [dict create]
set role_of    [dict create]
set stream [open $view_file]
gets $stream header
while { [gets $stream line] >= 0 } {
  if { ![regexp {^(u_lane[0-3]/\S+)\t(check|input|output)\t(-?[0-9.e+-]+|INF)$} $line -> pin role slack] } {
    close $stream
    check_fail "unparsed line in $view_file: $line"
  }
  dict set view_slack $pin $slack
  dict set role_of $pin $role
}
close $stream
if { [dict size $view_slack] == 0 } {
  check_fail "no partition pin in $view_file"
}
check_note "View      $header"

# ============================================================================
# Flat slack
# ============================================================================

# A partition pin is hierarchical flat and has no slack of its own. Every
# path through an input pin reaches a load inside, and every path through
# an output pin a load outside, so the worst of those loads ranks the pins.
# The pins compared are traced again with -through.
proc flat_slack { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    return INF
  }
  set inside [string range $name 0 [string first / $name]]
  set direction [get_property $pin direction]
  set worst INF
  foreach other [sta::net_connected_pins_sorted [$pin net]] {
    if { [$other is_hierarchical] } {
      continue
    }
    set within [string equal -length [string length $inside] $inside [get_full_name $other]]
    if { [$other is_top_level_port] } {
      set load [expr {[get_property $other direction] eq "output"}]
    } else {
      set load [expr {[get_property $other direction] eq "input"}]
    }
    if { !$load || $within != ($direction eq "input") } {
      continue
    }
    set slack [get_property $other slack_min]
    if { [string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "INF" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

set flat [dict create]
dict for {pin role} $role_of {
  dict set flat $pin [flat_slack $pin]
}

# ============================================================================
# Worst pins of each session
# ============================================================================

# The N worst pins of a session, N being the larger of CHECK_PIN_COUNT and
# the count within CHECK_WINDOW of the worst
proc worst_pins { slacks } {
  set ranked {}
  dict for {pin slack} $slacks {
    if { $slack ne "INF" } {
      lappend ranked [list $pin $slack]
    }
  }
  set ranked [lsort -real -index 1 $ranked]
  if { [llength $ranked] == 0 } {
    return {}
  }
  set floor [expr {[lindex $ranked 0 1] + $::window}]
  set count 0
  foreach item $ranked {
    if { [lindex $item 1] <= $floor } {
      incr count
    }
  }
  set count [expr {max($count, $::least)}]
  return [lmap item [lrange $ranked 0 [expr {$count - 1}]] { lindex $item 0 }]
}

set view_worst [worst_pins $view_slack]
set flat_worst [worst_pins $flat]
if { [llength $view_worst] == 0 } {
  check_fail "no partition pin has a hold path through the views"
}
if { [llength $flat_worst] == 0 } {
  check_fail "no partition pin has a hold path flat"
}
set compared [lsort -unique [concat $view_worst $flat_worst]]

# ============================================================================
# Comparison
# ============================================================================

proc name_of { object } {
  expr {$object in {NULL {}} ? "-" : [get_full_name $object]}
}

set rows {}
set relisted {}
set misses {}
set untraced {}
foreach pin $compared {
  set view [dict get $view_slack $pin]
  set ends {}
  if { [llength [get_pins -quiet $pin]] == 1 } {
    set ends [sta::find_timing_paths -path_delay min -through [get_pins -quiet $pin] -group_path_count 1 -endpoint_path_count 1]
  }
  set traced INF
  set start -
  set end -
  foreach path_end $ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if { $traced eq "INF" || $slack < $traced } {
      set traced $slack
      set start [name_of [get_property $path_end startpoint]]
      set end   [name_of [$path_end pin]]
    }
  }
  set loads [dict get $flat $pin]
  if { $view eq "INF" || $traced eq "INF" } {
    lappend untraced $pin
    lappend rows [list $pin $view $traced - - untraced $start $end]
    continue
  }

  # A load's slack carries no common-path credit of its own, so the traced
  # path is the figure and the loads' figure only ranks the pins
  if { $loads eq "INF" || abs($loads - $traced) > 0.5 } {
    lappend relisted [format "%s %.1f ps traced, %s at its loads" $pin $traced \
                        [expr {$loads eq "INF" ? "none" : [format "%.1f ps" $loads]}]]
  }
  set difference [expr {$view - $traced}]
  set kinder [expr {$difference > 0 ? "view" : "flat"}]
  set result pass
  if { abs($difference) > $tolerance } {
    set result FAIL
    lappend misses [list $pin $view $traced $difference $kinder]
  }
  lappend rows [list $pin $view $traced $difference $kinder $result $start $end]
}

check_note ""
check_note "[dict size $role_of] partition pins, [llength $view_worst] worst through the views,\
  [llength $flat_worst] worst flat, [llength $compared] compared (tolerance $tolerance ps)"
if { [llength $relisted] > 0 } {
  check_note "[llength $relisted] pins traced more than 0.5 ps off their loads' slack"
  foreach item $relisted {
    check_note "  $item"
  }
}
check_note ""
check_note [format "%-28s %9s %9s %9s %-6s %-8s %s" Pin "View ps" "Flat ps" "Diff ps" Kinder Result "Flat startpoint, endpoint"]
foreach row [lsort -command {apply {{a b} {
  set x [lindex $a 3]; set y [lindex $b 3]
  if { $x eq "-" } { return -1 }
  if { $y eq "-" } { return 1 }
  expr {abs($y) > abs($x) ? 1 : (abs($y) < abs($x) ? -1 : 0)}
}}} $rows] {
  lassign $row pin view traced difference kinder result start end
  set figures [lmap value [list $view $traced $difference] {
    expr {[string is double -strict $value] ? [format %.1f $value] : $value}
  }]
  check_note [format "%-28s %9s %9s %9s %-6s %-8s %s, %s" $pin {*}$figures $kinder $result $start $end]
}

# ---- paths of the worst misses ---------------------------------------------
set paths [open $paths_file w]
puts $paths "view_flat_hold $mode $corner, flat paths through the worst pins"
close $paths
set shown [lrange [lsort -decreasing -command {apply {{a b} {
  expr {abs($a) > abs($b) ? 1 : (abs($a) < abs($b) ? -1 : 0)}
}}} -index 3 $misses] 0 4]
foreach miss $shown {
  report_checks -path_delay min -through [get_pins [lindex $miss 0]] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $paths_file
}

# ============================================================================
# Verdict
# ============================================================================

set summary [format "%d pins compared" [llength $compared]]
set worst_row {}
foreach row $rows {
  set difference [lindex $row 3]
  if { $difference ne "-" && ($worst_row eq "" || abs($difference) > abs([lindex $worst_row 3])) } {
    set worst_row $row
  }
}
if { $worst_row ne "" } {
  lassign $worst_row pin view traced difference kinder
  append summary [format ", largest difference %.1f ps at %s (view %.1f ps, flat %.1f ps, %s kinder)" \
                    [expr {abs($difference)}] $pin $view $traced $kinder]
}
set failures {}
if { [llength $misses] > 0 } {
  set failure [format "%d beyond %.1f ps" [llength $misses] $tolerance]
  foreach kind {view flat} {
    set worst {}
    foreach miss $misses {
      if { [lindex $miss 4] eq $kind && ($worst eq "" || abs([lindex $miss 3]) > abs([lindex $worst 3])) } {
        set worst $miss
      }
    }
    if { $worst ne "" } {
      append failure [format ", %s kinder by up to %.1f ps at %s" $kind [expr {abs([lindex $worst 3])}] [lindex $worst 0]]
    }
  }
  lappend failures $failure
}
if { [llength $untraced] > 0 } {
  set more [expr {[llength $untraced] > 3 ? ", ..." : ""}]
  lappend failures "[llength $untraced] not traced in both sessions: [join [lrange $untraced 0 2] {, }]$more"
}

set verdict [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}]
set line [join [concat [list $summary] $failures] {; }]
check_note ""
check_note "$verdict $line"
check_note "Flat paths through the worst misses are in $paths_file."
close $report
puts "$verdict view_flat_hold $mode $corner: $line"
exit [expr {$verdict eq "FAIL"}]

# ============================================================================
# gray_bus.tcl : Gray bus delay and bit-to-bit skew at one corner
# ============================================================================

set check_name gray_bus
source [file join [file dirname [info script]] flat_timing.session.tcl]

# ============================================================================
# Limits (ps)
# ============================================================================

# The write pointer's delay enters the elastic-buffer fill window, so it is
# held far below the general bound for a Gray bus.
set pointer_bus    {*u_eb.u_wptr_sync}
set pointer_delay  250
set general_delay  700
set skew_limit     150

# ============================================================================
# Buses
# ============================================================================

# Every rdi_sync wider than one bit carries a Gray bus. Its first stage is
# named meta, one flop a bit, in either level.
array set buses {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if { [regexp {^(.*sync)\.meta(?:_reg)?\[(\d+)\]} $name -> prefix bit] } {
    lappend buses($prefix) [list $bit $cell]
  }
}
foreach prefix [array names buses] {
  if { [llength $buses($prefix)] < 2 } {
    unset buses($prefix)
  }
}
foreach lane $lanes {
  if { ![info exists buses(u_lane$lane/u_eb.u_wptr_sync)] } {
    check_fail "no write-pointer synchroniser found in u_lane$lane"
  }
}

array set clock_pin {}
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name [get_cells -of_objects $pin]]) $pin
}

proc arrival { pin side } {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if { [string is double -strict $value] && abs($value) < 1e6 } {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    check_fail "no $side arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$values]
}

# The timer keeps the network delay at a clock pin even for an ideal clock,
# so an ideal clock is taken to arrive at zero. Only the active edge is read,
# because the other edge arrives half a period later.
proc clock_arrival { pin side } {
  if { $::clocks eq "ideal" } {
    return 0.0
  }
  set edge [expr {[string match DFFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
  set value [get_property $pin arrival_${side}_$edge]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    check_fail "no $side clock arrival at [get_full_name $pin]"
  }
  return $value
}

# ============================================================================
# Figures
# ============================================================================

check_note "Path is the late arrival at the first synchroniser stage less the"
check_note "late clock arrival at the source register. Delay is the data arrival"
check_note "at the first stage less the capture clock's arrival at that flop,"
check_note "edges aside, so it holds both clock insertions. The late delay takes"
check_note "the late data and the early capture clock, the early delay the"
check_note "reverse. Skew is the larger spread, over the bits of a bus, of the late"
check_note "delays or of the early delays."
check_note ""
check_note [format "%-28s %3s  %-36s %8s %8s %8s" Bus Bit Source Path Late Early]

set failures {}
set summary {}
foreach prefix [lsort [array names buses]] {
  set limit [expr {[string match $pointer_bus $prefix] ? $pointer_delay : $general_delay}]
  set late_delays  {}
  set early_delays {}
  foreach entry [lsort -integer -index 0 $buses($prefix)] {
    lassign $entry bit cell
    set capture [get_full_name $cell]
    set data [get_pins -quiet $capture/D]
    if { [llength $data] != 1 || ![info exists clock_pin($capture)] } {
      check_fail "$capture has no D or clock pin"
    }

    # one source register, nothing else
    set sources {}
    foreach pin [get_fanin -to $data -startpoints_only -flat] {
      set instance [get_full_name [get_cells -of_objects $pin]]
      if { [info exists clock_pin($instance)] } {
        dict set sources $instance 1
      } else {
        dict set sources [get_full_name $pin] 1
      }
    }
    if { [dict size $sources] != 1 } {
      check_fail "$capture/D is fed from [dict size $sources] sources: [join [dict keys $sources] {, }]"
    }
    set source [lindex [dict keys $sources] 0]
    if { ![info exists clock_pin($source)] } {
      check_fail "$capture/D is fed from $source, which is no register"
    }
    if { [string match $pointer_bus $prefix] && ![string match *u_eb.wptr_gray* $source] } {
      check_fail "$capture/D is fed from $source, not the Gray pointer register"
    }

    set path  [expr {[arrival $data max] - [clock_arrival $clock_pin($source) max]}]
    set late  [expr {[arrival $data max] - [clock_arrival $clock_pin($capture) min]}]
    set early [expr {[arrival $data min] - [clock_arrival $clock_pin($capture) max]}]
    lappend late_delays $late
    lappend early_delays $early
    check_note [format "%-28s %3d  %-36s %8.1f %8.1f %8.1f" $prefix $bit $source $path $late $early]
  }

  set delay [tcl::mathfunc::max {*}$late_delays]
  set skew  [tcl::mathfunc::max \
    [expr {$delay - [tcl::mathfunc::min {*}$late_delays]}] \
    [expr {[tcl::mathfunc::max {*}$early_delays] - [tcl::mathfunc::min {*}$early_delays]}]]
  set missed [expr {$delay > $limit || $skew > $skew_limit}]
  if { $missed } {
    lappend failures $prefix
  }
  check_note [format "%-28s delay %.1f ps (limit %d), skew %.1f ps (limit %d)  %s" \
    $prefix $delay $limit $skew $skew_limit [expr {$missed ? "FAIL" : "pass"}]]
  check_note ""
  lappend summary [format "%s %.1f/%.1f ps" $prefix $delay $skew]
}

# ============================================================================
# Verdict
# ============================================================================

set verdict [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}]
set missed [expr {$verdict eq "FAIL" ? "missed [join $failures {, }]; " : ""}]
check_note "$verdict [llength [array names buses]] buses"
close $report
puts "$verdict gray_bus $mode $corner: ${missed}delay/skew [join $summary {, }]"
exit [expr {$verdict eq "FAIL"}]

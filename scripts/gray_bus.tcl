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
set pointer_bits   4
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

# one write pointer in every partition copy, all bits present
set expected_bits {}
for { set bit 0 } { $bit < $pointer_bits } { incr bit } {
  lappend expected_bits $bit
}
foreach lane $lanes {
  set prefix u_lane$lane/u_eb.u_wptr_sync
  if { ![info exists buses($prefix)] } {
    check_fail "no write-pointer synchroniser found in u_lane$lane"
  }
  set found [lsort -integer [lmap entry $buses($prefix) { lindex $entry 0 }]]
  if { $found ne $expected_bits } {
    check_fail "$prefix has first-stage bits {$found}, expected {$expected_bits}"
  }
}

array set clock_pin {}
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name [get_cells -of_objects $pin]]) $pin
}

# ============================================================================
# Arrivals
# ============================================================================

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

check_note "Delay is the late data path of a bit, from the clock pin of its source"
check_note "register to the D pin of its first synchroniser stage: clock to output,"
check_note "wire and logic, derated. It is the late arrival at D, rise or fall,"
check_note "less the late arrival of the launching edge at the source's clock pin."
check_note "Skew is the spread of these delays over the bits of a bus."
check_note ""
check_note [format "%-26s %3s  %-34s %9s %9s %8s" Bus Bit Source Clock Data Delay]

set failures {}
set summary  {}
set results  {}
foreach prefix [lsort [array names buses]] {
  set pointer [string match $pointer_bus $prefix]
  set limit [expr {$pointer ? $pointer_delay : $general_delay}]
  set delays {}
  set traced {}
  foreach entry [lsort -integer -index 0 $buses($prefix)] {
    lassign $entry bit cell
    set capture [get_full_name $cell]
    if { [dict exists $traced $bit] } {
      check_fail "$prefix bit $bit has two first-stage flops, [dict get $traced $bit] and $capture"
    }
    dict set traced $bit $capture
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
    if { $pointer } {
      set copy [string range $prefix 0 end-[string length u_wptr_sync]]
      if { ![regexp {^(.*)wptr_gray(?:_reg)?\[(\d+)\](?:_reg)?$} $source -> source_copy source_bit]
           || $source_copy ne $copy || $source_bit != $bit } {
        check_fail "$capture/D is fed from $source, not ${copy}wptr_gray\[$bit\]"
      }
    }

    set launch [clock_arrival $clock_pin($source) max]
    set settle [arrival $data max]
    set delay  [expr {$settle - $launch}]
    if { $delay <= 0 } {
      check_fail "$capture/D settles at $settle ps, before its source's clock at $launch ps"
    }
    lappend delays $delay
    check_note [format "%-26s %3d  %-34s %9.1f %9.1f %8.1f" $prefix $bit $source $launch $settle $delay]
  }

  set worst [tcl::mathfunc::max {*}$delays]
  set skew  [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
  set delay_verdict [expr {$worst > $limit ? "FAIL" : "PASS"}]
  set skew_verdict  [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]
  if { $delay_verdict eq "FAIL" } {
    lappend failures "$prefix delay"
  }
  if { $skew_verdict eq "FAIL" } {
    lappend failures "$prefix skew"
  }
  lappend results [list $prefix $worst $limit $delay_verdict $skew $skew_verdict]
  lappend summary [format "%s %.1f/%.1f ps" $prefix $worst $skew]
}
check_note ""

# ============================================================================
# Buses against their limits
# ============================================================================

check_note [format "%-26s %-6s %8s %6s  %-7s %8s %6s  %s" Bus Corner Delay Limit Verdict Skew Limit Verdict]
foreach result $results {
  lassign $result prefix worst limit delay_verdict skew skew_verdict
  check_note [format "%-26s %-6s %8.1f %6d  %-7s %8.1f %6d  %s" \
    $prefix $corner $worst $limit $delay_verdict $skew $skew_limit $skew_verdict]
}
check_note ""

# ============================================================================
# Verdict
# ============================================================================

set verdict [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}]
set missed [expr {$verdict eq "FAIL" ? "missed [join $failures {, }]; " : ""}]
check_note "$verdict [llength [array names buses]] buses"
close $report
puts "$verdict gray_bus $mode $corner: ${missed}delay/skew [join $summary {, }]"
exit [expr {$verdict eq "FAIL"}]

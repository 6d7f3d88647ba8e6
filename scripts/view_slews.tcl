# ============================================================================
# view_slews.tcl : transitions that the routed top presents, flat
# ============================================================================

# Writes, for one corner, the transition that each input of each level sees
# at its first loads, with both levels linked flat (flat_timing.session.tcl)
# on the routed netlists and sign-off's extraction. The views' arcs are
# scalar in the input transition, so views.tcl of each level sets each
# port's transition such that the port's own loads see these figures.
#
# A partition pin is hierarchical flat and has no transition of its own, so
# the figure is the worst transition at the pin's leaf loads inside the
# partition, rise and fall apart, averaged over the four partitions with
# the spread written beside it. A top input's figure is the same at the
# top's leaf loads under the driver that the constraints give the port.
#
# Case analysis is lifted, so that pins held constant in the mode (scan_en,
# test_mode) carry a transition too. A pin with no transition at any load,
# such as one tied off, stops the script.

set check_name view_slews
source [file join [file dirname [info script]] flat_timing.session.tcl]

set output [check_env CHECK_SLEW_FILE]
if { $output eq "" } {
  check_fail "no output file given (CHECK_SLEW_FILE)"
}

foreach port [concat [all_inputs] [all_outputs]] {
  unset_case_analysis $port
}
sta::find_delays

# Worst transition, rise and fall, over the leaf loads of a net that lie
# inside (or outside) a prefix. Loads that carry no transition are skipped.
proc load_slews { net inside } {
  set rise {}
  set fall {}
  if { $net in {NULL {}} } {
    return {}
  }
  foreach other [sta::net_connected_pins_sorted $net] {
    if { [$other is_hierarchical] || [$other is_top_level_port] } {
      continue
    }
    if { [get_property $other direction] ne "input" } {
      continue
    }
    set name [get_full_name $other]
    set within [expr {$inside ne "" && [string equal -length [string length $inside] $inside $name]}]
    if { $inside ne "" && !$within } {
      continue
    }
    if { $inside eq "" && [regexp {^u_lane[0-3]/} $name] } {
      continue
    }
    foreach {edge property} {rise slew_max_rise fall slew_max_fall} {
      set value [get_property $other $property]
      if { [string is double -strict $value] && $value > 0 && $value < 1e6 } {
        lappend $edge $value
      }
    }
  }
  if { [llength $rise] == 0 || [llength $fall] == 0 } {
    return {}
  }
  return [list [tcl::mathfunc::max {*}$rise] [tcl::mathfunc::max {*}$fall]]
}

proc mean { values } {
  expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

set rows {}
set missing {}

# ---- partition pins ------------------------------------------------------------
set lane_pins [dict create]
foreach lane $lanes {
  foreach pin [get_pins u_lane$lane/*] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set port [get_property $pin lib_pin_name]
    set slews [load_slews [$pin net] u_lane$lane/]
    if { [llength $slews] == 0 } {
      lappend missing [get_full_name $pin]
      continue
    }
    dict lappend lane_pins $port $slews
  }
}
dict for {port samples} $lane_pins {
  if { [llength $samples] != [llength $lanes] } {
    lappend missing "rdi_lane/$port ([llength $samples] of [llength $lanes] partitions)"
    continue
  }
  set rises [lmap sample $samples { lindex $sample 0 }]
  set falls [lmap sample $samples { lindex $sample 1 }]
  lappend rows [format "rdi_lane\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $corner $port \
    [mean $rises] [mean $falls] \
    [expr {[tcl::mathfunc::max {*}$rises] - [tcl::mathfunc::min {*}$rises]}] \
    [expr {[tcl::mathfunc::max {*}$falls] - [tcl::mathfunc::min {*}$falls]}]]
}

# ---- top inputs ----------------------------------------------------------------
foreach port [all_inputs] {
  # A port's net carries the port's name in the netlist
  set net [get_nets -quiet [get_full_name $port]]
  set slews [expr {[llength $net] != 1 ? {} : [load_slews [lindex $net 0] ""]}]
  # A port whose loads all lie inside the partitions, as a lane clock's do,
  # reaches only their views' pins in the top's view session, where the
  # transition changes no arc: the port's own figure stands in.
  if { [llength $slews] == 0 && [llength $net] == 1 } {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    if { [string is double -strict $rise] && [string is double -strict $fall] } {
      set slews [list $rise $fall]
    }
  }
  if { [llength $slews] == 0 } {
    lappend missing [get_full_name $port]
    continue
  }
  lappend rows [format "rdi_top\t%s\t%s\t%.1f\t%.1f\t0.0\t0.0" $corner [get_full_name $port] {*}$slews]
}

if { [llength $missing] > 0 } {
  check_fail "[llength $missing] inputs carry no transition at their loads: [join [lrange $missing 0 9] {, }]"
}

set stream [open $output w]
puts $stream "# Generated by scripts/view_slews.tcl (make view-slews); do not edit."
puts $stream "# Corner $corner, flat: $top_netlist, $lane_netlist; $top_spef, $lane_spef."
puts $stream "# level\tcorner\tport\trise_ps\tfall_ps\trise_spread_ps\tfall_spread_ps"
foreach row [lsort $rows] {
  puts $stream $row
}
close $stream
check_note "[llength $rows] ports written to $output"
close $::report
puts "PASS view_slews $corner: [llength $rows] ports written to $output"

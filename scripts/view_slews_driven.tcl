# ============================================================================
# view_slews_driven.tcl : transitions at the partition inputs that the top
#                         drives from its fixed pin drivers
# ============================================================================

# The top drives each partition control input from a driver of its own, one
# cell of TOP_PIN_DRIVER_CELL beside the pin (flow/top/pin_drivers.tcl), so
# the transition at that input's loads is set by the driver, the partition's
# own wiring and loads, and not by the rest of the top. This script gives it
# before any top is built with the drivers: for one corner, the partition
# alone (its routed netlist and sign-off's extraction), each listed input
# driven by that cell with CHECK_DRIVER_TRANSITION (ps) at the driver's
# input and CHECK_DRIVER_LOAD (fF) for the top's short wire to the pin.
# The figure is the worst transition at the input's leaf loads, rise and
# fall apart, as scripts/view_slews.tcl measures it flat, with no spread:
# the four partitions see the same driver. make view-slews-driven writes
# these rows over the measured ones in constraints/rdi_view_transitions.tsv.

set check_name view_slews_driven

proc check_env { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set corner       [check_env CHECK_CORNER slow]
set orfs_vars    [check_env CHECK_ORFS_VARS]
set lane_netlist [check_env CHECK_LANE_NETLIST]
set lane_spef    [check_env CHECK_LANE_SPEF]
set report_dir   [check_env CHECK_REPORT_DIR build/checks]
set output       [check_env CHECK_SLEW_FILE]
set cell         [check_env CHECK_DRIVER_CELL]
set cell_pins    [check_env CHECK_DRIVER_PORTS]
set patterns     [check_env CHECK_DRIVER_PINS]
set transition   [check_env CHECK_DRIVER_TRANSITION]
set wire_load    [check_env CHECK_DRIVER_LOAD]

file mkdir $report_dir
set report [open [file join $report_dir ${check_name}_$corner.txt] w]

proc check_fail { message } {
  puts $::report "FAIL $message"
  close $::report
  puts "FAIL $::check_name $::corner: $message"
  exit 1
}

foreach {name value} [list CHECK_SLEW_FILE $output CHECK_DRIVER_CELL $cell CHECK_DRIVER_PORTS $cell_pins \
                        CHECK_DRIVER_PINS $patterns CHECK_DRIVER_TRANSITION $transition CHECK_DRIVER_LOAD $wire_load] {
  if { $value eq "" } {
    check_fail "$name is not given"
  }
}
if { ![string is double -strict $transition] || ![string is double -strict $wire_load] } {
  check_fail "CHECK_DRIVER_TRANSITION ($transition) and CHECK_DRIVER_LOAD ($wire_load) must be numbers"
}

# ---- libraries, as in flat_timing.session.tcl -------------------------------------
switch -- $corner {
  slow    { set library_list WC_NLDM_LIB_FILES }
  typical { set library_list TC_NLDM_LIB_FILES }
  fast    { set library_list BC_NLDM_LIB_FILES }
  default { check_fail "unknown corner $corner" }
}
if { $orfs_vars eq "" || ![file readable $orfs_vars] } {
  check_fail "cannot read the platform settings '$orfs_vars' (CHECK_ORFS_VARS)"
}
if { [catch { source $orfs_vars } message] || ![info exists ::env($library_list)] } {
  check_fail "the platform settings $orfs_vars give no $library_list"
}
suppress_msg 1212 1111
foreach library [regexp -all -inline {\S+} $::env($library_list)] {
  if { ![file readable $library] || [catch { read_liberty $library } message] } {
    check_fail "cannot read the Liberty file $library"
  }
}

# ---- the partition alone -------------------------------------------------------
foreach {role file} [list netlist $lane_netlist SPEF $lane_spef] {
  if { $file eq "" || ![file readable $file] || [file size $file] == 0 } {
    check_fail "cannot read the partition $role '$file'"
  }
}
sta::redirect_string_begin
set failed [catch {
  read_verilog $lane_netlist
  link_design -no_black_boxes rdi_lane
  read_spef $lane_spef
} message]
set messages [sta::redirect_string_end]
if { $failed } {
  check_fail "reading the partition: $message"
}
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if { [llength $warnings] > 0 } {
  check_fail "reading the partition: [join [lrange $warnings 0 4] { / }]"
}
if { [llength [get_lib_cells -quiet */$cell]] == 0 } {
  check_fail "the driver cell $cell is not in the libraries"
}

# ---- drivers -------------------------------------------------------------------
set ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      lappend ports $port
      set_driving_cell -lib_cell $cell -from_pin [lindex $cell_pins 0] -pin [lindex $cell_pins 1] \
        -input_transition_rise $transition -input_transition_fall $transition $port
      set_load $wire_load $port
      break
    }
  }
}
if { [llength $ports] == 0 } {
  check_fail "no partition input matches '$patterns'"
}
sta::find_delays

# ---- transitions at the loads ----------------------------------------------------
set rows {}
foreach port $ports {
  set name [get_full_name $port]
  set rise {}
  set fall {}
  foreach pin [sta::net_connected_pins_sorted [get_nets $name]] {
    if { [$pin is_hierarchical] || [$pin is_top_level_port] || [get_property $pin direction] ne "input" } {
      continue
    }
    foreach {edge property} {rise slew_max_rise fall slew_max_fall} {
      set value [get_property $pin $property]
      if { [string is double -strict $value] && $value > 0 && $value < 1e6 } {
        lappend $edge $value
      }
    }
  }
  if { [llength $rise] == 0 || [llength $fall] == 0 } {
    check_fail "$name carries no transition at its loads"
  }
  lappend rows [format "rdi_lane\t%s\t%s\t%.1f\t%.1f\t0.0\t0.0" $corner $name \
    [tcl::mathfunc::max {*}$rise] [tcl::mathfunc::max {*}$fall]]
}

set stream [open $output w]
puts $stream "# Corner $corner, driven: $cell at $transition ps and $wire_load fF on the partition alone, $lane_netlist; $lane_spef."
foreach row [lsort $rows] {
  puts $stream $row
}
close $stream
puts $report "[llength $rows] driven inputs written to $output"
close $report
puts "PASS $check_name $corner: [llength $rows] driven inputs written to $output"

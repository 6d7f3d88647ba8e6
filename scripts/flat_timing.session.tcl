# ============================================================================
# flat_timing.session.tcl : both levels linked flat at one corner
# ============================================================================

# Sourced by the flat checks in sta, each of which sets check_name first.

# ---- inputs ----------------------------------------------------------------
proc check_env { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set corner       [check_env CHECK_CORNER slow]
set mode         [check_env CHECK_MODE func]
set orfs_vars    [check_env CHECK_ORFS_VARS]
set macro_libs   [check_env CHECK_MACRO_LIBS]
set top_netlist  [check_env CHECK_TOP_NETLIST]
set lane_netlist [check_env CHECK_LANE_NETLIST]
set top_spef     [check_env CHECK_TOP_SPEF]
set lane_spef    [check_env CHECK_LANE_SPEF]
set sdc_file     [check_env CHECK_SDC constraints/rdi_top_$mode.sdc]
set extra_sdc    [check_env CHECK_EXTRA_SDC]
set clocks       [check_env CHECK_CLOCKS propagated]
set report_dir   [check_env CHECK_REPORT_DIR build/checks]
set lanes        {0 1 2 3}

file mkdir $report_dir
set run_name ${check_name}_${mode}_${corner}[expr {$clocks eq "ideal" ? "_ideal" : ""}]
set report_file [file join $report_dir $run_name.txt]
set report [open $report_file w]

proc check_fail { message } {
  puts $::report "FAIL $message"
  close $::report
  puts "FAIL $::check_name $::mode $::corner: $message"
  exit 1
}

proc check_note { message } {
  puts $::report $message
}

# A reader's warning (an unmatched name, an unknown net) stops the check,
# because the timer would go on without the object.
proc quiet_read { args } {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $args } message]
  set messages [sta::redirect_string_end]
  if { $failed } {
    check_fail "$args: $message"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if { [llength $warnings] > 0 } {
    check_fail "$args: [join [lrange $warnings 0 4] { / }]"
  }
}

if { $clocks ni {propagated ideal} } {
  check_fail "CHECK_CLOCKS is $clocks, not propagated or ideal"
}

# ---- libraries -------------------------------------------------------------
# The slow corner is SS with the WC list of the platform, the fast corner FF
# with the BC list, the typical corner TT with the TC list. Exactly one
# corner is loaded in a session.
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
# The kit's timing groups from output ports (1212) are silenced as in the
# flow, and the FF library of simple RVT gates splits its XOR arcs by input
# state (1111).
suppress_msg 1212 1111

set libraries [concat [regexp -all -inline {\S+} $::env($library_list)] $macro_libs]
if { [llength $macro_libs] == 0 } {
  check_fail "no macro Liberty given (CHECK_MACRO_LIBS)"
}
foreach library $libraries {
  if { ![file readable $library] } {
    check_fail "cannot read the Liberty file $library"
  }
  if { [catch { read_liberty $library } message] } {
    check_fail "read_liberty $library: $message"
  }
}

# ---- netlists --------------------------------------------------------------
# The top's netlist instantiates rdi_lane four times, so the partition's
# netlist is linked under each instance.
foreach {role netlist} [list top $top_netlist partition $lane_netlist] {
  if { $netlist eq "" || ![file readable $netlist] || [file size $netlist] == 0 } {
    check_fail "cannot read the $role netlist '$netlist'"
  }
  quiet_read read_verilog $netlist
}
quiet_read link_design -no_black_boxes rdi_top
foreach lane $lanes {
  set partition [get_cells -quiet u_lane$lane]
  if { [llength $partition] != 1 || [get_property $partition ref_name] ne "rdi_lane" } {
    check_fail "the top has no partition instance u_lane$lane"
  }
  if { [llength [get_cells -quiet u_lane$lane/*]] == 0 } {
    check_fail "u_lane$lane is linked empty"
  }
}

# ---- parasitics ------------------------------------------------------------
# Without SPEF every net is ideal, so the figures hold no wire delay.
set parasitics {}
foreach {role spef instances} [list top $top_spef {{}} partition $lane_spef {u_lane0 u_lane1 u_lane2 u_lane3}] {
  if { $spef eq "" } {
    lappend parasitics "$role none (ideal wires)"
    continue
  }
  if { ![file readable $spef] || [file size $spef] == 0 } {
    check_fail "cannot read the $role SPEF '$spef'"
  }
  foreach instance $instances {
    if { $instance eq "" } {
      quiet_read read_spef $spef
    } else {
      quiet_read read_spef -path $instance $spef
    }
  }
  lappend parasitics "$role $spef"
}

# ---- constraints -----------------------------------------------------------
# With propagated clocks the reference pins of the port budgets are picked
# from the tree, as after clock tree synthesis. Ideal clocks serve only a
# placed design, which has no tree yet.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
foreach sdc [concat $sdc_file $extra_sdc] {
  if { ![file readable $sdc] } {
    check_fail "cannot read the constraints $sdc"
  }
  quiet_read read_sdc $sdc
}
if { $clocks eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# ---- port references -------------------------------------------------------
# Flat, at_mean_arrival averages over every register on a clock, the
# partitions' included, while the top's sign-off sees the partitions as views
# and counts each port budget from the mean of the top's own registers. With
# CHECK_PORT_REFERENCES naming the constraints that the top's sign-off wrote
# for this mode and corner (timing/MODE/CORNER/effective.sdc), the output
# delays are set again as it resolved them, so that both count from one
# point. Input delays keep the flat references: the SDC helper refuses to
# replace an input delay that has a reference pin.
set port_references [check_env CHECK_PORT_REFERENCES]
set port_reference_count 0
if { $port_references ne "" } {
  if { ![file readable $port_references] } {
    check_fail "cannot read the port references $port_references (CHECK_PORT_REFERENCES)"
  }
  set stream [open $port_references]
  set seen [dict create]
  while { [gets $stream line] >= 0 } {
    if { ![string match "set_output_delay *" $line] } {
      continue
    }
    if { ![regexp {^set_output_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$} \
            $line -> delay clock side reference port] } {
      close $stream
      check_fail "unparsed line in $port_references: $line"
    }
    # The sign-off writes nanoseconds; the kit's SDC unit is the picosecond.
    set arguments [list [expr {$delay * 1000.0}] -clock [get_clocks $clock] $side]
    if { [dict exists $seen $port,$clock] || [llength [dict filter $seen key $port,*]] > 0 } {
      lappend arguments -add_delay
    }
    if { $reference ne "" } {
      lappend arguments -reference_pin [get_pins $reference]
    }
    quiet_read set_output_delay {*}$arguments [get_ports $port]
    dict set seen $port,$clock 1
    incr port_reference_count
  }
  close $stream
  if { $port_reference_count == 0 } {
    check_fail "no output delay in $port_references"
  }
}

check_note "$check_name, mode $mode, corner $corner"
check_note "top       $top_netlist"
check_note "partition $lane_netlist (u_lane0 to u_lane3)"
check_note "SPEF      [join $parasitics {, }]"
check_note "SDC       [join [concat $sdc_file $extra_sdc] {, }]"
check_note "Clocks    $clocks"
if { $port_references ne "" } {
  check_note "Outputs   $port_reference_count output delays as the top's sign-off resolved them ($port_references)"
}
check_note ""

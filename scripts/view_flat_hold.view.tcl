# ============================================================================
# view_flat_hold.view.tcl : partition pin hold through the partition views
# ============================================================================

# The view side of view_flat_hold.tcl, run in openroad. The session is built
# as the top's sign-off builds it (timing/MODE/CORNER/sta.tcl of its run),
# and every partition pin is written with the worst hold slack through it.

proc check_env { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set corner     [check_env CHECK_CORNER slow]
set mode       [check_env CHECK_MODE func]
set signoff    [check_env CHECK_SIGNOFF_TIMING]
set lane_view  [check_env CHECK_LANE_VIEW]
set sdc_file   [check_env CHECK_SDC constraints/rdi_top_$mode.sdc]
set extra_sdc  [check_env CHECK_EXTRA_SDC]
set report_dir [check_env CHECK_REPORT_DIR build/checks]
set lanes      {0 1 2 3}

proc check_fail { message } {
  puts "FAIL view_flat_hold view $::mode $::corner: $message"
  exit 1
}

# ---- sign-off's session ----------------------------------------------------
# Only the settings are taken from sign-off's script. Its recorders and
# wrappers are left out, as they change no time.
set session [file join $signoff sta.tcl]
if { $signoff eq "" || ![file readable $session] } {
  check_fail "cannot read sign-off's session '$session' (CHECK_SIGNOFF_TIMING)"
}
set reader [interp create -safe]
$reader eval { namespace eval ::so {} }
set stream [open $session]
while { [gets $stream line] >= 0 } {
  if { [regexp {^set ::so::(libs|odb|spef|vars|helper) } $line] } {
    $reader eval $line
  }
}
close $stream
foreach name {libs odb spef vars helper} {
  if { ![$reader eval [list info exists ::so::$name]] } {
    check_fail "$session sets no ::so::$name"
  }
  set signoff_$name [$reader eval [list set ::so::$name]]
}
interp delete $reader

# The view that sign-off read may have moved with its build folder
set libraries {}
set views 0
foreach library $signoff_libs {
  if { [string match rdi_lane_*.lib [file tail $library]] } {
    incr views
    if { $lane_view ne "" } {
      set library $lane_view
    }
  }
  lappend libraries $library
}
if { $views != 1 } {
  check_fail "$session reads $views partition views, not one"
}

# ---- libraries and layout --------------------------------------------------
suppress_message STA 1212
foreach library $libraries {
  if { ![file readable $library] } {
    check_fail "cannot read the Liberty file $library"
  }
  read_liberty $library
}
if { ![file readable $signoff_odb] } {
  check_fail "cannot read the database $signoff_odb"
}
read_db $signoff_odb
if { ![file readable $signoff_spef] || [file size $signoff_spef] == 0 } {
  check_fail "cannot read the SPEF $signoff_spef"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff_spef] 1]
read_spef $signoff_spef
sta::set_path_divider /

# ---- constraints -----------------------------------------------------------
source $signoff_helper
set ::clock_tree_built 1
foreach {name value} $signoff_vars {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc [concat $sdc_file $extra_sdc] {
  if { ![file readable $sdc] } {
    check_fail "cannot read the constraints $sdc"
  }
  if { [catch { uplevel #0 [list source $sdc] } message] } {
    check_fail "$sdc: $message"
  }
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Arrivals asked for by the SDC keep each net's reduced model, which a later
# set_load does not reach, so sign-off reads the SPEF again.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff_spef] 1]
read_spef $signoff_spef
sta::set_path_divider /
set_cmd_units -time ps

# ---- hold checks of the view -----------------------------------------------
set view_cell [get_lib_cells -quiet */rdi_lane]
if { [llength $view_cell] != 1 } {
  check_fail "no single Liberty cell rdi_lane among the libraries"
}
set checked [dict create]
foreach arcs [[lindex $view_cell 0] timing_arc_sets] {
  if { [$arcs role] eq "hold" } {
    dict set checked [[$arcs to] name] 1
  }
}
if { [dict size $checked] == 0 } {
  check_fail "the view holds no hold check"
}

# ---- slack through each partition pin --------------------------------------
# A vertex's slack is the worst of every path through it, so at an input
# pin it takes in the view's own check.
file mkdir $report_dir
set table_file [file join $report_dir view_flat_hold_${mode}_${corner}_view.tsv]
set table [open $table_file w]
puts $table "# view_flat_hold view $mode $corner: [file normalize $signoff_odb], $signoff_spef, view [lindex $libraries [lsearch -glob $libraries *rdi_lane_*.lib]]"
set counts [dict create check 0 input 0 output 0 constrained 0]
foreach lane $lanes {
  set pins [get_pins -quiet u_lane$lane/*]
  if { [llength $pins] == 0 } {
    check_fail "the top has no partition pins at u_lane$lane"
  }
  foreach pin $pins {
    set direction [get_property $pin direction]
    set port [get_property $pin lib_pin_name]
    set slack [get_property $pin slack_min]
    if { $direction ni {input output} || [sta::is_clock $pin] } {
      continue
    }
    if { $direction eq "output" } {
      set role output
    } elseif { [dict exists $checked $port] } {
      set role check
    } else {
      set role input
    }
    if { [string is double -strict $slack] && abs($slack) < 1e6 } {
      dict incr counts constrained
    } else {
      set slack INF
    }
    dict incr counts $role
    puts $table "[get_full_name $pin]\t$role\t$slack"
  }
}
close $table

puts "PASS view_flat_hold view $mode $corner: [dict get $counts check] checked inputs,\
  [dict get $counts input] other inputs, [dict get $counts output] outputs,\
  [dict get $counts constrained] with a hold path, in $table_file"

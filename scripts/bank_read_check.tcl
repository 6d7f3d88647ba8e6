# ============================================================================
# bank_read_check.tcl : bank read data goes straight into holding flops
# ============================================================================

proc check_env { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set orfs_vars   [check_env CHECK_ORFS_VARS]
set macro_libs  [check_env CHECK_MACRO_LIBS]
set top_netlist [check_env CHECK_TOP_NETLIST]
set report_dir  [check_env CHECK_REPORT_DIR build/checks]

file mkdir $report_dir
set report [open [file join $report_dir bank_read_check.txt] w]

proc check_fail { message } {
  puts $::report "FAIL $message"
  close $::report
  puts "FAIL bank_read_check: $message"
  exit 1
}

# ============================================================================
# Bank map
# ============================================================================

# Each lane's banks A and B hold two lines each and bank C one, and every
# line has its own holding register, so a read bit of A or B loads two flops.
# Only line b0's marker flags reach rs_frame, so synthesis drops the marker
# bits of the other holding registers. Bits above the 216 stored ones are
# written as zero and never read.
set banks_per_lane 3
set lanes          4
set marker_bits    {212 215}
set read_bits      216
set bank_bits      256
set flops_per_bit  {0 2 1 2 2 1}
set marker_flops   {0 1 1 0 2 0}

proc expected_flops { position bit } {
  if { $bit >= $::read_bits } {
    return 0
  }
  if { $bit >= [lindex $::marker_bits 0] && $bit <= [lindex $::marker_bits 1] } {
    return [dict get $::marker_flops $position]
  }
  return [dict get $::flops_per_bit $position]
}

# ============================================================================
# Design
# ============================================================================

if { $orfs_vars eq "" || ![file readable $orfs_vars] } {
  check_fail "cannot read the platform settings '$orfs_vars' (CHECK_ORFS_VARS)"
}
if { [catch { source $orfs_vars } message] || ![info exists ::env(WC_NLDM_LIB_FILES)] } {
  check_fail "the platform settings $orfs_vars give no WC_NLDM_LIB_FILES"
}
suppress_msg 1212 1111
if { [llength $macro_libs] == 0 } {
  check_fail "no macro Liberty given (CHECK_MACRO_LIBS)"
}
foreach library [concat [regexp -all -inline {\S+} $::env(WC_NLDM_LIB_FILES)] $macro_libs] {
  if { ![file readable $library] || [catch { read_liberty $library } message] } {
    check_fail "cannot read the Liberty file $library"
  }
}
if { $top_netlist eq "" || ![file readable $top_netlist] || [file size $top_netlist] == 0 } {
  check_fail "cannot read the top netlist '$top_netlist'"
}
# The partitions are left as black boxes, since no bank pin reaches them
# unless the netlist is wrong, and then the load is no flop.
if { [catch { read_verilog $top_netlist; link_design rdi_top } message] } {
  check_fail "cannot link rdi_top from $top_netlist: $message"
}

array set flop {}
foreach cell [all_registers -edge_triggered -cells] {
  set flop([get_full_name $cell]) 1
}

# ============================================================================
# Read bits
# ============================================================================

set banks [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]
if { [llength $banks] != $banks_per_lane * $lanes } {
  check_fail "rdi_top holds [llength $banks] banks, not [expr {$banks_per_lane * $lanes}]"
}

puts $report "bank_read_check"
puts $report "top $top_netlist"
puts $report ""
puts $report "Every read bit must load only the D pins of its line holding flops,"
puts $report "and no spare bit may be loaded."
puts $report ""
puts $report [format "%-28s %6s %9s %6s %6s  %s" Bank Flops "Good bits" Wrong Spare Result]

set failures 0
set bad_bits 0
foreach bank [lsort [lmap one $banks { get_full_name $one }]] {
  if { ![regexp {u_bank(\d+)\.} $bank -> position] || $position >= $banks_per_lane } {
    check_fail "cannot tell the place of bank $bank"
  }
  set pins [get_pins -quiet $bank/rd_out*]
  if { [llength $pins] != $bank_bits } {
    check_fail "$bank has [llength $pins] rd_out pins, not $bank_bits"
  }

  set good 0
  set wrong 0
  set spare_loaded 0
  foreach pin $pins {
    if { ![regexp {\[(\d+)\]$} [get_full_name $pin] -> bit] } {
      check_fail "cannot read the bit of [get_full_name $pin]"
    }
    set net   [get_nets -quiet -of_objects $pin]
    set loads {}
    set ports {}
    if { [llength $net] > 0 } {
      foreach other [get_pins -quiet -of_objects $net] {
        if { [get_full_name $other] ne [get_full_name $pin] } {
          lappend loads $other
        }
      }
      set ports [get_ports -quiet -of_objects $net]
    }

    if { $bit >= $read_bits } {
      if { [llength $loads] + [llength $ports] > 0 } {
        incr spare_loaded
        puts $report "  spare bit [get_full_name $pin] has [llength $loads] loads"
      }
      continue
    }
    set expected [expected_flops $position $bit]
    set problems {}
    if { [llength $ports] > 0 } {
      lappend problems "drives port [get_full_name [lindex $ports 0]]"
    }
    if { [llength $loads] != $expected } {
      lappend problems "[llength $loads] loads, not $expected"
    }
    foreach load $loads {
      set instance [get_full_name [get_cells -of_objects $load]]
      set pin_name [lindex [split [get_full_name $load] /] end]
      if { ![info exists flop($instance)] || $pin_name ne "D" } {
        lappend problems "loads $instance/$pin_name"
      }
    }
    if { [llength $problems] == 0 } {
      incr good
    } else {
      incr wrong
      if { $bad_bits < 20 } {
        puts $report "  [get_full_name $pin]: [join $problems {, }]"
      }
      incr bad_bits
    }
  }

  set result [expr {$wrong == 0 && $spare_loaded == 0 ? "pass" : "FAIL"}]
  if { $result eq "FAIL" } {
    incr failures
  }
  puts $report [format "%-28s %6d %9d %6d %6d  %s" $bank [expected_flops $position 0] $good $wrong $spare_loaded $result]
}

# ============================================================================
# Verdict
# ============================================================================

set summary "[llength $banks] banks, $bad_bits of [expr {[llength $banks] * $read_bits}] read bits wrong"
if { $failures > 0 } {
  puts $report "FAIL $summary"
  close $report
  puts "FAIL bank_read_check: $summary"
  exit 1
}
puts $report "PASS $summary"
close $report
puts "PASS bank_read_check: $summary"
exit 0

# ============================================================================
# handoff_sdc_check.tcl : hand-off constraints read in plain OpenSTA
# ============================================================================

# One level, mode and corner a session, in sta from the project's root.

set level  [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : "?"}]
set mode   [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "?"}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "?"}]
set report ""

proc fail { message } {
  if { $::report ne "" } {
    puts $::report "FAIL $message"
    close $::report
  }
  puts "FAIL handoff_sdc_check $::level $::mode $::corner: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable { path what } {
  if { ![file readable $path] || [file size $path] == 0 } {
    fail "cannot read the $what $path"
  }
  return $path
}

# Every reader's warning stops the check, since the timer goes on without
# the object that it could not match.
proc quiet_read { args } {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $args } message]
  set messages [sta::redirect_string_end]
  if { $failed } {
    fail "$args: $message"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if { [llength $warnings] > 0 } {
    fail "[lindex $args 0] [lindex $args end]: [join [lrange $warnings 0 4] { / }]"
  }
  return $messages
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER} {
  setting $name
}
set orfs_vars  [readable [setting HANDOFF_ORFS_VARS] "platform settings"]
set netlist    [readable [setting HANDOFF_NETLIST] netlist]
set spef       [readable [setting HANDOFF_SPEF] SPEF]
set sdc        [readable [setting HANDOFF_SDC] constraints]
set facts      [readable [setting HANDOFF_SIGNOFF_FACTS] "sign-off timing facts"]
set audit      [readable [setting HANDOFF_SIGNOFF_AUDIT] "sign-off audit"]
set macro_libs [expr {[info exists ::env(HANDOFF_MACRO_LIBS)] ? $::env(HANDOFF_MACRO_LIBS) : ""}]
set tolerance  1.0

if { ![dict exists {slow 1 typical 1 fast 1} $corner] } {
  fail "unknown corner $corner"
}
set library_list [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]

file mkdir [file dirname [setting HANDOFF_REPORT]]
set report [open $::env(HANDOFF_REPORT) w]

# ============================================================================
# Session
# ============================================================================

if { [catch { source $orfs_vars } message] || ![info exists ::env($library_list)] } {
  fail "the platform settings $orfs_vars give no $library_list"
}
# The kit's timing groups from output ports (1212) are silenced as in the
# flow, and the FF library of simple RVT gates splits its XOR arcs by input
# state (1111).
suppress_msg 1212 1111
foreach library [concat [regexp -all -inline {\S+} $::env($library_list)] $macro_libs] {
  readable $library Liberty
  quiet_read read_liberty $library
}

quiet_read read_verilog $netlist
quiet_read link_design -no_black_boxes $level

# The SPEF comes after the SDC, so that its loads reach the reduced nets
quiet_read read_sdc $sdc
quiet_read read_spef $spef

# A driver that reaches no other pin, such as a clock tree's dummy load or an
# unused partition output, has nothing to annotate, as in sign-off's count.
set annotation [quiet_read report_parasitic_annotation -report_unannotated]
if { [regexp -all {Found \d+} $annotation] != 2 || ![regexp {Found (\d+) unannotated drivers} $annotation -> listed] } {
  fail "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 $listed] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    lappend unannotated $name
    continue
  }
  set net [$pin net]
  if { $net eq "NULL" } {
    continue
  }
  set reached [llength [get_pins -quiet -of_objects $net]]
  incr reached [llength [get_ports -quiet -of_objects $net]]
  if { $reached > 1 } {
    lappend unannotated $name
  }
}
if { [llength $unannotated] > 0 } {
  fail "[llength $unannotated] drivers carry no parasitics from $spef ([join [lrange $unannotated 0 4] {, }])"
}

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ============================================================================
# Constrained
# ============================================================================

# Each check_setup finding is a warning line with its count and the objects
# below it, one a line.
proc setup_findings { flag } {
  sta::redirect_string_begin
  check_setup -verbose $flag
  set text [sta::redirect_string_end]
  set findings {}
  set expected 0
  foreach line [split $text \n] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { [regexp {^Warning: There (?:is|are) (\d+) } $line -> count] } {
      incr expected $count
    } elseif { [regexp {^\s+(\S.*)$} $line -> name] } {
      lappend findings [string trim $name]
    } else {
      fail "unparsed check_setup $flag line: $line"
    }
  }
  if { [llength $findings] != $expected } {
    fail "check_setup $flag counts $expected but lists [llength $findings]"
  }
  return $findings
}

# A clock pin that the mode's case analysis holds has no clock by intent
set unclocked {}
foreach name [setup_findings -no_clock] {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1} } {
    continue
  }
  lappend unclocked $name
}
if { [llength $unclocked] > 0 } {
  fail "[llength $unclocked] register clock pins have no clock ([join [lrange $unclocked 0 4] {, }])"
}
foreach flag {-multiple_clock -loops -generated_clocks} {
  set findings [setup_findings $flag]
  if { [llength $findings] > 0 } {
    fail "check_setup $flag: [join [lrange $findings 0 4] {, }]"
  }
}
set unconstrained [setup_findings -unconstrained_endpoints]

# ---- port delays as the timer holds them --------------------------------------
set written [file rootname $::env(HANDOFF_REPORT)].written.sdc
write_sdc -no_timestamp $written
set delays [dict create]
set stream [open $written]
while { [gets $stream line] >= 0 } {
  if { ![regexp {^set_(input|output)_delay } $line] } {
    continue
  }
  if { ![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] (?:-clock_fall )?-(min|max)(?: -rise| -fall)? -add_delay \[get_ports \{(\S+)\}\]$} \
          $line -> kind clock side port] } {
    close $stream
    fail "unparsed line in $written: $line"
  }
  dict set delays "$kind $port $clock $side" 1
}
close $stream
file delete $written

# ============================================================================
# Port paths
# ============================================================================

# As sign-off counts them: the worst path to every endpoint, a port path
# where it starts at an input port or ends at an output port. Each table is
# keyed by side and endpoint and holds {slack from_input to_output}.
proc endpoint_slacks {} {
  set found [dict create]
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      set start [get_property $end startpoint]
      set from_input [expr {[$start is_top_level_port] && [sta::pin_direction $start] eq "input"}]
      set to_output [[$end pin] is_top_level_port]
      add_slack found "$side [get_full_name [$end pin]]" [sta::time_sta_ui [$end slack]] $from_input $to_output
    }
  }
  return $found
}

# An endpoint in several path groups keeps its worst slack
proc add_slack { table key slack from_input to_output } {
  upvar 1 $table found
  if { [dict exists $found $key] } {
    lassign [dict get $found $key] before before_input before_output
    if { $before <= $slack } {
      set slack $before
    }
    set from_input [expr {$from_input || $before_input}]
    set to_output [expr {$to_output || $before_output}]
  }
  dict set found $key [list $slack $from_input $to_output]
}

set here [endpoint_slacks]

# ---- sign-off's unconstrained endpoints -------------------------------------------
# Sign-off's audit session of the mode lists the endpoints that no clock or
# delay reaches there, such as partition view pins timed in the other mode.
set stream [open $audit]
set signed_unconstrained [dict create]
set complete 0
while { [gets $stream line] >= 0 } {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    unconstrained {
      if { [llength $fields] != 3 } {
        fail "unparsed unconstrained row in $audit: $line"
      }
      if { [lindex $fields 1] eq "endpoints" } {
        dict set signed_unconstrained [lindex $fields 2] 1
      }
    }
    end {
      set complete 1
    }
  }
}
close $stream
if { !$complete } {
  fail "$audit has no end row, so sign-off did not finish it"
}
set loose {}
foreach name $unconstrained {
  if { ![dict exists $signed_unconstrained $name] } {
    lappend loose $name
  }
}
if { [llength $loose] > 0 } {
  fail "[llength $loose] endpoints are unconstrained here but not in sign-off's session ([join [lrange $loose 0 4] {, }])"
}

# ---- sign-off's figures ----------------------------------------------------------
# timing/MODE/CORNER/sta.tsv holds a row for each endpoint's worst path
# (slack, side, role, whether the endpoint is a port, ns, endpoint,
# startpoint) and a row for each port.
set stream [open $facts]
set inputs [dict create]
set signed_delays [dict create]
set rows {}
set complete 0
while { [gets $stream line] >= 0 } {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    port {
      if { [llength $fields] < 3 } {
        fail "unparsed port row in $facts: $line"
      }
      if { [lindex $fields 2] eq "input" } {
        dict set inputs [lindex $fields 1] 1
      }
    }
    slack {
      lassign $fields - side role at_port slack pin start
      if { [llength $fields] != 7 || $side ni {max min} || $at_port ni {0 1} || ![string is double -strict $slack] } {
        fail "unparsed slack row in $facts: $line"
      }
      lappend rows [list $side $pin [expr {$slack * 1000.0}] $start $at_port]
    }
    sdc {
      set command [lindex $fields 1]
      if { $command ni {set_input_delay set_output_delay} } {
        continue
      }
      set clock [lsearch -inline -glob $fields clocks:*]
      set port [lsearch -inline -glob $fields ports:*]
      set side [lsearch -inline -regexp $fields {^-(min|max)$}]
      if { $clock eq "" || $port eq "" || $side eq "" || [llength [lsearch -all -glob $fields ports:*]] != 1 } {
        fail "unparsed sdc row in $facts: $line"
      }
      set kind [expr {$command eq "set_input_delay" ? "input" : "output"}]
      dict set signed_delays "$kind [string range $port 6 end] [string range $clock 7 end] [string range $side 1 end]" 1
    }
    end {
      set complete 1
    }
  }
}
close $stream
if { !$complete } {
  fail "$facts has no end row, so sign-off did not finish it"
}
set signed [dict create]
foreach row $rows {
  lassign $row side pin slack start at_port
  add_slack signed "$side $pin" $slack [dict exists $inputs $start] $at_port
}

# ---- worst port path of each kind ------------------------------------------------
proc worst { table side kind } {
  set count 0
  set least ""
  dict for {key value} $table {
    lassign $value slack from_input to_output
    if { [lindex $key 0] ne $side || !($kind eq "inputs" ? $from_input : $to_output) } {
      continue
    }
    incr count
    if { $least eq "" || $slack < $least } {
      set least $slack
    }
  }
  return [list $count $least]
}

array set handoff {}
array set signoff {}
foreach side {max min} {
  foreach kind {inputs outputs} {
    set handoff($side,$kind) [worst $here $side $kind]
    set signoff($side,$kind) [worst $signed $side $kind]
  }
}

# ---- every port-path endpoint ------------------------------------------------------
# A reference that is wrong on an interface away from the worst path moves
# only its own endpoints, so each is compared.
set compared 0
set largest 0.0
set largest_at ""
set apart {}
set unmatched {}
foreach table [list $here $signed] {
  dict for {key value} $table {
    lassign $value - from_input to_output
    if { !$from_input && !$to_output || [info exists seen($key)] } {
      continue
    }
    set seen($key) 1
    if { ![dict exists $here $key] || ![dict exists $signed $key] } {
      lappend unmatched $key
      continue
    }
    incr compared
    set difference [expr {abs([lindex [dict get $here $key] 0] - [lindex [dict get $signed $key] 0])}]
    if { $difference > $largest } {
      set largest $difference
      set largest_at $key
    }
    if { $difference > $tolerance } {
      lappend apart $key
    }
  }
}

# ============================================================================
# Comparison
# ============================================================================

puts $report "$level $mode $corner"
puts $report "  constraints  $sdc"
puts $report "  netlist      $netlist"
puts $report "  SPEF         $spef"
puts $report "  Liberty      $library_list of $orfs_vars"
foreach library $macro_libs {
  puts $report "               $library"
}
puts $report "  sign-off     $facts"
puts $report "               $audit"
puts $report "check_setup -verbose: no unclocked register but those held by case analysis,"
puts $report "  no multiple clock, loop or stray generated clock"
puts $report [format "unconstrained endpoints: %d here, %d in sign-off's session, none of them only here" \
  [llength $unconstrained] [dict size $signed_unconstrained]]

set problems {}
set missing {}
foreach key [dict keys $signed_delays] {
  if { ![dict exists $delays $key] } {
    lappend missing $key
  }
}
set extra {}
foreach key [dict keys $delays] {
  if { ![dict exists $signed_delays $key] } {
    lappend extra $key
  }
}
if { [llength $missing] > 0 } {
  lappend problems "[llength $missing] port delays of sign-off are missing ([join [lrange $missing 0 2] {, }])"
}
if { [llength $extra] > 0 } {
  lappend problems "[llength $extra] port delays are not sign-off's ([join [lrange $extra 0 2] {, }])"
}
puts $report [format "port delays: %d here, %d in sign-off, %d missing, %d extra" \
  [dict size $delays] [dict size $signed_delays] [llength $missing] [llength $extra]]

puts $report ""
puts $report [format "%-12s %-5s %10s %10s %10s  %-9s %-9s" paths check "hand-off" "sign-off" difference endpoints ""]
puts $report [format "%-12s %-5s %10s %10s %10s  %-9s %-9s" "" "" "(ps)" "(ps)" "(ps)" "hand-off" "sign-off"]
foreach side {max min} {
  foreach paths {inputs outputs} {
    lassign $handoff($side,$paths) count worst
    lassign $signoff($side,$paths) signed_count signed_worst
    set label [expr {$paths eq "inputs" ? "from inputs" : "to outputs"}]
    set check [dict get {max setup min hold} $side]
    if { $count == 0 || $signed_count == 0 } {
      lappend problems "no $check path $label (hand-off $count, sign-off $signed_count)"
      puts $report [format "%-12s %-5s %10s %10s %10s  %9d %9d" $label $check -- -- -- $count $signed_count]
      continue
    }
    set difference [expr {$worst - $signed_worst}]
    set shown [format %.3f $difference]
    if { $shown eq "-0.000" } {
      set shown 0.000
    }
    puts $report [format "%-12s %-5s %10.3f %10.3f %10s  %9d %9d" $label $check $worst $signed_worst $shown $count $signed_count]
    if { abs($difference) > $tolerance } {
      lappend problems [format "worst %s slack %s is %.3f ps, sign-off %.3f ps" $check $label $worst $signed_worst]
    }
    if { $count != $signed_count } {
      lappend problems "$count $check endpoints $label, sign-off $signed_count"
    }
  }
}
puts $report ""
puts $report [format "port-path endpoints: %d compared, largest difference %.3f ps%s" \
  $compared $largest [expr {$largest_at eq "" ? "" : " ([lindex $largest_at 0] at [lindex $largest_at 1])"}]]
puts $report ""
if { [llength $unmatched] > 0 } {
  lappend problems "[llength $unmatched] port-path endpoints are timed on one side only ([join [lrange $unmatched 0 2] {, }])"
}
if { [llength $apart] > 0 } {
  lappend problems "[llength $apart] port-path endpoints differ from sign-off by more than $tolerance ps ([join [lrange $apart 0 2] {, }])"
}
if { $compared == 0 } {
  lappend problems "no port-path endpoint to compare"
}

if { [llength $problems] > 0 } {
  fail [join $problems {; }]
}
puts $report "PASS within $tolerance ps of sign-off"
close $report
puts "PASS handoff_sdc_check $level $mode $corner: $compared port-path endpoints within $tolerance ps of sign-off"

# ============================================================================
# handoff_sdc.tcl : mode constraints with port references as numbers
# ============================================================================

# One level, mode and corner a session, in openroad from the project's root.

set level  [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : "?"}]
set mode   [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "?"}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "?"}]

proc fail { message } {
  puts "FAIL handoff_sdc $::level $::mode $::corner: $message"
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

# ============================================================================
# Inputs
# ============================================================================

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER} {
  setting $name
}
set orfs_vars  [readable [setting HANDOFF_ORFS_VARS] "platform settings"]
set database   [readable [setting HANDOFF_ODB] database]
set spef       [readable [setting HANDOFF_SPEF] SPEF]
set source_sdc [readable [setting HANDOFF_SDC] constraints]
set output     [setting HANDOFF_OUTPUT]
set helper     [setting HANDOFF_HELPER]
set macro_libs [expr {[info exists ::env(HANDOFF_MACRO_LIBS)] ? $::env(HANDOFF_MACRO_LIBS) : ""}]

# Names as the make rule gives them, for the header
set shown_database [expr {[info exists ::env(HANDOFF_SHOWN_ODB)] ? $::env(HANDOFF_SHOWN_ODB) : $database}]
set shown_spef     [expr {[info exists ::env(HANDOFF_SHOWN_SPEF)] ? $::env(HANDOFF_SHOWN_SPEF) : $spef}]
set shown_macros   [expr {[info exists ::env(HANDOFF_SHOWN_MACROS)] ? $::env(HANDOFF_SHOWN_MACROS) : $macro_libs}]

if { ![dict exists {slow 1 typical 1 fast 1} $corner] } {
  fail "unknown corner $corner"
}
set library_list [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]

# ============================================================================
# Session as sign-off builds it
# ============================================================================

# Libraries, the routed database and its extraction, then the constraints
# with the tree taken as built, clocks propagated and on-chip variation.
if { [catch { source $orfs_vars } message] || ![info exists ::env($library_list)] } {
  fail "the platform settings $orfs_vars give no $library_list"
}
suppress_message STA 1212
foreach library [concat [regexp -all -inline {\S+} $::env($library_list)] $macro_libs] {
  readable $library Liberty
  if { [catch { read_liberty $library } message] } {
    fail "read_liberty $library: $message"
  }
}

if { [catch { read_db $database } message] } {
  fail "read_db $database: $message"
}
set block_name [[ord::get_db_block] getName]
if { $block_name ne $level } {
  fail "$database holds $block_name, not $level"
}

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
  if { [catch { read_spef $::spef } message] } {
    fail "read_spef $::spef: $message"
  }
  sta::set_path_divider /
}
read_parasitics

# ---- constraints with the picks recorded --------------------------------------
# The SDC sources the helper itself, which defines at_mean_arrival afresh, so
# a copy of the SDC is read with the recorder installed on the same line.
namespace eval ::handoff {
  variable picked [dict create]
}

proc ::handoff::record_picks {} {
  rename ::at_mean_arrival ::handoff::at_mean_arrival
  proc ::at_mean_arrival { clock } {
    set words [::handoff::at_mean_arrival $clock]
    set name [lindex $words 1]
    set pin [expr {[llength $words] == 4 ? [sta::get_full_name [lindex $words 3]] : ""}]
    if { [dict exists $::handoff::picked $name] && [dict get $::handoff::picked $name] ne $pin } {
      error "at_mean_arrival $name gave [dict get $::handoff::picked $name] and then $pin"
    }
    dict set ::handoff::picked $name $pin
    return $words
  }
}

set stream [open $source_sdc]
set source_lines [split [read -nonewline $stream] \n]
close $stream

set helper_line {}
set instrumented {}
foreach line $source_lines {
  if { [regexp "^\\s*source\\s+[string map {. \\.} $helper]\\s*$" $line] } {
    lappend helper_line [expr {[llength $instrumented] + 1}]
    set line "$line; ::handoff::record_picks"
  }
  lappend instrumented $line
}
if { [llength $helper_line] > 1 } {
  fail "$source_sdc sources $helper more than once"
}
set work_sdc [file rootname $output].work.sdc
file mkdir [file dirname $output]
set stream [open $work_sdc w]
puts $stream [join $instrumented \n]
close $stream

set ::clock_tree_built 1
if { [catch { uplevel #0 [list source $work_sdc] } message] } {
  fail "$source_sdc: $message"
}
file delete $work_sdc
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A set_load in the SDC reaches the reduced nets only once the SPEF is read again
read_parasitics

# ============================================================================
# References
# ============================================================================

# The timer counts a referenced input delay from the late arrival of the
# rising clock at the pin for -max and from the early one for -min, and an
# output delay likewise, so both arrivals are written.
if { abs([sta::unit_scale time] - 1e-12) > 1e-18 } {
  fail "the session's time unit is not 1 ps"
}
sta::worst_slack_cmd max

set references {}
dict for {clock pin} $::handoff::picked {
  if { $pin eq "" } {
    dict set references $clock [list "" 0.0 0.0]
    continue
  }
  set object [get_pins $pin]
  set reaching [lmap one [get_property $object clocks] { get_name $one }]
  if { $reaching ne [list $clock] } {
    fail "$pin is reached by {$reaching}, not by $clock alone"
  }
  set early [get_property $object arrival_min_rise]
  set late  [get_property $object arrival_max_rise]
  foreach value [list $early $late] {
    if { ![string is double -strict $value] || abs($value) > 1e5 } {
      fail "no arrival of $clock at $pin"
    }
  }
  dict set references $clock [list $pin $early $late]
}

# ============================================================================
# Rewrite
# ============================================================================

# Each 'set NAME [at_mean_arrival CLOCK]' is dropped, and each delay given
# {*}$NAME becomes a plain -clock delay with the reference added. Any other
# use of the helper has no plain form and stops the run.
proc reference_term { command side clock } {
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  set array [expr {$side eq "max" ? "reference_late" : "reference_early"}]
  return "$sign \$${array}($clock)"
}

set banner_end 0
if { [regexp {^# =+$} [lindex $source_lines 0]] && [regexp {^# =+$} [lindex $source_lines 2]] } {
  set banner_end 3
}
set source_title [lindex $source_lines 1]
if { ![regexp {^# (\S+) : (.+)$} $source_title -> source_name description] } {
  fail "$source_sdc has no banner line '# NAME : DESCRIPTION'"
}

set variables [dict create]
set body {}
set rewritten 0
set number 0
foreach line $source_lines {
  incr number
  if { $number <= $banner_end } {
    continue
  }
  if { $number in $helper_line } {
    lappend body "@REFERENCES@"
    continue
  }
  if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> name clock] } {
    dict set variables $name $clock
    continue
  }
  foreach word {at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built SIGNOFF_ reference_early reference_late} {
    if { ![regexp {^\s*#} $line] && [string first $word $line] >= 0 } {
      fail "$source_sdc line $number has no plain form: $line"
    }
  }
  foreach {name clock} $variables {
    set pattern "^(\\s*)(set_input_delay|set_output_delay)(\\s+)\\{\\*\\}\\\$${name}(\\s+)-(max|min)(\\s+)(\\S+)(.*)$"
    if { [regexp $pattern $line -> indent command gap space side space2 delay rest] } {
      set term [reference_term $command $side $clock]
      set line "$indent$command$gap-clock $clock$space-$side$space2\[expr {$delay $term}\]$rest"
      incr rewritten
      break
    }
  }
  set words [regexp -all -inline {[\w$]+} $line]
  foreach name [dict keys $variables] {
    if { "\$$name" in $words } {
      fail "$source_sdc line $number uses \$$name outside a delay: $line"
    }
  }
  if { [regexp {^\s*(source|read_sdc|include)\s} $line] } {
    fail "$source_sdc line $number reads another file: $line"
  }
  lappend body $line
}
if { [dict size $variables] > 0 && $rewritten == 0 } {
  fail "$source_sdc sets references that no delay uses"
}
foreach {name clock} $variables {
  if { ![string match {$*} $clock] && ![dict exists $references $clock] } {
    fail "at_mean_arrival $clock was never called while the SDC was read"
  }
}

# ============================================================================
# Output
# ============================================================================

# Comment lines of at most 78 characters
proc paragraph { text } {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if { [string length "$line $word"] > 78 && $line ne "#" } {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

set rule "# [string repeat = 76]"
set output_name [file tail $output]
set macros_shown ""
foreach library $shown_macros {
  append macros_shown [expr {$library eq [lindex $shown_macros end] ? " and" : ","}] " $library"
}

set header [list $rule "# $output_name : $description, $corner corner" $rule ""]
lappend header {*}[paragraph "Written by scripts/handoff_sdc.tcl from $source_sdc, with\
  the port references resolved on $shown_database and $shown_spef, the\
  $library_list list of the platform$macros_shown, clocks propagated and\
  on-chip variation, as sign-off reads the level. Do not edit."]
lappend header "#"
lappend header {*}[paragraph "Read the SPEF after this file, and time with on-chip\
  variation and with recovery and removal checks."]

set block [list $rule "# Port references, $corner corner" $rule ""]
lappend block {*}[paragraph "Each port budget counts from its clock's arrival at the\
  register named here, which at_mean_arrival picked on the routed block. An input\
  delay adds the late arrival to its maximum and the early arrival to its minimum,\
  and an output delay subtracts them (ps). A clock that reaches no register of\
  this level counts from its port."]
lappend block ""
foreach clock [lsort [dict keys $references]] {
  lassign [dict get $references $clock] pin early late
  lappend block [expr {$pin eq "" ? "# $clock at its port" : "# $clock at $pin"}]
  lappend block [format "set %-28s %9.3f" "reference_early($clock)" $early]
  lappend block [format "set %-28s %9.3f" "reference_late($clock)" $late]
}

set text [join $header \n]\n
foreach line $body {
  if { $line eq "@REFERENCES@" } {
    append text [join $block \n]\n
  } else {
    append text $line\n
  }
}
append text "\n$rule\n# Clock tree\n$rule\n\n"
append text "# The references are arrivals on the built tree, which is timed as built\n"
append text "set_propagated_clock \[all_clocks\]\n"
regsub -all {\n{3,}} $text "\n\n" text

set stream [open $output w]
puts -nonewline $stream $text
close $stream

dict for {clock reference} $references {
  lassign $reference pin early late
  puts [format "reference %-10s %-45s early %9.3f late %9.3f" $clock [expr {$pin eq "" ? "(port)" : $pin}] $early $late]
}
puts "PASS handoff_sdc $level $mode $corner: $output, $rewritten delays with [dict size $references] references"

# ============================================================================
# check_stage.tcl : constraints, supplies and macros of a placed stage
# ============================================================================

# Reading the stage already stops on a constraint that matches nothing.
source flow/common/open_stage.tcl

set block    [ord::get_db_block]
set failures {}

# ---- constraints -----------------------------------------------------------
tee -variable setup_messages \
  {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}

# The spare flops' clock pins are tied low on purpose, so they alone are
# taken out of the unclocked list.
set spare_clocks [regexp -all -line {^\s+spare_\d+_\w+/CLK$} $setup_messages]
set remaining [regsub -all -line {^\s+spare_\d+_\w+/CLK\n?} $setup_messages {}]
regsub -line "^Warning: There (is|are) $spare_clocks unclocked register/latch pins?\\.\n?" $remaining {} remaining
if { [string trim $remaining] ne "" } {
  lappend failures "check_setup reports unconstrained or unclocked timing (see above)"
}

# ---- supplies --------------------------------------------------------------
global_connect

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      if { $open_supplies < 10 } {
        puts "Open supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  lappend failures "$open_supplies supply pins are not on a supply net"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" || [llength [$net getBTerms]] == 0 } {
    lappend failures "$net_name has no block pin"
  }
}

# ---- macros ----------------------------------------------------------------
# Every macro lies inside the core, on the manufacturing grid, and overlaps
# no other macro. Legalizing a copy of the standard cells then shows whether
# check_placement passes around them.
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro [$inst getName] is not inside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  if { [lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
    lappend failures "macro [$inst getName] is not fixed"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

detailed_placement
if { [catch {check_placement -verbose} message] } {
  lappend failures "check_placement after legalization: $message"
}

# ---- verdict ---------------------------------------------------------------
utl::info FLW 150 "[llength $macros] macros, [llength [$block getInsts]] instances checked."
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  utl::error FLW 151 "Stage check failed on [llength $failures] items."
}
utl::info FLW 152 "Stage check passed."

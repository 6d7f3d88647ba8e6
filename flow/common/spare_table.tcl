# ============================================================================
# spare_table.tcl : spare-cell table of a finished level
# ============================================================================

# Lists every spare cell of the final database by name, master, location
# and orientation, and stops if a cluster lost a member or a cell moved off
# its fixed site.

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    lappend spares $inst
  }
}
if { [llength $spares] == 0 } {
  utl::error FLW 156 "No spare cells in $::env(STAGE_INPUT)."
}

set table [open $::env(STAGE_OUTPUT) w]
puts $table "# Spare cells of [$block getName], written by flow/common/spare_table.tcl from [file tail $::env(STAGE_INPUT)]"
puts $table [format "%-26s %-26s %10s %10s %-6s %s" name master x_um y_um orient inputs]
set clusters [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  lassign [$inst getLocation] x y
  if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED} } {
    utl::error FLW 157 "Spare cell [$inst getName] is [$inst getPlacementStatus], not fixed."
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::error FLW 161 "Spare cell [$inst getName] has no supply on [[$iterm getMTerm] getName]."
    }
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
      lappend inputs [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
  }
  if { [lsearch -glob $inputs *=open] >= 0 } {
    utl::error FLW 158 "Spare cell [$inst getName] has an open input: $inputs."
  }
  puts $table [format "%-26s %-26s %10.3f %10.3f %-6s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] [join $inputs ,]]
  dict incr clusters [lindex [split [$inst getName] _] 1]
}
close $table

set sizes [lsort -unique [dict values $clusters]]
if { [llength $sizes] != 1 } {
  utl::error FLW 159 "Spare clusters differ in size: $clusters."
}
utl::info FLW 160 "Spare table: [dict size $clusters] clusters of $sizes cells, [llength $spares] cells."

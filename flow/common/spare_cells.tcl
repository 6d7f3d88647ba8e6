# ============================================================================
# spare_cells.tcl : spare-cell clusters for metal-only fixes
# ============================================================================

# Sourced after global placement, ahead of legalization. SPARE_CLUSTERS holds
# COUNT:PATTERN pairs. A pattern's clusters are spread over the placed cells
# whose instance names start with PATTERN followed by a dot, and "*" spreads
# them over every placed standard cell, so that each cluster lands where logic
# of that kind is dense. Each cluster holds one cell of every SPARE_MASTERS
# entry, with every input tied and every output open.

set block [ord::get_db_block]
set db    [ord::get_db]

set spare_masters {}
foreach name [regexp -all -inline {\S+} $::env(SPARE_MASTERS)] {
  set master [$db findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 153 "Spare master $name is not in the libraries."
  }
  lappend spare_masters $master
}
set tie_low  [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_high [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]

# ---- candidate cells -------------------------------------------------------
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isCore] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  if { [$inst getPlacementStatus] eq "NONE" || [string match TIE* [$master getName]] } {
    continue
  }
  lappend placed $inst
}

# ---- cluster sites ---------------------------------------------------------
# A group's cells are walked in bands of ten rows, east to west and back, and
# a cluster is put at every n-th cell of the walk.
set band  [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set width [[$block getDieArea] dx]

set sites {}
foreach entry [regexp -all -inline {\S+} $::env(SPARE_CLUSTERS)] {
  lassign [split $entry :] count pattern
  set keyed {}
  foreach inst $placed {
    if { $pattern ne "*" && ![string match "$pattern.*" [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$row * 2 * $width + ($row % 2 ? $x : $width - $x)}] $x $y]
  }
  if { [llength $keyed] < $count } {
    utl::error FLW 154 "Spare pattern $pattern matches [llength $keyed] placed cells, fewer than its $count clusters."
  }
  set walk [lsort -integer -index 0 $keyed]
  for { set index 0 } { $index < $count } { incr index } {
    set item [lindex $walk [expr {int(($index + 0.5) * [llength $walk] / $count)}]]
    lappend sites [list $pattern [lindex $item 1] [lindex $item 2]]
  }
}

# ---- clusters --------------------------------------------------------------
# The gates' inputs share one tie-low cell. The flop has its own tie cells,
# with its set and reset held inactive, and is left free of dont_touch
# because the tree builder stops on a dont_touch flop.
set core    [$block getCoreArea]
set listing [open $::env(LEVEL_BUILD)/spare_cells.txt w]
set cluster   0
set cells     0
set untouched {}
foreach site $sites {
  lassign $site pattern x y
  set prefix [format "spare_%02d" $cluster]

  set gate_tie [odb::dbInst_create $block $tie_low  ${prefix}_tie_low]
  set flop_tie [odb::dbInst_create $block $tie_low  ${prefix}_flop_tie_low]
  set set_tie  [odb::dbInst_create $block $tie_high ${prefix}_flop_tie_high]
  set gate_net [odb::dbNet_create $block ${prefix}_low]
  set flop_net [odb::dbNet_create $block ${prefix}_flop_low]
  set set_net  [odb::dbNet_create $block ${prefix}_flop_high]
  [$gate_tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $gate_net
  [$flop_tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $flop_net
  [$set_tie  findITerm [lindex $::env(TIEHI_CELL_AND_PORT) 1]] connect $set_net

  set members [list $gate_tie $flop_tie $set_tie]
  foreach master $spare_masters {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    set sequential [string match DFF* [$master getName]]
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if { !$sequential } {
        $iterm connect $gate_net
      } elseif { [$mterm getName] in {SETN RESETN} } {
        $iterm connect $set_net
      } else {
        $iterm connect $flop_net
      }
    }
    if { !$sequential } {
      lappend untouched $inst
    }
    lappend members $inst
  }
  lappend untouched $gate_tie $gate_net

  # Members start side by side at the site and are legalized with the rest.
  set span 0
  foreach inst $members {
    incr span [[$inst getMaster] getWidth]
  }
  set left [expr {min(max($x, [$core xMin]), [$core xMax] - $span)}]
  foreach inst $members {
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    set left [expr {$left + [[$inst getMaster] getWidth]}]
    puts $listing "[$inst getName] [[$inst getMaster] getName] $pattern"
    incr cells
  }
  incr cluster
}
close $listing

# Supplies are joined first, because global_connect skips dont_touch cells.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
utl::info FLW 155 "Spare cells: $cluster clusters, $cells cells."

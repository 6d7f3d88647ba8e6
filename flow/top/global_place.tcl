# ============================================================================
# global_place.tcl : rdi_top port buffers, global placement, scan chains
# ============================================================================

source flow/common/open_stage.tcl
source flow/top/scan_ports.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
reattach_partition_scan_outputs

# ---- channel blockages ---------------------------------------------------------
# Soft blockages keep the placer out of the channels between partitions,
# where cells would sit far from everything they drive.
if {$::env(TOP_CHANNEL_BLOCKAGES)} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdi_lane"} {
      lappend lanes [list [[$inst getBBox] yMin] [$inst getBBox]]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  for {set i 0} {$i < [llength $lanes] - 1} {incr i} {
    set lower [lindex $lanes $i 1]
    set upper [lindex $lanes [expr {$i + 1}] 1]
    set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] \
                    [$lower xMax] [$upper yMin]]
    $blockage setSoft
  }
}

# ---- port buffers --------------------------------------------------------------
# The top's own scan outputs have no driver until the stitch, so they are
# left out here and the stitch gives each a buffer of its own.
set unstitched {}
for {set bit 16} {$bit < 20} {incr bit} {
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  if {$net ne "NULL"} {
    lappend unstitched [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
  }
}
if {[llength $unstitched] > 0} {
  set_dont_touch $unstitched
}
buffer_ports -inputs -outputs
if {[llength $unstitched] > 0} {
  unset_dont_touch $unstitched
}

# East output buffers cannot sit beside their pins, which lie beyond the
# bank column. Each is held level with its pin on the column's west side
# during global placement, so the output registers gather there too.
set column_x [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set column_x [expr {min($column_x, [[$inst getBBox] xMin])}]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set keepout [expr {int($::env(TOP_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set held    {}
foreach bterm [$block getBTerms] {
  if {![string match rs* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set pin_y  [[$bterm getBBox] yCenter]
    set x [expr {$column_x - $keepout - [[$buffer getMaster] getWidth]}]
    set x [expr {$x - $x % [$site getWidth]}]
    set y [expr {$pin_y - $pin_y % [$site getHeight]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend held $buffer
  }
}

# ---- global placement ------------------------------------------------------------
# The bank keep-outs reach past the east core edge, and with them the placer
# diverges (GPL-0305). They are lifted for global placement only, since the
# rows are already cut back by the same width. Routability mode is left off
# too: its estimate over the partitions, where only M7 is free, also made
# the placer diverge, while global routing showed no overflow without it.
set halos {}
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend halos [list $inst [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    odb::dbBox_destroy $halo
  }
}

global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven

foreach entry $halos {
  odb::dbBox_create {*}$entry
}
foreach buffer $held {
  $buffer setPlacementStatus PLACED
}

# ---- scan chains -------------------------------------------------------------------
rename_scan_ports alias
source flow/common/scan_stitch.tcl
rename_scan_ports restore

# The chain listing names the top ports as the shared step saw them.
set listing [open $::env(LEVEL_BUILD)/scan_chains.txt r]
set text [read $listing]
close $listing
for {set bit 3} {$bit >= 0} {incr bit -1} {
  set text [string map [list "scan_in\[$bit\] scan_out\[$bit\]" \
                          "scan_in\[[expr {16 + $bit}]\] scan_out\[[expr {16 + $bit}]\]"] $text]
}
set listing [open $::env(LEVEL_BUILD)/scan_chains.txt w]
puts -nonewline $listing $text
close $listing

# Each chain's output buffer goes beside its south port, not at the east edge.
set core [$block getCoreArea]
for {set bit 0} {$bit < 4} {incr bit} {
  set buffer [$block findInst scan_out_buffer_$bit]
  set port   [$block findBTerm "scan_out\[[expr {16 + $bit}]\]"]
  set box    [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
}

# ---- partition pin drivers ---------------------------------------------------------
source flow/top/pin_drivers.tcl

# ---- spare cells -------------------------------------------------------------------
source flow/common/spare_cells.tcl

write_db $::env(STAGE_OUTPUT)

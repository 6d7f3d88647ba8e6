# ============================================================================
# global_place.tcl : rdi_lane timing-driven global placement and scan chains
# ============================================================================

source flow/common/open_stage.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE_CELLS)

# ---- netlist clean-up ------------------------------------------------------
# Synthesis buffers go before placement, and every port gets a buffer of its
# own, which also isolates the partition's pins from its internal loads.
remove_buffers

foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout $lib/$cell/$port
}

buffer_ports

# ---- global placement ------------------------------------------------------
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# ---- output buffers beside their pins ----------------------------------------
# The placer draws each output's port buffer towards the register that feeds
# it, and legalization then leaves it where the edge is free: on lane-9 up to
# 28 um from its pin (23 of 432 beyond 5 um), with up to 620 ohm of M3 and
# M4 between buffer and pin. That wire lies inside the partition's timing
# view, whose arcs drive the pin from a table of lumped load, so the top read
# hold at such an output up to 3.7 ps more pessimistic than flat timing
# (pack_word[105], func FF, top-10). Each output buffer therefore takes the
# free site nearest its pin, by pin order along the edge, and stays fixed
# through legalization and improve_placement (flow/lane/place.tcl), so that
# the rest is placed around it. Placing the buffers at their pins and legalizing them
# with the rest left them up to 10.9 um away (lane-10).
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# Sites that fixed cells (well taps) take, by row
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set row_y {}
foreach row $rows {
  lappend row_y [lindex [$row getOrigin] 1]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED} } {
    continue
  }
  set bbox [$inst getBBox]
  for {set x [$bbox xMin]} {$x < [$bbox xMax]} {incr x $site_width} {
    dict set taken [list [$bbox yMin] $x] 1
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [string match {scan_out\[*\]} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if { $driver eq "NULL" || [llength [$net getITerms]] != 1 } {
    utl::error FLW 190 "output [$bterm getName] is not driven by a port buffer of its own."
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  lappend port_buffers [list [expr {([$pin yMin] + [$pin yMax]) / 2}] [expr {([$pin xMin] + [$pin xMax]) / 2}] [$driver getInst]]
}
set furthest 0.0
foreach entry [lsort -integer -index 0 $port_buffers] {
  lassign $entry pin_y pin_x inst
  set width [[$inst getMaster] getWidth]
  set sites [expr {($width + $site_width - 1) / $site_width}]
  set best {}
  foreach row $rows y $row_y {
    set height [[$row getSite] getHeight]
    set dy [expr {abs($y + $height / 2 - $pin_y)}]
    if { $best ne "" && $dy >= [lindex $best 0] } {
      continue
    }
    # Row sites from the one nearest the pin inward
    set first [lindex [$row getOrigin] 0]
    set count [$row getSiteCount]
    set last [expr {$first + ($count - $sites) * $site_width}]
    set start [expr {max($first, min($last, $first + (($pin_x - $width / 2 - $first) / $site_width) * $site_width))}]
    for {set x $start} {$x >= $first && abs($x - $start) <= 20 * $site_width} {incr x -$site_width} {
      set cost [expr {$dy + abs($x + $width / 2 - $pin_x)}]
      if { $best ne "" && $cost >= [lindex $best 0] } {
        break
      }
      set free 1
      for {set k 0} {$k < $sites} {incr k} {
        if { [dict exists $taken [list $y [expr {$x + $k * $site_width}]]] } {
          set free 0
          break
        }
      }
      if { $free } {
        set best [list $cost $x $y $row]
        break
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 192 "no free site beside the pin of [$inst getName]."
  }
  lassign $best cost x y row
  for {set k 0} {$k < $sites} {incr k} {
    dict set taken [list $y [expr {$x + $k * $site_width}]] 1
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set furthest [expr {max($furthest, $cost / 1000.0)}]
}
utl::info FLW 191 [format "%d output buffers fixed beside their pins, the furthest %.2f um from its pin." \
  [llength $port_buffers] $furthest]
estimate_parasitics -placement

# ---- scan chains -----------------------------------------------------------
source flow/common/scan_stitch.tcl

# ---- spare cells -----------------------------------------------------------
source flow/common/spare_cells.tcl

write_db $::env(STAGE_OUTPUT)

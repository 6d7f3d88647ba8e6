# ============================================================================
# pin_drivers.tcl : one fixed driver beside each partition control input
# ============================================================================

# Sourced by flow/top/global_place.tcl after the scan stitch. The partition's
# timing view is one Liberty cell for all four placements, written at one
# input transition a pin: the mean over the four partitions of what the
# routed top delivers there (constraints/rdi_view_transitions.tsv). Where the
# top's own repair leaves a different last driver and wire in front of each
# partition, one partition sees a faster edge than the mean and reads hold
# through the view kinder than flat timing: on top-13, scan_en of u_lane0 saw
# a transition 15 ps apart from the fastest to the slowest partition, and
# its hold read 3.2 ps kinder through the view (shift, SS). Each control
# input listed in TOP_PIN_DRIVER_PINS therefore gets a driver of its own,
# one cell of TOP_PIN_DRIVER_CELL, on the free site nearest the pin outside
# the partition's halo. The driver stays on that site (FIRM) and its net to
# the pin is dont_touch for every later stage, so repair inserts its buffers
# ahead of the driver, and each partition sees the same cell, wire and load
# at the pin, in every build. The driver itself is not dont_touch: repair
# that buffers the net into it stops at a dont_touch load (RSZ-3006, on
# test_mode's net, first try of top-14), so sizing may change it, which
# the top's final report counts (FLW 224). The views are written at the
# transitions these drivers give (make view-slews-driven). The lane inputs
# from the west ports (lane_mdiff, lane_hard, lane_valid, rst_lane_n), the
# clocks and test_mode (constant in both modes) are not listed.

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set master [$db findMaster $::env(TOP_PIN_DRIVER_CELL)]
if { $master eq "NULL" } {
  utl::error FLW 220 "Pin driver cell $::env(TOP_PIN_DRIVER_CELL) is not in the libraries."
}
set in_term  [lindex $::env(TOP_PIN_DRIVER_PORTS) 0]
set out_term [lindex $::env(TOP_PIN_DRIVER_PORTS) 1]
set halo     [expr {int(round($::env(TOP_MACRO_HALO) * $dbu))}]
set width    [$master getWidth]

# Rows by height, and the sites that fixed cells (taps) already take
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set site_width [[[lindex $rows 0] getSite] getWidth]
set sites [expr {($width + $site_width - 1) / $site_width}]
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock] } {
    continue
  }
  set bbox [$inst getBBox]
  for {set x [$bbox xMin]} {$x < [$bbox xMax]} {incr x $site_width} {
    dict set taken [list [$bbox yMin] $x] 1
  }
}

# Nearest free run of sites east of x_min, by pin height and distance
proc pin_driver_site { rows taken x_min pin_x pin_y sites site_width width } {
  set best {}
  foreach row $rows {
    lassign [$row getOrigin] row_x y
    set height [[$row getSite] getHeight]
    set dy [expr {abs($y + $height / 2 - $pin_y)}]
    if { $best ne "" && $dy >= [lindex $best 0] } {
      continue
    }
    set count [$row getSiteCount]
    set row_end [expr {$row_x + ($count - $sites) * $site_width}]
    if { $row_end < $x_min || $row_x > $x_min + 40 * $site_width } {
      continue
    }
    set start [expr {max($row_x, $row_x + (($x_min - $row_x + $site_width - 1) / $site_width) * $site_width)}]
    for {set x $start} {$x <= $row_end && $x - $start <= 40 * $site_width} {incr x $site_width} {
      set cost [expr {$dy + abs($x - $pin_x)}]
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
  return $best
}

set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rdi_lane" } {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set drivers {}
set furthest 0.0
foreach lane $lanes {
  set lane_box [$lane getBBox]
  set listed {}
  foreach iterm [$lane getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach pattern $::env(TOP_PIN_DRIVER_PINS) {
      if { [string match $pattern $name] } {
        lappend listed [list [$iterm getBBox] $name $iterm]
        break
      }
    }
  }
  # Pins in order up the edge, so each partition's drivers are placed alike
  set listed [lsort -command {apply {{a b} {expr {[[lindex $a 0] yMin] - [[lindex $b 0] yMin]}}}} $listed]
  foreach entry $listed {
    lassign $entry pin_box name iterm
    if { 2 * [$pin_box xMin] < [$lane_box xMin] + [$lane_box xMax] } {
      utl::error FLW 221 "[$lane getName]/$name is not on the partition's east edge."
    }
    set pin_x [$pin_box xMax]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best [pin_driver_site $rows $taken [expr {[$lane_box xMax] + $halo}] $pin_x $pin_y $sites $site_width $width]
    if { $best eq "" } {
      utl::error FLW 222 "No free site beside [$lane getName]/$name."
    }
    lassign $best cost x y row
    for {set k 0} {$k < $sites} {incr k} {
      dict set taken [list $y [expr {$x + $k * $site_width}]] 1
    }
    set label [string map {[ _ ] ""} "[$lane getName]_$name"]
    set net     [$iterm getNet]
    set driver  [odb::dbInst_create $block $master pin_driver_$label]
    set pin_net [odb::dbNet_create $block pin_driver_${label}_net]
    $iterm disconnect
    $iterm connect $pin_net
    [$driver findITerm $in_term] connect $net
    [$driver findITerm $out_term] connect $pin_net
    $driver setOrient [$row getOrient]
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    lappend drivers [list $driver $pin_net]
    set furthest [expr {max($furthest, double($cost) / $dbu)}]
  }
}

global_connect
foreach entry $drivers {
  lassign $entry driver pin_net
  $pin_net setDoNotTouch 1
}
utl::info FLW 223 [format "%d partition pin drivers (%s), the furthest %.2f um from its pin." \
  [llength $drivers] $::env(TOP_PIN_DRIVER_CELL) $furthest]

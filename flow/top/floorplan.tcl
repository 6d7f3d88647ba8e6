# ============================================================================
# floorplan.tcl : rdi_top outline, macros, pins and taps
# ============================================================================

source flow/common/open_stage.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu_value} {
  return [ord::dbu_to_microns $dbu_value]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ---- sizes from the views ------------------------------------------------------
set lane_master [$db findMaster rdi_lane]
set lane_width  [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set bank_master [$db findMaster fakeram7_64x256]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set site        [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# ---- plan (um) -------------------------------------------------------------------
set west_strip    $::env(TOP_WEST_STRIP)
set logic_width   $::env(TOP_LOGIC_WIDTH)
set core_margin   $::env(TOP_CORE_MARGIN)
set bank_gap      $::env(TOP_BANK_GAP)
set channel       $::env(TOP_CHANNEL)
set macro_halo    $::env(TOP_MACRO_HALO)
set bank_count    12

# Block origins sit on 0.192 um, the common period of the M4 and M6 tracks,
# so that the block's own pins stay on the top's tracks.
set block_grid 0.192

# ---- outline -------------------------------------------------------------------
# The die is frozen at the outline that the first placement derived. A
# partition that grows must fit the logic region, never widen the die.
set die_width   $::env(TOP_DIE_WIDTH)
set die_height  $::env(TOP_DIE_HEIGHT)
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set logic_width [expr {$core_width - $west_strip - $lane_width - $bank_width}]
if { $logic_width < $::env(TOP_LOGIC_WIDTH) - 2 * $site_width || \
     $core_height < $bank_count * $bank_height + ($bank_count - 1) * $bank_gap } {
  utl::error FLW 130 [format "Blocks do not fit the frozen die: logic region %.3f um wide" $logic_width]
}
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

# ---- lane partitions -------------------------------------------------------------
# Lane 0 is the southern one, and the stack is centred on the die.
set channel    [snap_down $channel $block_grid]
set stack      [expr {4 * $lane_height + 3 * $channel}]
set lane_x     [snap_up [expr {$core_x0 + $west_strip}] $block_grid]
set lane_y0    [snap_down [expr {($die_height - $stack) / 2.0}] $block_grid]
set lane_ys {}
for {set lane 0} {$lane < 4} {incr lane} {
  set y [snap_down [expr {$lane_y0 + $lane * ($lane_height + $channel)}] $block_grid]
  place_inst -name u_lane$lane -origin [list $lane_x $y] -orientation R0 -status FIRM
  lappend lane_ys $y
}

# ---- bank column -------------------------------------------------------------------
# Banks are found by master and ordered by lane and bank, then stacked from
# the south against the east core edge with their pins facing west.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  if {![regexp {u_lines(\d+)\.u_bank(\d+)\.u_ram$} [$inst getName] -> lane bank]} {
    error "floorplan: unexpected bank instance [$inst getName]"
  }
  lappend banks [list [expr {3 * $lane + $bank}] [$inst getName]]
}
if {[llength $banks] != $bank_count} {
  error "floorplan: found [llength $banks] banks, expected $bank_count"
}
set banks [lsort -integer -index 0 $banks]

# Abutted banks left no room for the read-data wire of a bank's top pin
# beside the next bank's obstruction (11 M4 spacing markers in top-4), so
# the banks stand apart and the column is centred in the core.
set column  [expr {$bank_count * $bank_height + ($bank_count - 1) * $bank_gap}]
set bank_x  [expr {$core_x1 - $bank_width}]
set bank_y0 [snap_up [expr {$core_y0 + ($core_height - $column) / 2.0}] 0.048]
set halo [expr {round($macro_halo / [ord::dbu_to_microns 1])}]
foreach entry $banks {
  lassign $entry index name
  set y [expr {$bank_y0 + $index * ($bank_height + $bank_gap)}]
  place_inst -name $name -origin [list $bank_x $y] -orientation R0 -status FIRM
  odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
}

# ---- pin helpers -------------------------------------------------------------------
# Free tracks keep clear of the supply strap pairs of that layer. The grid
# offset places the centre of the first strap, counted from the core edge.
proc free_tracks {layer_name low high origin offset width spacing pitch keepout} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set half  [expr {[ord::dbu_to_microns [$layer getWidth]] / 2.0}]
  set band  [expr {2 * $width + $spacing}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set tracks {}
  foreach position $positions {
    set centre [ord::dbu_to_microns $position]
    if {$centre < $low || $centre > $high} {
      continue
    }
    set phase [expr {fmod($centre - $origin - $offset + $width / 2.0, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    if {$phase - $half >= $band + $keepout && $phase + $half <= $pitch - $keepout} {
      lappend tracks $centre
    }
  }
  return $tracks
}

proc spread {names tracks} {
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "floorplan: $count pins for [llength $tracks] free tracks"
  }
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set pick [expr {int(($i + 0.5) * [llength $tracks] / $count)}]
    lappend result [lindex $names $i] [lindex $tracks $pick]
  }
  return $result
}

proc place_edge_pin {name layer side position} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set depth 0.240
  switch $side {
    west  { set location [list [expr {$depth / 2}] $position]
            set size [list $depth $width] }
    east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] $position]
            set size [list $depth $width] }
    south { set location [list $position [expr {$depth / 2}]]
            set size [list $width $depth] }
    north { set location [list $position [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]]
            set size [list $width $depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# ---- west pins ---------------------------------------------------------------------
# Each lane port is level with the partition pin that it feeds, on the same
# layer, so the west strip carries straight wires and port buffers only.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^lane(\d)_(.*)$} $name -> lane rest]} {
    set pin lane_$rest
  } elseif {[regexp {^clk_lane(\d)$} $name -> lane]} {
    set pin clk_lane
  } elseif {[regexp {^rst_lane(\d)_n$} $name -> lane]} {
    set pin rst_lane_n
  } else {
    continue
  }
  set iterm [[$block findInst u_lane$lane] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "floorplan: u_lane$lane has no pin $pin"
  }
  set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set box   [$iterm getBBox]
  set y     [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_edge_pin $name $layer west $y
}

# ---- east pins ---------------------------------------------------------------------
# Lane l leaves level with its banks 3l to 3l+2, symbol by symbol from the
# south, on M6 tracks between the strap pairs that cross the bank column.
set m6_strap [list $::env(PDN_M6_OFFSET) $::env(PDN_M6_WIDTH) $::env(PDN_M6_SPACING) \
                $::env(PDN_M6_PITCH) 0.100]
set centre [expr {$bank_y0 + $bank_count * $bank_height / 2.0}]
set gap 1.0
for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  for {set symbol 0} {$symbol < 20} {incr symbol} {
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend names "rs${lane}_sym\[[expr {10 * $symbol + $bit}]\]"
    }
    for {set bit 0} {$bit < 3} {incr bit} {
      lappend names "rs${lane}_rel\[[expr {3 * $symbol + $bit}]\]"
    }
  }
  set low  [expr {$bank_y0 + 3 * $lane * $bank_height + $gap}]
  set high [expr {$bank_y0 + 3 * ($lane + 1) * $bank_height - $gap}]
  set tracks [free_tracks M6 $low $high $core_y0 {*}$m6_strap]
  foreach {name y} [spread $names $tracks] {
    place_edge_pin $name M6 east $y
  }
}

set names [concat [bus_bits rs_valid 4] rs_frame]
set tracks [free_tracks M6 [expr {$centre - $gap}] [expr {$centre + $gap}] $core_y0 {*}$m6_strap]
foreach {name y} [spread $names $tracks] {
  place_edge_pin $name M6 east $y
}

# ---- north and south pins --------------------------------------------------------
# Both edges use M5 tracks clear of the M5 straps, over the top logic region
# except for the partition scan ports, which sit under the stack.
set m5_strap [list $::env(PDN_M5_OFFSET) $::env(PDN_M5_WIDTH) $::env(PDN_M5_SPACING) \
                $::env(PDN_M5_PITCH) 0.100]
set logic_low  [expr {$lane_x + $lane_width + $macro_halo}]
set logic_high [expr {$bank_x - $macro_halo}]

set names [concat reg_req reg_write [bus_bits reg_addr 12] [bus_bits reg_wdata 32] \
             reg_ack [bus_bits reg_rdata 32]]
set tracks [free_tracks M5 $logic_low $logic_high $core_x0 {*}$m5_strap]
foreach {name x} [spread $names $tracks] {
  place_edge_pin $name M5 north $x
}

set names {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set tracks [free_tracks M5 [expr {$lane_x + 2}] [expr {$lane_x + $lane_width - 2}] $core_x0 {*}$m5_strap]
foreach {name x} [spread $names $tracks] {
  place_edge_pin $name M5 south $x
}

set names {}
for {set bit 16} {$bit < 20} {incr bit} {
  lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend names scan_en test_mode rst_core_n clk_core clk_scan clk_mgmt rst_mgmt_n
set tracks [free_tracks M5 $logic_low $logic_high $core_x0 {*}$m5_strap]
foreach {name x} [spread $names $tracks] {
  place_edge_pin $name M5 south $x
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: pin [$bterm getName] was not placed"
  }
}

# ---- taps ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ---- report --------------------------------------------------------------------------
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open $::env(LEVEL_REPORTS)/2_1_floorplan.txt w]
puts $report [format "%-26s %10.3f x %8.3f um  %10.1f um2" die $die_width $die_height \
                [expr {$die_width * $die_height}]]
puts $report [format "%-26s %10.3f x %8.3f um  %10.1f um2" core $core_width $core_height \
                [expr {$core_width * $core_height}]]
set channels {}
for {set lane 1} {$lane < 4} {incr lane} {
  lappend channels [format %.3f [expr {[lindex $lane_ys $lane] - [lindex $lane_ys [expr {$lane - 1}]] - $lane_height}]]
}
puts $report [format "%-26s %s um" channels $channels]
puts $report [format "%-26s %10d" "top cells" $cells]
puts $report [format "%-26s %10.1f um2" "top cell area" $cell_area]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [format "%-26s %10.3f %10.3f  %s" [$inst getName] [microns [$box xMin]] \
                      [microns [$box yMin]] [$inst getOrient]]
  }
}
puts $report [join [lsort -dictionary $macros] "\n"]
close $report

# ---- partition scan outputs --------------------------------------------------------
source flow/top/scan_ports.tcl
detach_partition_scan_outputs

write_db $::env(STAGE_OUTPUT)

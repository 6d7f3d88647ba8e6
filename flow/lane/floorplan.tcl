# ============================================================================
# floorplan.tcl : rdi_lane die, rows, taps and pins
# ============================================================================

source flow/common/open_stage.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- clock gate names ------------------------------------------------------
# Each gate is named after the register group that it clocks, for instance
# u_eb.entry[3]_clock_gate, so that reports and constraints can find it.
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [[$iterm getInst] getName]
    }
  }
  set loads  [lsort $loads]
  set first  [lindex $loads 0]
  set last   [lindex $loads end]
  set length 0
  while { $length < [string length $first] && \
          [string index $first $length] eq [string index $last $length] } {
    incr length
  }
  $inst rename "[string trimright [string range $first 0 [expr {$length - 1}]] {[._\\}]_clock_gate"
}

# ---- core and die ----------------------------------------------------------
# Every DFFHQN flop is counted at the area of its SDFH twin, because the scan
# step swaps all but the synchronisers after the die is fixed.
set scan_area [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] * \
                     [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getHeight]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match DFFHQN* [$master getName]] } {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set cell_area [expr {$cell_area / ($dbu * $dbu)}]

# The outline is frozen. Both core edges fall on the site and track grids.
set margin      $::env(CORE_MARGIN)
set die_width   $::env(PARTITION_DIE_WIDTH)
set die_height  $::env(PARTITION_DIE_HEIGHT)
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)

# ---- taps ------------------------------------------------------------------
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME)

# ---- pin order -------------------------------------------------------------
# West, south to north: symbols 0 to 9, then the lane clock, reset and valid
# in the middle, then symbols 10 to 19. Every hard bit is followed by its
# three metric bits, so a symbol's 40 pins sit together.
proc symbol_pins { first last } {
  set pins {}
  for { set s $first } { $s <= $last } { incr s } {
    for { set j 0 } { $j < 10 } { incr j } {
      set bit [expr {10 * $s + $j}]
      lappend pins "lane_hard\[$bit\]"
      for { set k 0 } { $k < 3 } { incr k } {
        lappend pins "lane_mdiff\[[expr {3 * $bit + $k}]\]"
      }
    }
  }
  return $pins
}

set west_pins [concat [symbol_pins 0 9] {rst_lane_n clk_lane lane_valid} [symbol_pins 10 19]]

# East, south to north: test ports, word 0 with its flags, the core clock and
# the other core-side controls in the middle, then word 1 with its flags.
proc bus_pins { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set word_bits [expr {[llength [bus_pins pack_word*]] / 2}]
set word0 {}
set word1 {}
foreach name [bus_pins pack_word*] {
  regexp {\[(\d+)\]} $name -> bit
  if { $bit < $word_bits } {
    lappend word0 $name
  } else {
    lappend word1 $name
  }
}
set flags [bus_pins pack_flags*]

set east_pins [concat \
  {clk_scan test_mode scan_en} [bus_pins scan_in*] [bus_pins scan_out*] \
  $word0 [lrange $flags 0 7] \
  [bus_pins frame_phase*] [bus_pins config_*] {rst_core_n clk_core} \
  pack_marker [bus_pins status_*] \
  $word1 [lrange $flags 8 end]]

set all_pins {}
foreach bterm [$block getBTerms] {
  lappend all_pins [$bterm getName]
}
if { [lsort [concat $west_pins $east_pins]] ne [lsort $all_pins] } {
  utl::error FLW 101 "The pin order lists do not hold every port exactly once."
}

# ---- pin placement ---------------------------------------------------------
# Pins alternate between M4 and M6 tracks along the full core height. An M6
# slot that would run into a supply strap moves to M4.
set tech [[ord::get_db] getTech]
foreach layer {M4 M6} {
  lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternY 0] origin count step
  set tracks($layer) [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
  set width($layer)  [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
}
set pin_depth 0.240
set strap_offset [expr {$margin + $::env(PDN_M6_OFFSET)}]
set strap_pitch  $::env(PDN_M6_PITCH)
set strap_clear  [expr {$::env(PDN_M6_WIDTH) / 2 + 0.1}]

proc place_side { pins side } {
  global tracks width pin_depth margin core_height die_width
  global strap_offset strap_pitch strap_clear
  set count [llength $pins]
  set step  [expr {$core_height / ($count - 1)}]
  array set used {}
  set index 0
  foreach name $pins {
    set y     [expr {$margin + $index * $step}]
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set phase [expr {fmod($y - $strap_offset + 100 * $strap_pitch, $strap_pitch)}]
    if { $layer eq "M6" && ($phase < $strap_clear || $phase > $strap_pitch - $strap_clear) } {
      set layer M4
    }
    lassign $tracks($layer) offset pitch
    set track [expr {round(($y - $offset) / $pitch)}]
    while { [info exists used($layer,[expr {$track - 1}])] || [info exists used($layer,$track)] || \
            [info exists used($layer,[expr {$track + 1}])] } {
      incr track
    }
    set used($layer,$track) 1
    set y [expr {$offset + $track * $pitch}]
    set x [expr {$side eq "west" ? $pin_depth / 2 : $die_width - $pin_depth / 2}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $pin_depth $width($layer)] -force_to_die_boundary
    incr index
  }
}

place_side $west_pins west
place_side $east_pins east

write_db $::env(STAGE_OUTPUT)

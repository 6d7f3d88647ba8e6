# ============================================================================
# scan_stitch.tcl : scan chains by location, one clock a chain
# ============================================================================

# Sourced after global placement. SCAN_CHAIN_CLOCKS names the clock of each
# chain in port order, so that no chain crosses between clock trees and no
# lockup latch is needed. The chains use scan_in and scan_out bits from
# SCAN_FIRST_CHAIN upwards, so a level's own chains can follow those of its
# partitions.

set block [ord::get_db_block]
set chain_clocks [regexp -all -inline {\S+} $::env(SCAN_CHAIN_CLOCKS)]

# ---- flops by clock --------------------------------------------------------
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}

set grouped 0
foreach clock [lsort -unique $chain_clocks] {
  set flops($clock) {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops($clock) $inst
    }
  }
  incr grouped [llength $flops($clock)]
}
if { $grouped != [llength $scan_flops] } {
  utl::error FLW 130 "Chain clocks reach $grouped of [llength $scan_flops] scan flops."
}

# ---- synchroniser stages ----------------------------------------------------
# Each synchroniser's second stage follows its first on the chain, so that a
# first stage drives nothing but its own second stage, and no chain ends on a
# first stage.
set second_stage [dict create]
set registers [open $::env(SCAN_REGISTERS) r]
while { [gets $registers line] >= 0 } {
  lassign $line name module
  if { $module eq "rdi_sync" && [regexp {^(.*)\.meta(\[\d+\])?_reg$} $name -> prefix bit] } {
    set escape {[ \\[ ] \\]}
    dict set second_stage [string map $escape $name] [string map $escape "$prefix.q${bit}_reg"]
  }
}
close $registers

# ---- order by location -----------------------------------------------------
# Each clock's flops are walked in bands of 20 rows, east to west in even
# bands and back in odd ones, and the walk is cut into that clock's chains.
set band  [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set width [[$block getDieArea] dx]

foreach clock [lsort -unique $chain_clocks] {
  set keyed {}
  foreach inst $flops($clock) {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$row * 2 * $width + ($row % 2 ? $x : $width - $x)}] $inst]
  }

  set followers [dict values $second_stage]
  set walk {}
  foreach item [lsort -integer -index 0 $keyed] {
    set inst [lindex $item 1]
    set name [$inst getName]
    if { [lsearch -exact $followers $name] >= 0 } {
      continue
    }
    lappend walk $inst
    if { [dict exists $second_stage $name] } {
      set follower [$block findInst [dict get $second_stage $name]]
      if { $follower eq "NULL" || [lsearch -exact $flops($clock) $follower] < 0 } {
        utl::error FLW 150 "Synchroniser stage $name has no second stage on $clock."
      }
      lappend walk $follower
    }
  }
  if { [llength $walk] != [llength $flops($clock)] } {
    utl::error FLW 151 "The $clock walk holds [llength $walk] of [llength $flops($clock)] flops."
  }

  # A cut that would end a chain on a first stage moves one flop later.
  set chains [lsearch -all -exact $chain_clocks $clock]
  set size   [expr {int(ceil([llength $walk] / double([llength $chains])))}]
  set start  0
  foreach index $chains {
    set end [expr {min($start + $size, [llength $walk]) - 1}]
    if { $index == [lindex $chains end] } {
      set end [expr {[llength $walk] - 1}]
    } elseif { [dict exists $second_stage [[lindex $walk $end] getName]] } {
      incr end
    }
    set order($index) [lrange $walk $start $end]
    if { [dict exists $second_stage [[lindex $order($index) end] getName]] } {
      utl::error FLW 152 "Chain $index would end on synchroniser stage [[lindex $order($index) end] getName]."
    }
    set start [expr {$end + 1}]
  }
}

# ---- stitch ----------------------------------------------------------------
# SDFH has only QN, so every stage inverts the shifted data.
set port_buffer [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]

# A port buffer starts at the core point nearest its pin and is legalized later.
proc place_beside { buffer port } {
  set core [[ord::get_db_block] getCoreArea]
  set pin  [[lindex [$port getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set listing [open $::env(LEVEL_BUILD)/scan_chains.txt w]
for { set index 0 } { $index < [llength $chain_clocks] } { incr index } {
  set bit      [expr {$first_chain + $index}]
  set in_port  [$block findBTerm "scan_in\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  set port_net [$in_port getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $in_port connect $port_net
  }

  # Each chain enters and leaves through a buffer of its own beside its port.
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$bit"]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_net_$bit"]
  [$buffer findITerm Y] connect $net
  place_beside $buffer $in_port

  puts $listing "chain $bit [lindex $chain_clocks $index] [llength $order($index)] scan_in\[$bit\] scan_out\[$bit\]"
  foreach inst $order($index) {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_QN"]
      $output connect $net
    }
    puts $listing "  [string map {\\ {}} [$inst getName]]"
  }

  set old_net [$out_port getNet]
  $out_port disconnect
  if { $old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
    odb::dbNet_destroy $old_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_net_$bit"]
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  place_beside $buffer $out_port

  utl::info FLW 131 "Scan chain $bit on [lindex $chain_clocks $index]: [llength $order($index)] flops."
}
close $listing

global_connect

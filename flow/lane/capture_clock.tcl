# ============================================================================
# capture_clock.tcl : early lane clock branch for capture registers
# ============================================================================

# Sourced ahead of clock_tree_synthesis; attach_capture_clock follows it. The
# west data reaches the partition pins with clk_lane, so the 801 capture
# registers take a short branch from the multiplexer output instead of the
# balanced lane tree. The branch is kept off the net while the main tree is
# built, so that the tree builder neither balances it against the other lane
# registers nor buffers it again. A second clock_tree_synthesis for the branch
# alone stops with CTS-0065, so its buffers are placed here.

set capture_block [ord::get_db_block]
set capture_mux   [$capture_block findInst u_clock_mux_lane.u_mux]
set capture_root_net [[$capture_mux findITerm Y] getNet]

# ---- lane multiplexer beside clk_lane ----------------------------------------
# The tree builder otherwise moves the multiplexer to about 32 um from the
# pin, which puts 26 ps (slow) on the branch. Two rows below the pin, fixed.
set capture_pin [[$capture_block findBTerm clk_lane] getBBox]
set capture_site [[lindex [$capture_block getRows] 0] getSite]
$capture_mux setLocation [expr { 28 * [$capture_site getWidth] }] \
  [expr { ([$capture_pin yMin] / [$capture_site getHeight] - 2) * [$capture_site getHeight] }]
$capture_mux setPlacementStatus FIRM

# ---- capture register clock pins -------------------------------------------
set capture_order {}
foreach iterm [$capture_root_net getITerms] {
  set inst [$iterm getInst]
  if { [string match u_capture.* [$inst getName]] && [[$inst getMaster] isSequential] } {
    lappend capture_order [list [lindex [$inst getLocation] 1] $iterm]
  }
}
if { [llength $capture_order] != 801 } {
  utl::error FLW 120 "Expected 801 capture clock pins on [$capture_root_net getName], found [llength $capture_order]"
}
set capture_order [lsort -integer -index 0 $capture_order]

# ---- branch buffers ----------------------------------------------------------
# Each buffer drives a new net of its own name and sits at the centre of its loads.
proc capture_buffer { name master loads } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# ---- leaves, middles and root ----------------------------------------------------
# Leaves take 20 registers each in bands up the capture column, and four
# middle buffers 11 leaves each. Without the middle level the branch is 6 ps
# earlier, and the lane skew 83.5 ps, over its 80 ps target.
set capture_leaves {}
for { set first 0 } { $first < [llength $capture_order] } { incr first 20 } {
  set loads {}
  foreach entry [lrange $capture_order $first [expr { $first + 19 }]] {
    lappend loads [lindex $entry 1]
  }
  lappend capture_leaves [capture_buffer capture_clock_leaf_[llength $capture_leaves] \
    BUFx8_ASAP7_75t_SL $loads]
}
set capture_middles {}
for { set first 0 } { $first < [llength $capture_leaves] } { incr first 11 } {
  lappend capture_middles [capture_buffer capture_clock_middle_[llength $capture_middles] \
    BUFx12f_ASAP7_75t_SL [lrange $capture_leaves $first [expr { $first + 10 }]]]
}
set capture_root [capture_buffer capture_clock $::env(CTS_ROOT_BUFFER) $capture_middles]
global_connect

# ---- branch on the multiplexer, after the main tree ----------------------------
proc attach_capture_clock {} {
  $::capture_root connect $::capture_root_net
}

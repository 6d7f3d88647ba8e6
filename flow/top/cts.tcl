# ============================================================================
# cts.tcl : rdi_top core trunks, leaf trees and hold repair
# ============================================================================

source flow/common/open_stage.tcl
source flow/top/clock_trunk.tcl

# Placement gave the top's registers the partition's insertion as ideal
# latency. The trees measured below must see their own arrivals instead.
unset_clock_latency [all_registers -clock_pins]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_south [expr {double([$core yMin]) / $dbu}]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires are estimated on M5, where the trunks and trees are routed.
set_wire_rc -clock -layer M5

set trunk_buffer $::env(CLOCK_TRUNK_BUFFER)
set pitch        $::env(CLOCK_TRUNK_PITCH)
set ::clock_trunk_cells {}

proc port_location { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Clock roots
# ============================================================================

# Synthesis may leave the multiplexers far up the die beside their registers.
# They are moved to their ports and made SLVT, so that both trunks start at
# the south edge. The scan clock gate that feeds them moves along.
set root_cells {}
foreach clock_net {core_clock mgmt_clock} {
  lappend root_cells [[[$block findNet $clock_net] getFirstOutput] getInst]
}
foreach iterm [[$block findNet clk_scan] getITerms] {
  if { ![[[$iterm getInst] getMaster] isBlock] && [[$iterm getInst] getName] ni [lmap cell $root_cells {$cell getName}] } {
    lappend root_cells [$iterm getInst]
  }
}
lassign [port_location clk_core] root_x root_y
set offset 0
foreach cell $root_cells {
  set master [$cell getMaster]
  set twin [regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL}]
  if { $twin ne [$master getName] } {
    $cell swapMaster [$db findMaster $twin]
  }
  $cell setLocation [expr {round(($root_x - 8.0 - $offset) * $dbu)}] [expr {round(($core_south + 2.0) * $dbu)}]
  $cell setPlacementStatus PLACED
  set offset [expr {$offset + 3.0}]
}

# Clock gates of the core tree take the flow's SLVT gate.
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match ICG* $name] && $name ne $::env(CLOCK_GATE_CELL) } {
    $inst swapMaster $gate_master
  }
}

# ============================================================================
# Lane clocks
# ============================================================================

# Each lane clock runs from its west port straight to its partition pin, 16 um
# away, with no buffer. The lane data reach the partition through the port's
# driver alone, so a strip buffer on the clock would put every lane input in
# need of hold buffers.

# ============================================================================
# Partition trunk, clk_core
# ============================================================================

# Root at the port, a chain to the centre of the four partition pins and one
# branch to each pair of pins. The branch buffers drive their two pins
# directly, because a tap stage would cost more than it balances.
set partition_pins {}
foreach lane {0 1 2 3} {
  lappend partition_pins [get_pins u_lane$lane/clk_core]
}
set partition_x $::env(CLOCK_PARTITION_TRUNK_X)
lassign [clock_centroid $partition_pins] - partition_centre
set partition_start [list [expr {$root_x - 3.0}] [expr {$core_south + 3.0}]]
set root [clock_buffer clk_core $partition_pins $trunk_buffer $partition_start clock_partition_root]
lappend ::clock_trunk_cells $root
set centre_net [clock_chain [clock_output_net $root] $partition_pins $trunk_buffer $partition_start \
                  [list $partition_x $partition_centre] $pitch clock_partition_trunk]

# The four pins are balanced by symmetry, so they are padded together ahead
# of the first trunk buffer.
set taps [list [dict create name partitions kind partition cell [lindex $::clock_trunk_cells 1] \
                  pins $partition_pins]]
foreach pair {{0 1} {2 3}} half {south north} {
  set pins [lmap lane $pair {lindex $partition_pins $lane}]
  lassign [clock_centroid $pins] - quarter_y
  clock_chain $centre_net $pins $trunk_buffer [list $partition_x $partition_centre] \
    [list $partition_x $quarter_y] $pitch clock_partition_$half
}

# ============================================================================
# Scan clock to the partitions
# ============================================================================

# clk_scan is idle in func, but its port net reaches the four partitions over
# 400 um and its slew broke the limit (644 ps). It follows the partition trunk
# with buffers of its own, so that shift sees a sharp clock at every pin.
set scan_pins [get_pins u_lane*/clk_scan]
lassign [port_location clk_scan] scan_x -
set scan_start [list $scan_x [expr {$core_south + 3.0}]]
set scan_root [clock_buffer clk_scan $scan_pins $trunk_buffer $scan_start clock_scan_root]
set scan_centre [clock_chain [clock_output_net $scan_root] $scan_pins $trunk_buffer $scan_start \
                   [list [expr {$partition_x - 4.0}] $partition_centre] $pitch clock_scan_trunk]
foreach pair {{0 1} {2 3}} half {south north} {
  set pins [lmap lane $pair {get_pins u_lane$lane/clk_scan}]
  lassign [clock_centroid $pins] - quarter_y
  clock_chain $scan_centre $pins $trunk_buffer [list [expr {$partition_x - 4.0}] $partition_centre] \
    [list [expr {$partition_x - 4.0}] $quarter_y] $pitch clock_scan_$half
}

# ============================================================================
# Register trunk, core_clock
# ============================================================================

# The tree builder would put the banks on a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off and hung on the
# register tree once it is built.
set banks {}
foreach pin [clock_loads core_clock] {
  if { [clock_is_macro $pin] } {
    set iterm [sta::sta_to_db_pin $pin]
    lappend banks [list [[$iterm getInst] getName] $iterm]
    $iterm disconnect
  }
}

# Each lane's three banks make a group. Its register taps sit at the banks,
# one tap a bank, with a west tap for the registers nearer the partitions.
# The clock gates of its bank lines add a gate and a deeper tree, so their
# own tap is driven from the quarter point, a stage ahead of the others.
set lane_groups {}
foreach lane {0 1 2 3} {
  set bank_points {}
  foreach bank $banks {
    if { [string match "u_lines$lane.*" [lindex $bank 0]] } {
      lassign [[lindex $bank 1] getAvgXY] - x y
      set box [[[lindex $bank 1] getInst] getBBox]
      lappend bank_points [list [lindex $bank 0] [expr {double($x) / $dbu}] \
                             [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
    }
  }
  dict set lane_groups $lane [lsort -real -index 2 $bank_points]
}

# Sinks by lane group and tap
set split_x $::env(CLOCK_REGISTER_TRUNK_X)
set sinks_of {}
foreach pin [clock_loads core_clock] {
  lassign [clock_location $pin] x y
  set best_lane 0
  set best_distance ""
  foreach lane [dict keys $lane_groups] {
    set middle [lindex [dict get $lane_groups $lane] 1 2]
    set distance [expr {abs($y - $middle)}]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best_lane $lane
      set best_distance $distance
    }
  }
  set gate [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
  if { $x < $split_x } {
    set tap west
  } elseif { $gate } {
    set tap gate
  } else {
    set tap ""
    set best_distance ""
    foreach bank [dict get $lane_groups $best_lane] {
      set distance [expr {abs($y - [lindex $bank 2])}]
      if { $best_distance eq "" || $distance < $best_distance } {
        set tap [lindex $bank 0]
        set best_distance $distance
      }
    }
  }
  dict lappend sinks_of [list $best_lane $tap] $pin
}

proc lane_sinks { lane { kinds "" } } {
  set pins {}
  dict for {key members} $::sinks_of {
    lassign $key tap_lane tap
    if { $tap_lane == $lane && ($kinds eq "" || ($kinds eq "gate") == ($tap eq "gate")) } {
      lappend pins {*}$members
    }
  }
  return $pins
}

set register_x $::env(CLOCK_REGISTER_TRUNK_X)
set all_sinks [concat {*}[lmap lane {0 1 2 3} {lane_sinks $lane}]]
set register_ys {}
foreach lane {0 1 2 3} {
  lappend register_ys [lindex [dict get $lane_groups $lane] 1 2]
}
set register_centre [mean $register_ys]
set mux [[[$block findNet core_clock] getFirstOutput] getInst]
lassign [$mux getLocation] mux_x mux_y
set start [list [expr {double($mux_x) / $dbu + 2.0}] [expr {double($mux_y) / $dbu + 1.0}]]
set root [clock_buffer core_clock $all_sinks $trunk_buffer $start clock_register_root]
lappend ::clock_trunk_cells $root
set centre_net [clock_chain [clock_output_net $root] $all_sinks $trunk_buffer $start \
                  [list $register_x $register_centre] $pitch clock_register_trunk]

foreach pair {{0 1} {2 3}} half {south north} {
  set half_sinks [concat {*}[lmap lane $pair {lane_sinks $lane}]]
  set quarter_y [mean [lmap lane $pair {lindex $register_ys $lane}]]
  set quarter_net [clock_chain $centre_net $half_sinks $trunk_buffer [list $register_x $register_centre] \
                     [list $register_x $quarter_y] $pitch clock_register_$half]
  foreach lane $pair {
    set gates [lane_sinks $lane gate]
    if { [llength $gates] > 0 } {
      set tap_inst [clock_buffer $quarter_net $gates $trunk_buffer [clock_centroid $gates] \
                      clock_register_lane${lane}_gate]
      lappend taps [dict create name lane${lane}_gate kind gate cell $tap_inst net [clock_output_net $tap_inst]]
    }
  }
  foreach lane $pair {
    set group_y [lindex $register_ys $lane]
    set group_x [expr {0.5 * ($register_x + [lindex [dict get $lane_groups $lane] 1 1])}]
    set group_net [clock_chain $quarter_net [lane_sinks $lane other] $trunk_buffer [list $register_x $quarter_y] \
                     [list $group_x $group_y] $pitch clock_register_lane$lane]
    dict for {key members} $sinks_of {
      lassign $key tap_lane tap
      if { $tap_lane != $lane || $tap eq "gate" } {
        continue
      }
      set label [lindex [split $tap .] end-1]
      if { $label eq "" } {
        set label $tap
      }
      set tap_inst [clock_buffer $group_net $members $trunk_buffer [clock_centroid $members] \
                      clock_register_lane${lane}_$label]
      lappend taps [dict create name lane${lane}_$label kind $tap cell $tap_inst net [clock_output_net $tap_inst]]
    }
  }
}

# ============================================================================
# Leaf trees
# ============================================================================

# The tree builder works below the taps only. Given the trunk nets it would
# buffer them again. Every gated net is named as well, because a net behind a
# gate gets no tree unless it is listed.
set leaf_nets {}
foreach tap $taps {
  if { [dict exists $tap net] && [dict get $tap kind] ne "gate" } {
    lappend leaf_nets [dict get $tap net]
  }
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend leaf_nets [clock_output_net $inst]
  }
}

# The tree builder moves the driver of a net it is given to the net's sink
# centre, which took the management multiplexer to the north region and left
# its port net unbuffered. The management clock gets a short chain of its own
# to its registers instead.
set mgmt_mux [[[$block findNet mgmt_clock] getFirstOutput] getInst]
lassign [$mgmt_mux getLocation] mgmt_x mgmt_y
set mgmt_start [list [expr {double($mgmt_x) / $dbu + 2.0}] [expr {double($mgmt_y) / $dbu + 1.0}]]
set mgmt_sinks [clock_loads mgmt_clock]
set mgmt_root [clock_buffer mgmt_clock $mgmt_sinks $trunk_buffer $mgmt_start clock_mgmt_root]
lappend leaf_nets [clock_chain [clock_output_net $mgmt_root] $mgmt_sinks $trunk_buffer $mgmt_start \
                     [clock_centroid $mgmt_sinks] $pitch clock_mgmt_trunk]

repair_clock_inverters
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# Each bank hangs on the leaf net of its own tap whose driver is nearest.
foreach bank $banks {
  lassign $bank name iterm
  lassign [$iterm getAvgXY] - bank_x bank_y
  set best ""
  set best_distance ""
  foreach tap $taps {
    if { ![string match "*_[lindex [split $name .] end-1]" [dict get $tap name]] || \
         ![string match "lane[string index [lindex [split $name .] 0] end]_*" [dict get $tap name]] } {
      continue
    }
    foreach leaf [clock_leaf_nets [dict get $tap net]] {
      set driver [[sta::sta_to_db_net [get_nets $leaf]] getFirstOutput]
      lassign [$driver getAvgXY] - x y
      set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 210 "No leaf net found for bank $name"
  }
  $iterm connect [sta::sta_to_db_net [get_nets $best]]
}

set_placement_padding -global -left 0 -right 0
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Tap balance
# ============================================================================

# The partition pins are aimed earlier than the top's registers by the mean
# insertion inside the partition. Every tap is brought to the latest one of
# the first measurement by delay buffers ahead of its tap buffer.
set lane_insertion [dict create slow [mean $::env(LANE_CORE_INSERTION_SLOW)] \
                                fast [mean $::env(LANE_CORE_INSERTION_FAST)]]

proc tap_pins { tap } {
  if { [dict get $tap kind] eq "partition" } {
    return [dict get $tap pins]
  }
  return [lmap pin [clock_sinks [dict get $tap net]] {
    if { [clock_is_macro $pin] } { continue }
    set pin
  }]
}

set taps [lmap tap $taps {dict set tap sinks [tap_pins $tap]}]

proc tap_mean { tap scene } {
  set offset 0.0
  if { [dict get $tap kind] eq "partition" } {
    set offset [dict get $::lane_insertion $scene]
  }
  return [lindex [clock_statistics [dict get $tap sinks] $scene $offset] 2]
}

set pad_buffer $::env(CLOCK_PAD_BUFFER)
set tolerance  $::env(CLOCK_BALANCE_TOLERANCE)
set pad_delay  $::env(CLOCK_PAD_DELAY)
set balance_log [open $::env(LEVEL_REPORTS)/4_cts_balance.rpt w]
set means {}
foreach tap $taps {
  dict set means [dict get $tap name] [tap_mean $tap slow]
}
# The target stays at the first round's latest tap, so that an overshoot
# does not drag every other tap after it.
set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 1} {$round <= 4} {incr round} {
  puts $balance_log [format "round %d, target %.1f ps, %.1f ps a pad" $round $target $pad_delay]
  set padded {}
  foreach tap $taps {
    set name [dict get $tap name]
    set behind [expr {$target - [dict get $means $name]}]
    set count 0
    if { $behind > $tolerance } {
      set count [expr {int(round($behind / $pad_delay))}]
    }
    puts $balance_log [format "  %-24s %7.1f ps  %6.1f behind  %d pads" $name [dict get $means $name] $behind $count]
    if { $count == 0 } {
      continue
    }
    set cell [dict get $tap cell]
    set input [get_pins [$cell getName]/A]
    lassign [clock_location $input] x y
    for {set pad 0} {$pad < $count} {incr pad} {
      set upstream [get_full_name [get_nets -of_objects $input]]
      clock_buffer $upstream $input $pad_buffer [list $x $y] clock_pad_$name
    }
    dict set padded $name $count
  }
  if { [dict size $padded] == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement

  # The delay of a pad is taken from what the padded taps gained.
  set gained 0.0
  set pads 0
  set previous $means
  foreach tap $taps {
    dict set means [dict get $tap name] [tap_mean $tap slow]
  }
  dict for {name count} $padded {
    set gained [expr {$gained + [dict get $means $name] - [dict get $previous $name]}]
    incr pads $count
  }
  set pad_delay [expr {max(5.0, $gained / $pads)}]
}
puts $balance_log [format "final, target %.1f ps" $target]
foreach tap $taps {
  set name [dict get $tap name]
  puts $balance_log [format "  %-24s %7.1f ps  %6.1f behind" $name [dict get $means $name] [expr {$target - [dict get $means $name]}]]
}
close $balance_log

# ============================================================================
# Constraints with the tree
# ============================================================================

# Port budgets are measured against the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The routed partition's views carry its own tree, so the timer sees its
# registers behind each clk_core pin as the flat design has them.
set reports $::env(LEVEL_REPORTS)
report_worst_slack -max -digits 1 > $reports/4_cts_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_before_repair.rpt
report_checks -path_delay min -group_path_count 40 -format end -digits 1 >> $reports/4_cts_before_repair.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $reports/4_cts_before_repair.rpt

# ============================================================================
# Timing repair
# ============================================================================

# scan_en is timed for hold only, and every register later than the mean
# arrival misses it. Its delay is added once at the port, ahead of the
# repair, instead of at each of the scan enables.
proc scan_enable_slack {} {
  set worst ""
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
lassign [port_location scan_en] scan_x scan_y
set scan_y [expr {max($scan_y, $core_south + 1.0)}]
for {set pad 0} {$pad < 12 && [scan_enable_slack] < $::env(HOLD_SLACK_MARGIN)} {incr pad} {
  set scan_net [[[$block findBTerm scan_en] getNet] getName]
  clock_buffer $scan_net [clock_loads $scan_net] $::env(CLOCK_PAD_BUFFER) [list $scan_x $scan_y] scan_enable_delay
  estimate_parasitics -placement
}
puts [format "scan_en: %d delay buffers, hold slack %.1f ps" $pad [scan_enable_slack]]

# test_mode is lifted for design repair only, as in placement.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
# Every bank input needs about 50 ps of hold, several buffers each, so the
# buffer limit is twice the partition's.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_worst_slack -max -digits 1 > $reports/4_cts_slack.rpt
report_tns -digits 1 >> $reports/4_cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_slack.rpt
report_tns -min -digits 1 >> $reports/4_cts_slack.rpt
set summary [open $reports/4_cts_slack.rpt a]
foreach scene {slow fast} {
  puts $summary [format "%-22s %8.1f ps" "setup WNS, $scene" [sta::worst_slack -max -scene $scene]]
  puts $summary [format "%-22s %8.1f ps" "hold WNS, $scene" [sta::worst_slack -min -scene $scene]]
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
  > $reports/4_cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt

# Insertion by group, with the pins' own arrival. A partition's registers
# sit between its pin arrival plus the least and the most of its internal
# insertion.
set partition_pins [get_pins u_lane*/clk_core]
set bank_pins {}
set top_pins {}
foreach pin [clock_sinks core_clock] {
  if { [clock_is_macro $pin] } {
    lappend bank_pins $pin
  } else {
    lappend top_pins $pin
  }
}
set east_pins {}
foreach cell [get_fanin -to [get_ports {rs0_* rs1_* rs2_* rs3_* rs_valid* rs_frame}] -startpoints_only -only_cells] {
  lappend east_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
}
set mgmt_pins [clock_sinks mgmt_clock]

set clock_report [open $reports/4_cts_clock.rpt w]
puts $clock_report [format "%-34s %-5s %6s %8s %8s %8s %8s" group corner pins min mean max spread]
foreach scene {slow fast} {
  lassign $::env(LANE_CORE_INSERTION_[string toupper $scene]) inside_min inside_max
  set rows [list \
    "partition clk_core pins"            [clock_statistics $partition_pins $scene] \
    "partition registers, least inside"  [clock_statistics $partition_pins $scene $inside_min] \
    "partition registers, most inside"   [clock_statistics $partition_pins $scene $inside_max] \
    "bank clk pins"                      [clock_statistics $bank_pins $scene] \
    "top core registers"                 [clock_statistics $top_pins $scene] \
    "east output registers"              [clock_statistics $east_pins $scene] \
    "clk_mgmt registers"                 [clock_statistics $mgmt_pins $scene]]
  foreach {group figures} $rows {
    lassign $figures count low average high
    puts $clock_report [format "%-34s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $group $scene $count $low $average $high \
                          [expr {$high - $low}]]
  }
  set core_low  [tcl::mathfunc::min [lindex $rows 3 1] [lindex $rows 7 1] [lindex $rows 9 1]]
  set core_high [tcl::mathfunc::max [lindex $rows 5 3] [lindex $rows 7 3] [lindex $rows 9 3]]
  lassign [lindex $rows 11] - east_low east_mean east_high
  puts $clock_report [format "%-34s %-5s %6s %8.1f %8s %8.1f %8.1f" "core, partitions and top" $scene "" \
                        $core_low "" $core_high [expr {$core_high - $core_low}]]
  puts $clock_report [format "%-34s %-5s %6s %8s %8s %8s %8.1f" "east registers, off their mean" $scene "" "" "" "" \
                        [expr {max($east_high - $east_mean, $east_mean - $east_low)}]]
}
close $clock_report

# ---- trunk nets under the tree's spacing rule ------------------------------------
# The hand-built trunks got no non-default rule, and on top-11 two of the
# register trunk's M5 nets were routed on neighbouring tracks: 7.8 fF of
# coupling between them brought the banks' clock 33.4 ps late and left 1,099
# hold misses after routing. Under the tree's own double-spacing rule the
# same database routed with one (top-11 trial, runs/top_11.rst, section 4).
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule CTS_NDR_0]
if { $trunk_rule eq "NULL" } {
  utl::error FLW 180 "The tree left no non-default rule CTS_NDR_0 for the trunk nets."
}
set trunk_nets 0
foreach inst [$block getInsts] {
  if { ![regexp {^clock_(register|partition|scan|mgmt)_} [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL" } {
      continue
    }
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
utl::info FLW 181 "$trunk_nets trunk nets take the rule [$trunk_rule getName]."

write_db $::env(STAGE_OUTPUT)

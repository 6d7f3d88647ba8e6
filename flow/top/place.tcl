# ============================================================================
# place.tcl : rdi_top repair and detailed placement
# ============================================================================

source flow/common/open_stage.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ---- repair --------------------------------------------------------------------
# Both corners are loaded, so repair covers each. Clocks are still ideal, so
# hold is only reported here and is repaired after the tree.

# test_mode is constant in this mode, so design repair would skip its long
# net to the partitions. Its case analysis is lifted for that step only.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Spare cells keep their legal sites from here to the end.
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement

repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---- report --------------------------------------------------------------------
set cells  0
set area   0.0
set filled 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight]}]
  set filled [expr {$filled + $size}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $filled / ([$core dx] * [$core dy])}]
set area [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]

set summary [open $::env(LEVEL_REPORTS)/3_place_summary.txt w]
puts $summary [format "%-28s %10d" "top cells, no taps" $cells]
puts $summary [format "%-28s %10.1f um2" "top cell area" $area]
puts $summary [format "%-28s %10.1f %%" "core utilization" $utilization]
puts $summary [format "%-28s %10.1f ps" "setup WNS, slow" [sta::worst_slack -max -scene slow]]
puts $summary [format "%-28s %10.1f ps" "setup TNS, slow" [sta::total_negative_slack -max -scene slow]]
puts $summary [format "%-28s %10.1f ps" "setup WNS, fast" [sta::worst_slack -max -scene fast]]
puts $summary [format "%-28s %10.1f ps" "hold WNS, fast" [sta::worst_slack -min -scene fast]]
puts $summary [format "%-28s %10.1f ps" "hold TNS, fast" [sta::total_negative_slack -min -scene fast]]
puts $summary [format "%-28s %10.1f ps" "hold WNS, slow" [sta::worst_slack -min -scene slow]]
close $summary

report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
  > $::env(LEVEL_REPORTS)/3_place_setup_slow.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew fanout} \
  >> $::env(LEVEL_REPORTS)/3_place_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end \
  > $::env(LEVEL_REPORTS)/3_place_hold_fast.txt
report_checks -path_delay min -scenes fast -group_path_count 3 \
  >> $::env(LEVEL_REPORTS)/3_place_hold_fast.txt
# Worst setup path of each interface, so causes can be told apart.
set banks      [get_cells -filter "ref_name == fakeram7_64x256" *]
set partitions [get_cells -filter "ref_name == rdi_lane" *]
set classes [list \
  "into the banks"        [list -to [get_pins -of_objects $banks -filter "direction == input"]] \
  "out of the banks"      [list -from $banks] \
  "into the partitions"   [list -to [get_pins -of_objects $partitions -filter "direction == input"]] \
  "out of the partitions" [list -from $partitions] \
  "west inputs"           [list -from [get_ports {lane*}]] \
  "east outputs"          [list -to [get_ports {rs*}]] \
  "register port"         [list -through [get_ports {reg_*}]]]
set classes_file $::env(LEVEL_REPORTS)/3_place_classes.txt
file delete $classes_file
foreach {title arguments} $classes {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$arguments]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set handle [open $classes_file a]
  if {$worst eq ""} {
    puts $handle [format "%-24s no path" $title]
  } else {
    puts $handle [format "%-24s %8.1f ps  %s -> %s" $title [get_property $worst slack] \
                    [get_full_name [get_property $worst startpoint]] \
                    [get_full_name [get_property $worst endpoint]]]
  }
  close $handle
}

report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(LEVEL_REPORTS)/3_place_electrical.txt

write_db $::env(STAGE_OUTPUT)

# ============================================================================
# clock_report.tcl : flat clock insertion and skew at one corner
# ============================================================================

set check_name clock_report
source [file join [file dirname [info script]] flat_timing.session.tcl]

if { $clocks ne "propagated" } {
  check_fail "insertion needs propagated clocks"
}

# ============================================================================
# Limits (ps)
# ============================================================================

array set limit {
  core_insertion 595
  core_skew      100
  lane_insertion 350
  lane_skew       80
  matched         40
}

# ============================================================================
# Sinks
# ============================================================================

# Every clock pin of a flip-flop or bank, keyed by instance. Clock gates are
# not registers to the timer, so they are not sinks.
array set clock_pin {}
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name [get_cells -of_objects $pin]]) $pin
}

# Clock pins of the registers among the pins given
proc register_clock_pins { pins } {
  set found {}
  foreach pin $pins {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if { [info exists ::clock_pin($instance)] } {
      dict set found $instance $::clock_pin($instance)
    }
  }
  return [dict values $found]
}

# ---- core clock: every flop and bank, both levels ----------------------------
set core_pins [all_registers -clock clk_core -clock_pins]
set banks 0
foreach pin $core_pins {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" } {
    incr banks
  }
}
if { $banks != 12 } {
  check_fail "clk_core reaches $banks bank clock pins, not 12"
}
set trees [list [list clk_core clk_core $core_pins $limit(core_insertion) $limit(core_skew)]]

# ---- lane clocks ---------------------------------------------------------------
foreach lane $lanes {
  set pins [all_registers -clock clk_lane$lane -clock_pins]
  foreach pin $pins {
    if { ![string match u_lane$lane/* [get_full_name $pin]] } {
      check_fail "clk_lane$lane reaches [get_full_name $pin], outside u_lane$lane"
    }
  }
  lappend trees [list clk_lane$lane clk_lane$lane $pins $limit(lane_insertion) $limit(lane_skew)]
}

# ---- port registers with matched taps --------------------------------------
set east [register_clock_pins [get_fanin -to [get_ports {rs0_* rs1_* rs2_* rs3_* rs_valid* rs_frame}] \
                                        -startpoints_only -flat]]
set matched [list [list "east outputs" clk_core $east]]

foreach lane $lanes {
  set inputs [get_ports "lane${lane}_valid lane${lane}_hard* lane${lane}_mdiff*"]
  set pins [register_clock_pins [get_fanout -from $inputs -endpoints_only -flat]]
  lappend matched [list "capture $lane" clk_lane$lane $pins]
}

foreach group [concat $trees $matched] {
  if { [llength [lindex $group 2]] == 0 } {
    check_fail "[lindex $group 0] has no sinks"
  }
}

# ============================================================================
# Arrivals
# ============================================================================

# Late and early arrival of the active edge at each pin, from the port, kept
# under a basis (derated or nominal). A pin that the timer lists under the
# clock but which the clock no longer reaches (held by a constant) reads as a
# zero arrival, so it is refused.
proc read_arrivals { pins clock basis } {
  set names {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if { $clock ni [lmap one [get_property $pin clocks] { get_name $one }] } {
      check_fail "$clock does not reach $name"
    }
    set edge [expr {[string match DFFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
    set late  [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if { ![string is double -strict $late] || ![string is double -strict $early]
         || abs($late) > 1e6 || abs($early) > 1e6 } {
      check_fail "no clock arrival at $name"
    }
    set ::sink_pin($name) $pin
    set ::edge($name) $edge
    set ::late($basis,$name) $late
    set ::early($basis,$name) $early
    lappend names $name
  }
  return $names
}

# Extremes of the late and of the early arrivals over a set of sinks, and
# the mean late arrival
proc extremes { names basis } {
  set total 0.0
  set late_order  [lsort -real -index 0 [lmap name $names { list $::late($basis,$name) $name }]]
  set early_order [lsort -real -index 0 [lmap name $names { list $::early($basis,$name) $name }]]
  foreach entry $late_order {
    set total [expr {$total + [lindex $entry 0]}]
  }
  lassign [lindex $late_order 0] first_late first_late_sink
  lassign [lindex $late_order end] latest latest_sink
  lassign [lindex $early_order 0] earliest earliest_sink
  lassign [lindex $early_order end] last_early last_early_sink
  return [dict create latest $latest latest_sink $latest_sink first_late $first_late \
            first_late_sink $first_late_sink last_early $last_early last_early_sink $last_early_sink \
            earliest $earliest earliest_sink $earliest_sink mean [expr {$total / [llength $names]}]]
}

set sinks {}
foreach group [concat $trees $matched] {
  lassign $group name clock pins
  dict set sinks $name [read_arrivals $pins $clock derated]
}

# ============================================================================
# Clock tree
# ============================================================================

# Each clock network pin is linked to the pin that drives it, up to the
# clock port, so that two sinks' paths can be parted for common-path credit.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

proc trace_tree { pin } {
  set found {}
  set name [get_full_name $pin]
  while { ![info exists ::parent($name)] } {
    set ::node($name) $pin
    lappend found $name
    if { [$pin is_top_level_port] } {
      if { $name ni $::clock_ports } {
        check_fail "the clock tree reaches the port $name, which has no clock"
      }
      set ::parent($name) ""
      break
    }

    set drivers {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      set from [$edge from_pin]
      set from_name [get_full_name $from]
      if { $from_name eq $name || [$edge role] ni {wire combinational} } {
        continue
      }
      if { !([$from is_top_level_port] && $from_name in $::clock_ports) && ![sta::is_clock $from] } {
        continue
      }
      # Credit is read on the sink's own edge, which holds only through
      # non-inverting cells.
      if { [$edge sense] ne "positive_unate" } {
        $edges finish
        check_fail "the clock tree inverts at $name ([$edge sense] from $from_name)"
      }
      dict set drivers $from_name $from
    }
    $edges finish
    if { [dict size $drivers] != 1 } {
      check_fail "the clock tree has [dict size $drivers] drivers at $name: [dict keys $drivers]"
    }

    set name [lindex [dict keys $drivers] 0]
    set ::parent([lindex $found end]) $name
    set pin [dict get $drivers $name]
  }
  foreach name [lreverse $found] {
    set up $::parent($name)
    set ::depth($name) [expr {$up eq "" ? 0 : $::depth($up) + 1}]
  }
}

# Last pin shared by the paths to two sinks
proc common_node { a b } {
  while { $::depth($a) > $::depth($b) } { set a $::parent($a) }
  while { $::depth($b) > $::depth($a) } { set b $::parent($b) }
  while { $a ne $b } {
    set a $::parent($a)
    set b $::parent($b)
  }
  return $a
}

# Common-path credit of a pair: late less early arrival at the pin where
# their paths part, on the derated basis. Sinks on opposite edges take the
# smaller of the two.
proc credit { node first second } {
  set values {}
  foreach edge [lsort -unique [list $::edge($first) $::edge($second)]] {
    if { ![info exists ::credit($node,$edge)] } {
      set pin $::node($node)
      set ::credit($node,$edge) [expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}]
    }
    lappend values $::credit($node,$edge)
  }
  return [tcl::mathfunc::min {*}$values]
}

foreach group $trees {
  foreach name [dict get $sinks [lindex $group 0]] {
    trace_tree $::sink_pin($name)
  }
}

# ============================================================================
# Skew with on-chip variation
# ============================================================================

# Latest late less earliest early arrival over every pair of sinks, less the
# credit at the pin where the pair parts. Each tree pin keeps the latest and
# earliest arrival below it, and pairs are formed only across its branches.
proc credited_skew { names } {
  array set member {}
  array set children {}
  array set seen {}
  foreach name $names {
    set member($name) 1
    set node $name
    while { $::parent($node) ne "" && ![info exists seen($node)] } {
      set seen($node) 1
      lappend children($::parent($node)) $node
      set node $::parent($node)
    }
  }
  set order [lsort -integer -decreasing -index 0 \
               [lmap node [array names children] { list $::depth($node) $node }]]

  set top [list -1e9 "" "" ""]
  foreach name $names {
    set below($name) [list $::late(derated,$name) $name $::early(derated,$name) $name]
  }
  foreach entry $order {
    set node [lindex $entry 1]
    set branches [lmap child $children($node) { set below($child) }]
    set by_late  [lsort -indices -real -decreasing -index 0 $branches]
    set by_early [lsort -indices -real -increasing -index 2 $branches]
    foreach i [lrange $by_late 0 1] {
      foreach j [lrange $by_early 0 1] {
        if { $i == $j } {
          continue
        }
        lassign [lindex $branches $i] late late_sink
        lassign [lindex $branches $j] - - early early_sink
        set skew [expr {$late - $early - [credit $node $late_sink $early_sink]}]
        if { $skew > [lindex $top 0] } {
          set top [list $skew $late_sink $early_sink $node]
        }
      }
    }
    set latest [lindex $branches [lindex $by_late 0]]
    set earliest [lindex $branches [lindex $by_early 0]]
    set below($node) [list {*}[lrange $latest 0 1] {*}[lrange $earliest 2 3]]
  }
  return $top
}

# ============================================================================
# Skew between related registers
# ============================================================================

# Pairs joined by a data path, on the derated basis with credit. Setup skew
# is the launch's late arrival less the capture's early one, hold skew the
# capture's late arrival less the launch's early one. Captures are taken in
# order of the most they could reach, and the search stops once no capture
# left can beat the worst pair found.
proc related_skew { names side } {
  array set member {}
  set latest -1e9
  set earliest 1e9
  foreach name $names {
    set member([get_full_name [get_cells -of_objects $::sink_pin($name)]]) $name
    set latest [expr {max($latest, $::late(derated,$name))}]
    set earliest [expr {min($earliest, $::early(derated,$name))}]
  }
  if { $side eq "setup" } {
    set order [lsort -real -increasing -index 0 [lmap name $names { list $::early(derated,$name) $name }]]
  } else {
    set order [lsort -real -decreasing -index 0 [lmap name $names { list $::late(derated,$name) $name }]]
  }

  set top [list -1e9 "" "" ""]
  set examined 0
  foreach entry $order {
    set capture [lindex $entry 1]
    if { $side eq "setup" } {
      set bound [expr {$latest - $::early(derated,$capture)}]
    } else {
      set bound [expr {$::late(derated,$capture) - $earliest}]
    }
    if { [lindex $top 0] >= $bound } {
      break
    }
    incr examined

    set cell [get_cells -of_objects $::sink_pin($capture)]
    set data {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_full_name $pin] ne $capture } {
        lappend data $pin
      }
    }
    if { [llength $data] == 0 } {
      continue
    }
    foreach start [get_fanin -to $data -startpoints_only -flat -trace_arcs enabled] {
      if { [$start is_top_level_port] } {
        continue
      }
      set instance [get_full_name [get_cells -of_objects $start]]
      if { ![info exists member($instance)] || $member($instance) eq $capture } {
        continue
      }
      set launch $member($instance)
      set node [common_node $launch $capture]
      if { $side eq "setup" } {
        set skew [expr {$::late(derated,$launch) - $::early(derated,$capture) - [credit $node $launch $capture]}]
      } else {
        set skew [expr {$::late(derated,$capture) - $::early(derated,$launch) - [credit $node $launch $capture]}]
      }
      if { $skew > [lindex $top 0] } {
        set top [list $skew $launch $capture $node]
      }
    }
  }
  return [list {*}$top $examined]
}

set information {}
foreach group $trees {
  set name [lindex $group 0]
  set names [dict get $sinks $name]
  dict set information $name extremes [extremes $names derated]
  dict set information $name credited [credited_skew $names]
  dict set information $name setup [related_skew $names setup]
  dict set information $name hold [related_skew $names hold]
}

# ============================================================================
# Nominal arrivals
# ============================================================================

# Skew is judged at nominal delays. The derates and uncertainties already
# budget on-chip variation in every timing check, so the tree target leaves
# it out.
if { [catch { unset_timing_derate } message] } {
  check_fail "unset_timing_derate: $message"
}
foreach group $trees {
  lassign $group name clock pins
  read_arrivals $pins $clock nominal
}

set sink_table [open [file join $report_dir ${run_name}_sinks.tsv] w]
puts $sink_table [join {sink clock late early nominal_late nominal_early} \t]
foreach group $trees {
  set name [lindex $group 0]
  foreach sink [dict get $sinks $name] {
    puts $sink_table [join [list $sink $name \
      [format %.2f $::late(derated,$sink)] [format %.2f $::early(derated,$sink)] \
      [format %.2f $::late(nominal,$sink)] [format %.2f $::early(nominal,$sink)]] \t]
  }
}
close $sink_table

# ============================================================================
# Judgement
# ============================================================================

set failures {}
set summary {}

check_note "Arrivals are of the active edge at each flip-flop and bank clock pin,"
check_note "from the clock port of rdi_top. Insertion is the latest late arrival with"
check_note "the SDC's derates. Skew is the latest less the earliest arrival over every"
check_note "sink of the clock at nominal delays (derates set to 1.0), read in the late"
check_note "and in the early analysis, and the larger is judged. Even at nominal delays"
check_note "the two analyses differ, because the kit's Liberty gives each input pin a"
check_note "capacitance range and the timer loads the early analysis with its low end."
check_note "Late against early arrivals would count that range as skew, so they are"
check_note "not mixed. The bank clock pins load the tree through the typical-only SRAM"
check_note "model, so their arrivals are estimates."
check_note ""
check_note [format "%-10s %6s %10s %6s %8s %8s %8s %6s  %s" \
  Clock Sinks Insertion Limit Late Early Skew Limit Result]
foreach group $trees {
  lassign $group name clock pins insertion_limit skew_limit
  set derated [dict get $information $name extremes]
  set nominal [extremes [dict get $sinks $name] nominal]
  dict set information $name nominal $nominal
  set insertion [dict get $derated latest]
  set late_spread [expr {[dict get $nominal latest] - [dict get $nominal first_late]}]
  set early_spread [expr {[dict get $nominal last_early] - [dict get $nominal earliest]}]
  set skew [expr {max($late_spread, $early_spread)}]
  set missed {}
  if { $insertion > $insertion_limit } {
    lappend missed "$name insertion"
  }
  if { $skew > $skew_limit } {
    lappend missed "$name skew"
  }
  lappend failures {*}$missed
  lappend summary [format "%s insertion %.1f skew %.1f" $name $insertion $skew]
  check_note [format "%-10s %6d %10.1f %6d %8.1f %8.1f %8.1f %6d  %s" \
    $name [llength $pins] $insertion $insertion_limit $late_spread $early_spread $skew $skew_limit \
    [expr {[llength $missed] ? "FAIL" : "pass"}]]
  check_note [format "%-10s insertion at %s" "" [dict get $derated latest_sink]]
  check_note [format "%-10s late %.1f at %s, %.1f at %s" "" \
    [dict get $nominal latest] [dict get $nominal latest_sink] [dict get $nominal first_late] [dict get $nominal first_late_sink]]
  check_note [format "%-10s early %.1f at %s, %.1f at %s" "" \
    [dict get $nominal last_early] [dict get $nominal last_early_sink] [dict get $nominal earliest] [dict get $nominal earliest_sink]]
}

check_note ""
check_note "Port registers are held within the limit of the mean late arrival of"
check_note "their group, with the SDC's derates."
check_note ""
check_note [format "%-13s %6s %10s %10s %10s %8s %6s  %s" \
  Group Sinks Latest Earliest Mean Offset Limit Result]
foreach group $matched {
  lassign $group name clock pins
  set found [extremes [dict get $sinks $name] derated]
  set mean [dict get $found mean]
  set offset [expr {max([dict get $found latest] - $mean, $mean - [dict get $found first_late])}]
  set missed [expr {$offset > $limit(matched)}]
  if { $missed } {
    lappend failures "$name offset"
  }
  lappend summary [format "%s +-%.1f" $name $offset]
  check_note [format "%-13s %6d %10.1f %10.1f %10.1f %8.1f %6s  %s" \
    $name [llength $pins] [dict get $found latest] [dict get $found first_late] $mean $offset \
    "+-$limit(matched)" [expr {$missed ? "FAIL" : "pass"}]]
  check_note [format "%-13s latest %s, earliest %s" "" [dict get $found latest_sink] [dict get $found first_late_sink]]
}

# ============================================================================
# Information
# ============================================================================

# A figure with no pair behind it reads as none
proc pair_figure { value node } {
  if { $node eq "" } {
    return none
  }
  return [format %.1f $value]
}

proc pair_note { label first second node } {
  if { $node eq "" } {
    return "$label: no pair"
  }
  return [format "%s: %s against %s, parting at %s (credit %.1f)" \
            $label $first $second $node [credit $node $first $second]]
}

check_note ""
check_note "Not judged. Nominal: the latest late less the earliest early arrival."
check_note "With the SDC's derates: the spread of late arrivals; the latest late less"
check_note "the earliest early arrival over every pair of sinks, less the credit where"
check_note "the pair's paths part; and the same over pairs joined by a data path"
check_note "(launch late less capture early for setup, capture late less launch early"
check_note "for hold), paths under timing exceptions included. Each pair names its late"
check_note "sink first. The search over related pairs stops once no capture left can"
check_note "beat the worst pair found."
check_note ""
check_note [format "%-10s %9s %11s %12s %12s %12s" \
  Clock Nominal "Late spread" "With credit" "Setup pairs" "Hold pairs"]
foreach group $trees {
  set name [lindex $group 0]
  set nominal [dict get $information $name nominal]
  set derated [dict get $information $name extremes]
  lassign [dict get $information $name credited] credited credited_late credited_early credited_node
  lassign [dict get $information $name setup] setup setup_launch setup_capture setup_node setup_read
  lassign [dict get $information $name hold] hold hold_launch hold_capture hold_node hold_read
  check_note [format "%-10s %9.1f %11.1f %12s %12s %12s" $name \
    [expr {[dict get $nominal latest] - [dict get $nominal earliest]}] \
    [expr {[dict get $derated latest] - [dict get $derated first_late]}] \
    [pair_figure $credited $credited_node] [pair_figure $setup $setup_node] [pair_figure $hold $hold_node]]
  check_note "           [pair_note {with credit} $credited_late $credited_early $credited_node]"
  check_note "           [pair_note setup $setup_launch $setup_capture $setup_node], $setup_read captures read"
  check_note "           [pair_note hold $hold_capture $hold_launch $hold_node], $hold_read captures read"
}

# ============================================================================
# Verdict
# ============================================================================

check_note ""
if { [llength $failures] > 0 } {
  check_note "FAIL [join $failures {, }]"
  close $report
  puts "FAIL clock_report $mode $corner: missed [join $failures {, }]; [join $summary {, }] (ps)"
  exit 1
}
check_note "PASS"
close $report
puts "PASS clock_report $mode $corner: [join $summary {, }] (ps)"
exit 0

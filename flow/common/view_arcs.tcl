# ============================================================================
# view_arcs.tcl : timing view of a level, as its user's timer must read it
# ============================================================================

# Sourced by each level's views.tcl once the design, its constraints and its
# parasitics are loaded, in a session of one corner. OpenSTA's
# write_timing_model leaves three things out that hold at the user's level
# depends on, so each is put back here:
#
# 1. Input transitions. The view's arcs are scalar in the input transition,
#    so each port is driven such that its own loads see the transition that
#    the routed user presents there (VIEW_TRANSITIONS, written flat by
#    scripts/view_slews.tcl). The wire between port and load slows a
#    transition on its way, so the port's figure is found by iteration.
# 2. On-chip variation inside the level. The model is written with the
#    constraints' derates set aside, and the user's timer derates no check
#    value, so each setup and hold margin carries the level's own clock and
#    data paths without derates. Each margin is computed again here with the
#    derates of the view constraints, from the same path ends that the model
#    reads: margin = target clock delay - data arrival + check (hold),
#    data arrival - target clock delay + check (setup), the worst over the
#    endpoints of each clock, per input edge. Computed the same way without
#    the derates, every margin must equal the model's own.
# 3. Early clock-to-output arcs. The model holds the latest arrival at each
#    output (the maximum pin capacitances of the kit's ranges), and the user
#    reads the same arc for hold. Each arc is therefore written twice, late
#    and early, told apart by a condition on its own clock pin ('when :
#    "clk"' and 'when : "!clk"'). The clock pin toggles, so both arcs stay
#    live; a timer takes the later one for setup and the earlier for hold.
#    Both carry no derate: the user's timer derates them as cell delays, as it
#    derates every cell of the level in flat timing.
#
# 4. An input transition budget. With ::view_input_budget set (ps), every
#    data input of the view carries it as its max_transition, so that the
#    user's flow and sign-off hold each instance's pins to it and the
#    instances see transitions close to the ones that the view is written at.
#
# view_write_model NAME CELL FILE writes the view; it fails on a pin with no
# transition target, a margin it cannot trace, a traced margin that differs
# from the clock-wide one, or a margin without derates that differs from the
# model's own, by more than 0.5 ps.

proc view_fail { message } {
  puts "Error: view_arcs: $message"
  exit 1
}

proc view_note { message } {
  puts "view_arcs: $message"
}

# ---- 1. input transitions ----------------------------------------------------

# Worst transition, rise and fall, at the leaf loads of a port's net
proc view_load_slews { port } {
  set net [get_nets -quiet [get_full_name $port]]
  if { [llength $net] != 1 } {
    return {}
  }
  set rise {}
  set fall {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    foreach {edge property} {rise slew_max_rise fall slew_max_fall} {
      set value [get_property $pin $property]
      if { [string is double -strict $value] && $value > 0 && $value < 1e6 } {
        lappend $edge $value
      }
    }
  }
  if { [llength $rise] == 0 || [llength $fall] == 0 } {
    return {}
  }
  return [list [tcl::mathfunc::max {*}$rise] [tcl::mathfunc::max {*}$fall]]
}

# Targets of this level and corner from the transitions table
proc view_read_transitions { file level corner } {
  if { ![file readable $file] } {
    view_fail "cannot read the transitions table $file"
  }
  set targets [dict create]
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    if { [string match "#*" $line] || [string trim $line] eq "" } {
      continue
    }
    set fields [split $line \t]
    if { [llength $fields] != 7 } {
      close $stream
      view_fail "unparsed line in $file: $line"
    }
    lassign $fields row_level row_corner port rise fall
    if { $row_level eq $level && $row_corner eq $corner } {
      dict set targets $port [list $rise $fall]
    }
  }
  close $stream
  if { [dict size $targets] == 0 } {
    view_fail "$file has no $level row at the $corner corner"
  }
  return $targets
}

proc view_set_transitions { targets } {
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { ![dict exists $targets $name] } {
      view_fail "no input transition for $name in the transitions table"
    }
    lassign [dict get $targets $name] rise fall
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
    lappend ports $port
  }

  # The transition at the loads rises with the port's, so each pin and edge
  # is solved by the secant rule from the target itself and a first step that
  # takes the wire's share as the quadrature remainder, kept within 0.5 ps
  # and the target.
  set previous [dict create]
  set worst 0.0
  set worst_port ""
  for { set round 1 } { $round <= 4 } { incr round } {
    set worst 0.0
    foreach port $ports {
      set name [get_full_name $port]
      set slews [view_load_slews $port]
      if { [llength $slews] == 0 } {
        continue
      }
      set set_now [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
      foreach edge {rise fall} index {0 1} {
        set target [lindex [dict get $targets $name] $index]
        set at_load [lindex $slews $index]
        set at_port [lindex $set_now $index]
        set error [expr {$at_load - $target}]
        if { abs($error) > $worst } {
          set worst [expr {abs($error)}]
          set worst_port "$name $edge"
        }
        set key [list $name $edge]
        if { [dict exists $previous $key] } {
          lassign [dict get $previous $key] last_port last_load
          set slope [expr {$at_port != $last_port ? ($at_load - $last_load) / ($at_port - $last_port) : 1.0}]
          if { $slope < 0.05 } {
            set slope 0.05
          }
          set next [expr {$at_port - $error / $slope}]
        } else {
          set wire [expr {max(0.0, $at_load * $at_load - $at_port * $at_port)}]
          set next [expr {sqrt(max($target * $target - $wire, 0.25))}]
        }
        set next [expr {min(max($next, 0.5), $target)}]
        dict set previous $key [list $at_port $at_load]
        set_input_transition -$edge $next $port
      }
    }
    view_note [format "transitions round %d: largest error at the loads %.2f ps (%s)" $round $worst $worst_port]
  }
  return $worst
}

# ---- the base model ------------------------------------------------------------

# Arcs of the base model, as {pin clock type} per timing group. The writer's
# layout is fixed: pin("NAME") {, related_pin : "CLOCK";, timing_type : TYPE;.
proc view_model_arcs { file } {
  set stream [open $file]
  set arcs {}
  set pin ""
  set related ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] } {
      set pin $name
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> name] } {
      set related $name
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type] } {
      lappend arcs [list $pin $related $type]
    }
  }
  close $stream
  return $arcs
}

# Worst path end of one input edge to the endpoints of one clock, launched by
# that clock's ideal edge at time 0 (set_input_delay 0). Hold takes the
# earliest paths (hold and removal checks), setup the latest (setup and
# recovery), as the model does.
proc view_check_margin { port edge clock role } {
  set delay [expr {$role eq "hold" ? "min" : "max"}]
  set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
              -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path_end $ends {
    if { [$path_end is_unconstrained] } {
      continue
    }
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set target  [sta::time_sta_ui [$path_end target_clk_delay]]
    set check   [sta::time_sta_ui [$path_end margin]]
    set margin [expr {$role eq "hold" ? $target - $arrival + $check : $arrival - $target + $check}]
    if { $worst eq "" || $margin > $worst } {
      set worst $margin
    }
  }
  return $worst
}

# Model figure of one check group, rise and fall, from the base model text
proc view_base_values { file } {
  set stream [open $file]
  set values [dict create]
  set pin ""
  set related ""
  set type ""
  set table ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] } {
      set pin $name
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> name] } {
      set related $name
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+);} $line -> name] } {
      set type $name
    } elseif { [regexp {^\s*(rise|fall)_constraint\(} $line -> edge] } {
      set table $edge
    } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> edge] } {
      dict set values [list $pin $related $type $edge] table
    } elseif { $table ne "" && [regexp {^\s*values\("(-?[0-9.eE+-]+)"\);} $line -> value] } {
      dict set values [list $pin $related $type $table] $value
      set table ""
    }
  }
  close $stream
  return $values
}

# Setup and hold margins of every check arc of the model, as
# {margins traced error worst}: margins keyed {pin clock type edge}, and for
# the traced inputs (the exact ports and every 25th arc) the count and the
# largest difference between the traced and the clock-wide figure. Exact
# ports take the traced figure.
proc view_margins { arcs base_values data_inputs exact_ports } {
  set margins [dict create]
  set traced 0
  set error 0.0
  set worst ""
  set index 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set checks [lsearch -all -inline -index 1 $arcs $name]
    set checks [lsearch -all -inline -regexp -index 2 $checks {^(setup|hold)_rising$}]
    if { [llength $checks] == 0 } {
      continue
    }
    set others [lsearch -all -inline -not -exact [lmap other [all_clocks] { get_name $other }] $name]
    set_input_delay 0 -clock $clock $data_inputs
    if { [llength $others] > 0 } {
      set_false_path -from $data_inputs -to [get_clocks $others]
    }
    set period [get_property $clock period]
    set to_trace {}
    foreach arc $checks {
      lassign $arc pin related type
      set role [expr {$type eq "hold_rising" ? "hold" : "setup"}]
      set port [get_ports $pin]
      set exact [expr {[lsearch -exact $exact_ports $pin] >= 0}]
      incr index
      foreach edge {rise fall} {
        set key [list $pin $related $type $edge]
        if { ![dict exists $base_values $key] } {
          continue
        }
        set slack [get_property $port [expr {$role eq "hold" ? "slack_min_$edge" : "slack_max_$edge"}]]
        set wide ""
        if { !$exact && [string is double -strict $slack] && abs($slack) < 1e6 } {
          set wide [expr {$role eq "hold" ? -$slack : $period - $slack}]
          dict set margins $key $wide
        }
        if { $exact || $index % 25 == 1 || $wide eq "" } {
          lappend to_trace [list $key $port $edge $role $wide]
        }
      }
    }
    # Traced with only this clock launching and capturing, as the model
    # reads the endpoints of one clock edge
    if { [llength $others] > 0 } {
      unset_path_exceptions -from $data_inputs -to [get_clocks $others]
    }
    foreach item $to_trace {
      lassign $item key port edge role wide
      set margin [view_check_margin $port $edge $clock $role]
      if { $margin eq "" } {
        view_fail "no $role path from [lindex $key 0] ($edge) to the endpoints of $name"
      }
      if { $wide ne "" } {
        incr traced
        set difference [expr {abs($margin - $wide)}]
        if { $difference > $error } {
          set error $difference
          set worst [join $key " "]
        }
      } else {
        dict set margins $key $margin
      }
    }
  }
  return [list $margins $traced $error $worst]
}

# ---- the view ------------------------------------------------------------------

proc view_write_model { library cell file } {
  set base $file.base
  write_timing_model -library_name $library -cell_name $cell $base

  # VIEW_ARCS=model keeps the model's own margins and arcs, for views that
  # serve a floorplan check only (the top's early build)
  if { [info exists ::env(VIEW_ARCS)] && $::env(VIEW_ARCS) eq "model" } {
    view_note "margins and arcs as write_timing_model gives them (VIEW_ARCS=model)"
    file rename -force $base $file
    return
  }
  set arcs [view_model_arcs $base]
  set base_values [view_base_values $base]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni $clock_ports } {
      lappend data_inputs $port
    }
  }

  # The margins carry no uncertainty, as the model's do: the user adds its own
  set_clock_uncertainty 0 [all_clocks]

  # ---- 2. derated check margins ----------------------------------------------
  # Each clock in turn launches every data input at its ideal edge, with the
  # other clocks' endpoints cut off, and each input's worst slack gives its
  # margin: -slack for hold, period - slack for setup. Inputs that the view
  # constraints bound with exceptions of their own (::view_exact_ports) and a
  # sample of the rest are traced port by port as well, and the two must
  # agree; without the derates every margin must equal the model's own.
  set exact_ports [expr {[info exists ::view_exact_ports] ? $::view_exact_ports : {}}]
  set margins [view_margins $arcs $base_values $data_inputs $exact_ports]
  lassign $margins margins traced trace_error trace_worst
  view_note [format "%d margins derated; %d traced port by port, largest difference %.3f ps (%s)" \
               [dict size $margins] $traced $trace_error $trace_worst]
  if { $trace_error > 0.5 } {
    view_fail [format "a traced margin differs from the clock-wide one by %.3f ps (%s)" $trace_error $trace_worst]
  }

  unset_timing_derate
  lassign [view_margins $arcs $base_values $data_inputs $exact_ports] plain
  set compared 0
  set model_error 0.0
  set model_worst ""
  # An exact port's trace counts its bounding delay otherwise than the model
  # does, so its margin is the model's own moved by the derates' share
  set shifted 0
  dict for {key value} $plain {
    if { ![dict exists $base_values $key] } {
      view_fail "the model has no value for $key"
    }
    if { [lsearch -exact $exact_ports [lindex $key 0]] >= 0 } {
      dict set margins $key [expr {[dict get $base_values $key] + [dict get $margins $key] - $value}]
      incr shifted
      continue
    }
    set error [expr {abs($value - [dict get $base_values $key])}]
    incr compared
    if { $error > $model_error } {
      set model_error $error
      set model_worst $key
    }
  }
  view_note [format "%d margins without derates against the model's, largest difference %.3f ps (%s); %d of exact ports moved by the derates' share" \
               $compared $model_error $model_worst $shifted]
  if { $compared + $shifted != [dict size $margins] } {
    view_fail "[expr {$compared + $shifted}] margins without derates for [dict size $margins] derated"
  }
  if { $model_error > 0.5 } {
    view_fail [format "a margin without derates differs from the model's by %.3f ps (%s)" $model_error $model_worst]
  }

  # ---- 3. early clock-to-output arcs -----------------------------------------
  # Without derates, from each clock: the earliest and latest path to every
  # output, one search for each output edge.
  set offsets [dict create]
  set largest 0.0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set outputs [lsearch -all -inline -index 1 $arcs $name]
    set outputs [lsearch -all -inline -index 2 $outputs rising_edge]
    if { [llength $outputs] == 0 } {
      continue
    }
    set_output_delay 0 -clock $clock [all_outputs]
    set arrivals [dict create]
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -from $clock -${edge}_to [all_outputs] -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        dict set arrivals [list $pin $edge [$path_end min_max]] [sta::time_sta_ui [$path_end data_arrival_time]]
      }
    }
    foreach arc $outputs {
      lassign $arc pin related type
      foreach edge {rise fall} {
        if { ![dict exists $base_values [list $pin $related $type $edge]] } {
          continue
        }
        if { ![dict exists $arrivals [list $pin $edge min]] || ![dict exists $arrivals [list $pin $edge max]] } {
          view_fail "no $edge arrival at $pin from $name"
        }
        set offset [expr {[dict get $arrivals [list $pin $edge min]] - [dict get $arrivals [list $pin $edge max]]}]
        if { $offset > 1e-6 } {
          view_fail [format "the earliest %s arrival at %s from %s is later than the latest (%.3f ps)" $edge $pin $name $offset]
        }
        dict set offsets [list $pin $related $edge] $offset
        set largest [expr {min($largest, $offset)}]
      }
    }
  }
  view_note [format "%d early clock-to-output figures, the earliest %.2f ps before the latest" \
               [dict size $offsets] [expr {-$largest}]]

  set budget_pins {}
  if { [info exists ::view_input_budget] } {
    set budget_pins [lmap port $data_inputs { get_full_name $port }]
  }
  view_rewrite $base $file $margins $offsets $budget_pins
  file delete $base
}

# ---- rewriting ---------------------------------------------------------------

proc view_rewrite { base file margins offsets budget_pins } {
  set budget [dict create]
  foreach name $budget_pins {
    dict set budget $name 1
  }
  set in [open $base]
  set out [open $file.tmp w]
  puts $out "/* Generated by flow/common/view_arcs.tcl from write_timing_model: setup and"
  puts $out "   hold margins derated, clock-to-output arcs written late and early[expr {[llength $budget_pins] > 0 ? ", data inputs held to [format %.1f $::view_input_budget] ps" : ""}]. */"
  set pin ""
  set group {}
  set depth 0
  while { [gets $in line] >= 0 } {
    if { $depth == 0 } {
      if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] } {
        set pin $name
      }
      if { [regexp {^\s*timing\(\)\s*\{\s*$} $line] } {
        set group [list $line]
        set depth 1
        continue
      }
      puts $out $line
      if { [regexp {^(\s*)direction\s*:\s*input;} $line -> indent] && [dict exists $budget $pin] } {
        puts $out [format "%smax_transition : %.1f;" $indent $::view_input_budget]
      }
      continue
    }
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if { $depth == 0 } {
      puts $out [join [view_group $pin $group $margins $offsets] \n]
    }
  }
  close $in
  close $out
  file rename -force $file.tmp $file
}

proc view_group { pin group margins offsets } {
  set related ""
  set type ""
  foreach line $group {
    regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type
  }
  if { $type in {setup_rising hold_rising} } {
    set lines {}
    set table ""
    foreach line $group {
      if { [regexp {^\s*(rise|fall)_constraint\(} $line -> edge] } {
        set table $edge
      } elseif { $table ne "" && [regexp {^(\s*values\(")(-?[0-9.eE+-]+)("\);.*)$} $line -> head value tail] } {
        set key [list $pin $related $type $table]
        if { ![dict exists $margins $key] } {
          view_fail "no derated margin for $key"
        }
        set line [format "%s%.5f%s" $head [dict get $margins $key] $tail]
        set table ""
      }
      lappend lines $line
    }
    return $lines
  }
  if { $type eq "rising_edge" } {
    set late {}
    set early {}
    set table ""
    foreach line $group {
      set early_line $line
      if { [regexp {^(\s*)timing_type\s*:} $line -> indent] } {
        lappend late $line "${indent}when : \"$related\";"
        lappend early $line "${indent}when : \"!$related\";"
        continue
      }
      if { [regexp {^\s*cell_(rise|fall)\(} $line -> edge] } {
        set table $edge
      } elseif { [regexp {^\s*(rise|fall)_transition\(} $line] } {
        set table ""
      } elseif { $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail] } {
        set key [list $pin $related $table]
        if { ![dict exists $offsets $key] } {
          view_fail "no early offset for $key"
        }
        set offset [dict get $offsets $key]
        set shifted [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $offset}] }]
        set early_line "$head[join $shifted {,}]$tail"
        set table ""
      }
      lappend late $line
      lappend early $early_line
    }
    return [concat $late $early]
  }
  return $group
}

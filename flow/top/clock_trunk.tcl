# ============================================================================
# clock_trunk.tcl : buffers, traversal and arrivals of the core trunks
# ============================================================================

# ---- placement -------------------------------------------------------------
proc clock_location { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc clock_centroid { pins } {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [clock_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ---- buffers ---------------------------------------------------------------
# A buffer at (x, y) in um takes the loads off the net. Returns the buffer
# as an odb instance.
proc clock_buffer { net loads cell location name } {
  set inst [insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
              -location $location -buffer_name $name -net_name ${name}_net]
  return [sta::sta_to_db_inst $inst]
}

proc clock_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getNet] getName]
    }
  }
  utl::error FLW 201 "[$inst getName] drives no net"
}

# Buffers evenly spaced from the driver at start to a last one at end, no
# farther apart than pitch. Returns the last buffer's output net.
proc clock_chain { net loads cell start end pitch name } {
  lassign $start x0 y0
  lassign $end x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $pitch)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    set location [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    set inst [clock_buffer $net $loads $cell $location ${name}_$step]
    lappend ::clock_trunk_cells $inst
    set net [clock_output_net $inst]
  }
  return $net
}

# ---- traversal -------------------------------------------------------------
proc clock_is_repeater { cell } {
  return [regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]
}

proc clock_loads { net } {
  return [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
}

# The tree builder's dummy loads drive nothing.
proc clock_output_nets { cell } {
  set nets {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if { $net ne "" && $net ne "NULL" } {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}

# Clock pins of every register and macro below the net, through buffers and
# clock gates.
proc clock_sinks { net } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach pin [clock_loads $current] {
      set cell [get_cells -of_objects $pin]
      if { [clock_is_repeater $cell] } {
        lappend queue {*}[clock_output_nets $cell]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Nets below the net that reach a register or macro directly
proc clock_leaf_nets { net } {
  set leaves {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    set leaf 0
    foreach pin [clock_loads $current] {
      set cell [get_cells -of_objects $pin]
      if { [clock_is_repeater $cell] && ![string match ICG* [get_property $cell ref_name]] } {
        lappend queue {*}[clock_output_nets $cell]
      } elseif { ![string match ICG* [get_property $cell ref_name]] } {
        set leaf 1
      }
    }
    if { $leaf } {
      lappend leaves $current
    }
  }
  return $leaves
}

proc clock_is_macro { pin } {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# ---- arrivals --------------------------------------------------------------
# Late arrival (ps) of the rising clock edge at a pin, in one scene
proc clock_arrival { pin scene } {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_scene] } {
        continue
      }
      if { $path_scene ne $scene } {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if { $latest eq "" || $arrival > $latest } {
        set latest $arrival
      }
    }
    $paths finish
  }
  return $latest
}

# {count minimum mean maximum} of the arrivals, each shifted by offset
proc clock_statistics { pins scene { offset 0.0 } } {
  # Arrivals are read from the graph, so timing is brought up to date first.
  sta::worst_slack -max
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene]
    if { $arrival eq "" } {
      utl::error FLW 202 "No propagated clock arrival at [get_full_name $pin] in $scene"
    }
    lappend values [expr {$arrival + $offset}]
  }
  if { [llength $values] == 0 } {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

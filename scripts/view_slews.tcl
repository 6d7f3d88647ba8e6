# ============================================================================
# view_slews.tcl : input transitions the routed top presents
# ============================================================================

# Prints, for one corner, the median transition of each partition input bus
# over the four partitions, and of each top input bus under the top's own
# driver, from the routed top with its extracted wiring. The figures feed
# the set_input_transition tables of the views' constraints.

foreach lib [regexp -all -inline {\S+} $::env(SLEW_LIBS)] {
  read_liberty $lib
}
read_db $::env(SLEW_ODB)
read_spef $::env(SLEW_SPEF)
source $::env(SLEW_HELPER)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc pin_slew { pin } {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# ---- partition pins ----------------------------------------------------------
set buses [dict create]
foreach pin [get_pins u_lane*/*] {
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} bus
  dict lappend buses $bus [pin_slew $pin]
}
foreach bus [lsort [dict keys $buses]] {
  set values [dict get $buses $bus]
  puts [format "SLEW %s rdi_lane %-22s %6.1f  min %6.1f  max %6.1f  pins %d" $::env(SLEW_CORNER) $bus \
    [median $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# ---- top inputs ----------------------------------------------------------------
set buses [dict create]
foreach port [all_inputs] {
  regsub {\[\d+\]$} [get_full_name $port] {} bus
  regsub {^(lane|rst_lane|clk_lane)\d} $bus {\1<l>} bus
  dict lappend buses $bus [pin_slew $port]
}
foreach bus [lsort [dict keys $buses]] {
  set values [dict get $buses $bus]
  puts [format "SLEW %s rdi_top  %-22s %6.1f  min %6.1f  max %6.1f  pins %d" $::env(SLEW_CORNER) $bus \
    [median $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

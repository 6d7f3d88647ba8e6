# ============================================================================
# flat_timing.placed.tcl : netlist and estimated SPEF from a placed database
# ============================================================================

# Stand-in for the routed outputs until the levels are routed. The placement
# estimate gives every net a Steiner-tree RC, so the checks can run on it
# unchanged. The figures from it are placed estimates only.
foreach name {ORFS_VARS PLACED_DB PLACED_VERILOG PLACED_SPEF} {
  if { ![info exists ::env($name)] } {
    puts "FAIL: $name is not set"
    exit 1
  }
}

if { [catch {
  source $::env(ORFS_VARS)
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111

  # ---- libraries, slow corner ---------------------------------------------
  foreach lib [regexp -all -inline {\S+} "$::env(WC_NLDM_LIB_FILES) [expr {[info exists ::env(ADDITIONAL_SLOW_LIBS)] ? $::env(ADDITIONAL_SLOW_LIBS) : ""}]"] {
    read_liberty $lib
  }
  read_db $::env(PLACED_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # ---- parasitics ----------------------------------------------------------
  estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)

  # ---- netlist ---------------------------------------------------------------
  # Cells without a signal pin (taps, fill) are left out, as in sign-off's
  # own export.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if { [$term getSigType] ni {POWER GROUND} } {
          incr signals
        }
      }
      if { $signals == 0 } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(PLACED_VERILOG)
} message] } {
  puts "FAIL: $message"
  exit 1
}
puts "PASS: wrote $::env(PLACED_VERILOG) and $::env(PLACED_SPEF)"

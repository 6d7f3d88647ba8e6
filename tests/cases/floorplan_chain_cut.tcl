# ============================================================================
# floorplan_chain_cut.tcl : placed design with one chain cut open
# ============================================================================

# The scan input of the second flop on chain CUT_CHAIN is disconnected, so
# the chain ends at a dead end after its first flop.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set chain $::env(CUT_CHAIN)

proc first_scan_input { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
      return $iterm
    }
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        set found [first_scan_input $output]
        if { $found ne "" } {
          return $found
        }
      }
    }
  }
  return ""
}

set port [$block findBTerm "scan_in\[$chain\]"]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  puts "FAIL: scan_in\[$chain\] is missing or open"
  exit 1
}
set first [first_scan_input [$port getNet]]
if { $first eq "" } {
  puts "FAIL: chain $chain reaches no flop"
  exit 1
}
set second [first_scan_input [[[$first getInst] findITerm QN] getNet]]
if { $second eq "" } {
  puts "FAIL: chain $chain holds one flop only"
  exit 1
}
puts "cut: [[$second getInst] getName]/SI after [[$first getInst] getName]"
$second disconnect

write_db $::env(STAGE_OUTPUT)

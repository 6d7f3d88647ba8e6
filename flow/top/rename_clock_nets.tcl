# ============================================================================
# rename_clock_nets.tcl : clock nets renamed apart from their buffers
# ============================================================================

# The trunk buffers and their output nets were created under one name, which
# a Verilog netlist cannot hold. Each such net takes the suffix _net.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 140 "Renamed $renamed clock nets."
write_db $::env(STAGE_OUTPUT)

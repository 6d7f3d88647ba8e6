# ============================================================================
# cell_mix_behavioural.sed : behavioural code left in a netlist
# ============================================================================

/^endmodule/i\
 initial $display("partition out of reset");

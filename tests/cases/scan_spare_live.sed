# ============================================================================
# scan_spare_live.sed : spare flop with live clock and data
# ============================================================================

# The added flop carries the spare prefix, but its clock is on clk_core and
# its data on test_mode, so it is no spare and must not be excepted.
/^endmodule/i\
 TIEHIx1_ASAP7_75t_R spare_90_flop_tie_high (.H(spare_90_flop_high));\
 DFFASRHQNx1_ASAP7_75t_R spare_90_dffasrhqnx1 (.CLK(clk_core),\
    .D(test_mode),\
    .RESETN(spare_90_flop_high),\
    .SETN(spare_90_flop_high));

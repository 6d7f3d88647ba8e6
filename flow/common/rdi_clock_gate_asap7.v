// ============================================================================
// rdi_clock_gate_asap7.v : synthesis view of rdi_clock_gate, ASAP7 cell
// ============================================================================

// Read by synthesis in place of rtl/common/rdi_clock_gate.sv, whose latch
// model is for simulation only.
module rdi_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule

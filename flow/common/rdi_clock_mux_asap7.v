// ============================================================================
// rdi_clock_mux_asap7.v : synthesis view of rdi_clock_mux, ASAP7 cells
// ============================================================================

// Read by synthesis in place of rtl/common/rdi_clock_mux.sv. Left to mapping,
// the select became an AO21x1 RVT gate of about 80 ps with a 120 ps slew at the
// root of each tree. A strong SLVT AND-OR cell keeps the root fast and sharp.
module rdi_clock_mux (
  input  wire clk_func,
  input  wire clk_scan,
  input  wire test_mode,
  output wire clk_out
);

  wire functional_mode;

  INVx2_ASAP7_75t_SL u_select (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk_scan),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (functional_mode),
    .Y  (clk_out)
  );

endmodule

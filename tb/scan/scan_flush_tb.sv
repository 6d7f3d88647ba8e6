// ============================================================================
// scan_flush_tb.sv : scan shift flush of a stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 256,
  parameter int FILL   = 64
);

  localparam int WALK_END   = 2 * CHAINS;
  localparam int SQUARE_END = WALK_END + 64;

  logic              clk_scan  = 1'b0;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [14:0]       prbs [CHAINS];
  integer            trace;
  string             trace_name;

  // The generated include holds the design instance, the functional clocks,
  // snapshot_cycle(), snapshot() and clock_phase().
  `include "scan_flush_dut.svh"

  // ---- stimulus -------------------------------------------------------------
  // A walking one and a walking zero across the bus tell the chains apart, a
  // 0011 run follows and a PRBS15 of each chain's own seed fills the flush.
  // The fill after it alternates, which leaves every flop of a chain holding
  // the same value, so one functional clock pulse flips each flop it reaches.
  function automatic logic stimulus(input int chain, input int cycle);
    if (cycle < CHAINS) begin
      return cycle == chain;
    end
    if (cycle < WALK_END) begin
      return cycle - CHAINS != chain;
    end
    if (cycle < SQUARE_END) begin
      return ((cycle - WALK_END) % 4) >= 2;
    end
    if (cycle < CYCLES) begin
      return prbs[chain][14];
    end
    return cycle % 2;
  endfunction

  task automatic advance_prbs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = {prbs[chain][13:0], prbs[chain][14] ^ prbs[chain][13]};
    end
  endtask

  // ---- shift ----------------------------------------------------------------
  // clk_scan rises every 10 ns from the second cycle on, scan_in changes on
  // the falling edge and scan_out is read 1 ns before the next rise.
  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $display("FATAL no +trace file given");
      $finish;
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("FATAL cannot open %s", trace_name);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 15'h1 + 15'(chain * 1153);
    end

    $fdisplay(trace, "chains %0d cycles %0d fill %0d", CHAINS, CYCLES, FILL);
    for (int cycle = 0; cycle < CYCLES + FILL; cycle++) begin
      if (cycle > 0) begin
        clk_scan = 1'b1;
      end
      #5;
      clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      if (cycle >= SQUARE_END) begin
        advance_prbs();
      end
      #4;
      $fdisplay(trace, "cycle %0d %b %b", cycle, scan_in, scan_out);
      if (snapshot_cycle(cycle)) begin
        snapshot($sformatf("%0d", cycle));
      end
      #1;
    end

    // ---- functional clocks ----------------------------------------------------
    // scan_in keeps the next value of the alternating fill.
    clock_phase();

    $fdisplay(trace, "done %0d", CYCLES + FILL);
    $fclose(trace);
    $finish;
  end

endmodule

// ============================================================================
// four_state_tb.sv : unknown start, control outputs of rdi_top after reset
// ============================================================================

`ifndef FOUR_STATE_TOP
`define FOUR_STATE_TOP rdi_top
`endif

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core   = 1'b0;
  logic         clk_mgmt   = 1'b0;
  logic         clk_scan   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_mgmt_n = 1'b0;
  logic [3:0]   clk_lane   = 4'h0;
  logic [3:0]   rst_lane_n = 4'h0;
  logic [3:0]   lane_valid = 4'h0;
  logic [199:0] lane_hard  [4];
  logic [599:0] lane_mdiff [4];

  logic [199:0] rs_sym [4];
  logic [59:0]  rs_rel [4];
  logic [3:0]   rs_valid;
  logic         rs_frame;
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

  `FOUR_STATE_TOP dut (
    .clk_lane0 (clk_lane[0]), .rst_lane0_n (rst_lane_n[0]), .lane0_valid (lane_valid[0]),
    .lane0_hard (lane_hard[0]), .lane0_mdiff (lane_mdiff[0]),
    .clk_lane1 (clk_lane[1]), .rst_lane1_n (rst_lane_n[1]), .lane1_valid (lane_valid[1]),
    .lane1_hard (lane_hard[1]), .lane1_mdiff (lane_mdiff[1]),
    .clk_lane2 (clk_lane[2]), .rst_lane2_n (rst_lane_n[2]), .lane2_valid (lane_valid[2]),
    .lane2_hard (lane_hard[2]), .lane2_mdiff (lane_mdiff[2]),
    .clk_lane3 (clk_lane[3]), .rst_lane3_n (rst_lane_n[3]), .lane3_valid (lane_valid[3]),
    .lane3_hard (lane_hard[3]), .lane3_mdiff (lane_mdiff[3]),
    .rs0_sym (rs_sym[0]), .rs0_rel (rs_rel[0]), .rs1_sym (rs_sym[1]), .rs1_rel (rs_rel[1]),
    .rs2_sym (rs_sym[2]), .rs2_rel (rs_rel[2]), .rs3_sym (rs_sym[3]), .rs3_rel (rs_rel[3]),
    .rs_valid (rs_valid), .rs_frame (rs_frame),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .clk_core (clk_core), .clk_mgmt (clk_mgmt), .clk_scan (clk_scan),
    .rst_core_n (rst_core_n), .rst_mgmt_n (rst_mgmt_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (20'h0), .scan_out (scan_out)
  );

  // ==========================================================================
  // Clocks and lane data
  // ==========================================================================

  always #0.4705 clk_core = ~clk_core;
  always #5.0    clk_mgmt = ~clk_mgmt;
  always #5.0    clk_scan = ~clk_scan;

  for (genvar l = 0; l < 4; l++) begin : lane
    initial begin
      #(0.113 + 0.19 * l);
      forever #0.4705 clk_lane[l] = ~clk_lane[l];
    end

    always @(posedge clk_lane[l]) begin
      lane_valid[l] <= $random;
      lane_hard[l]  <= {7{$random}};
      lane_mdiff[l] <= {19{$random}};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Control outputs, judged on every edge of their clock once the reset
  // has reached the logic: rs_valid, rs_frame and scan_out on clk_core,
  // reg_ack and reg_rdata on clk_mgmt. The east data buses rs<l>_sym and
  // rs<l>_rel are not judged.
  int core_edges = 0;
  int mgmt_edges = 0;
  int judged     = 0;
  bit failed     = 1'b0;

  task automatic report(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      if (!failed) $display("FOUR-STATE FAIL at %0.3f ns: %s is %b", $realtime, name, value);
      failed = 1'b1;
    end
    judged++;
  endtask

  always @(posedge clk_core) begin
    core_edges++;
    if (core_edges > 4) begin
      report("rs_valid", {28'h0, rs_valid});
      report("rs_frame", {31'h0, rs_frame});
      report("scan_out", {12'h0, scan_out});
    end
  end

  always @(posedge clk_mgmt) begin
    mgmt_edges++;
    if (mgmt_edges > 4) begin
      report("reg_ack", {31'h0, reg_ack});
      report("reg_rdata", reg_rdata);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(posedge clk_mgmt);
    #0.5;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(posedge clk_mgmt);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) begin
      $display("FOUR-STATE FAIL: register %03h not acknowledged", addr);
      failed = 1'b1;
    end
    #0.5;
    reg_req = 1'b0;
  endtask

  initial begin
    // every reset low from the start, longer than its minimum
    #60.0;
    rst_mgmt_n = 1'b1;
    rst_core_n = 1'b1;
    #40.0;
    rst_lane_n = 4'hF;

    access(1'b0, 12'h000, 32'h0);
    access(1'b1, 12'h004, 32'h1234_5678);
    access(1'b0, 12'h024, 32'h0);
    access(1'b0, 12'h030, 32'h0);
    access(1'b1, 12'h010, 32'd128);

    // a lane reset and a core reset in traffic
    #20.3;
    rst_lane_n[2] = 1'b0;
    #6.1;
    rst_lane_n[2] = 1'b1;
    #30.2;
    rst_core_n = 1'b0;
    #6.1;
    rst_core_n = 1'b1;
    access(1'b0, 12'h028, 32'h0);
    #500.0;

    if (judged == 0) begin
      $display("FOUR-STATE FAIL: nothing judged");
    end else if (!failed) begin
      $display("%0d samples of %0d core and %0d management edges judged", judged, core_edges, mgmt_edges);
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

  initial begin
    #50000.0;
    $display("FOUR-STATE FAIL: watchdog expired");
    $finish;
  end

endmodule

// ============================================================================
// rdi_top.sv : Purleywood-RDI top level
// ============================================================================

module rdi_top
  import rdi_pkg::*;
(
  input  logic                        clk_lane0,
  input  logic                        rst_lane0_n,
  input  logic                        lane0_valid,
  input  logic [HARD_BITS-1:0]        lane0_hard,
  input  logic [MDIFF_BITS-1:0]       lane0_mdiff,
  input  logic                        clk_lane1,
  input  logic                        rst_lane1_n,
  input  logic                        lane1_valid,
  input  logic [HARD_BITS-1:0]        lane1_hard,
  input  logic [MDIFF_BITS-1:0]       lane1_mdiff,
  input  logic                        clk_lane2,
  input  logic                        rst_lane2_n,
  input  logic                        lane2_valid,
  input  logic [HARD_BITS-1:0]        lane2_hard,
  input  logic [MDIFF_BITS-1:0]       lane2_mdiff,
  input  logic                        clk_lane3,
  input  logic                        rst_lane3_n,
  input  logic                        lane3_valid,
  input  logic [HARD_BITS-1:0]        lane3_hard,
  input  logic [MDIFF_BITS-1:0]       lane3_mdiff,
  output logic [HARD_BITS-1:0]        rs0_sym,
  output logic [SYMBOLS*REL_BITS-1:0] rs0_rel,
  output logic [HARD_BITS-1:0]        rs1_sym,
  output logic [SYMBOLS*REL_BITS-1:0] rs1_rel,
  output logic [HARD_BITS-1:0]        rs2_sym,
  output logic [SYMBOLS*REL_BITS-1:0] rs2_rel,
  output logic [HARD_BITS-1:0]        rs3_sym,
  output logic [SYMBOLS*REL_BITS-1:0] rs3_rel,
  output logic [LANES-1:0]            rs_valid,
  output logic                        rs_frame,
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  input  logic                        clk_core,
  input  logic                        clk_mgmt,
  input  logic                        clk_scan,
  input  logic                        rst_core_n,
  input  logic                        rst_mgmt_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  // Chains 19:16 belong to the top and are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]                 scan_out
);

  // ---- clocks and resets ----
  logic core_clock;
  logic mgmt_clock;
  logic core_reset;
  logic mgmt_reset;

  rdi_clock_mux u_clock_mux_core (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  rdi_clock_mux u_clock_mux_mgmt (
    .clk_func  (clk_mgmt),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (mgmt_clock)
  );

  rdi_reset_sync u_reset_sync_core (
    .clk       (core_clock),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  rdi_reset_sync u_reset_sync_mgmt (
    .clk       (mgmt_clock),
    .rst_n     (rst_mgmt_n),
    .test_mode (test_mode),
    .reset     (mgmt_reset)
  );

  // ---- frame phase of each partition ----
  // Each partition takes its phase from a register of its own, placed facing
  // its pins, and each lane group counts in its own rdi_frame_counter. The
  // registers carry keep because opt_merge would otherwise fold the equal
  // copies into one that drives the whole stack.
  logic [LANES-1:0][1:0] frame_phase;

  for (genvar l = 0; l < LANES; l++) begin : g_phase
    (* keep *)
    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        frame_phase[l] <= 2'd0;
      end else begin
        frame_phase[l] <= frame_phase[l] + 2'd1;
      end
    end
  end

  // ---- lane partitions ----
  logic                                 config_valid;
  logic [PERIOD_BITS-1:0]               config_marker_period;
  logic [1:0]                           config_lock_good;
  logic [1:0]                           config_lock_bad;
  logic [LANES-1:0][DESKEW_BITS-1:0]    deskew;
  logic [LANES-1:0]                     config_aligned;
  logic [LANES-1:0][2*WORD_BITS-1:0]    pack_word;
  logic [LANES-1:0][PACK_FLAG_BITS-1:0] pack_flags;
  logic [LANES-1:0]                     pack_marker;
  logic [LANES-1:0]                     status_running;
  logic [LANES-1:0]                     status_locked;
  logic [LANES-1:0]                     status_slip;

  rdi_lane u_lane0 (
    .clk_lane             (clk_lane0),
    .rst_lane_n           (rst_lane0_n),
    .lane_valid           (lane0_valid),
    .lane_hard            (lane0_hard),
    .lane_mdiff           (lane0_mdiff),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .frame_phase          (frame_phase[0]),
    .config_valid         (config_valid),
    .config_marker_period (config_marker_period),
    .config_lock_good     (config_lock_good),
    .config_lock_bad      (config_lock_bad),
    .config_remainder     (deskew[0][1:0]),
    .config_aligned       (config_aligned[0]),
    .pack_word            (pack_word[0]),
    .pack_flags           (pack_flags[0]),
    .pack_marker          (pack_marker[0]),
    .status_running       (status_running[0]),
    .status_locked        (status_locked[0]),
    .status_slip          (status_slip[0]),
    .clk_scan             (clk_scan),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0])
  );

  rdi_lane u_lane1 (
    .clk_lane             (clk_lane1),
    .rst_lane_n           (rst_lane1_n),
    .lane_valid           (lane1_valid),
    .lane_hard            (lane1_hard),
    .lane_mdiff           (lane1_mdiff),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .frame_phase          (frame_phase[1]),
    .config_valid         (config_valid),
    .config_marker_period (config_marker_period),
    .config_lock_good     (config_lock_good),
    .config_lock_bad      (config_lock_bad),
    .config_remainder     (deskew[1][1:0]),
    .config_aligned       (config_aligned[1]),
    .pack_word            (pack_word[1]),
    .pack_flags           (pack_flags[1]),
    .pack_marker          (pack_marker[1]),
    .status_running       (status_running[1]),
    .status_locked        (status_locked[1]),
    .status_slip          (status_slip[1]),
    .clk_scan             (clk_scan),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4])
  );

  rdi_lane u_lane2 (
    .clk_lane             (clk_lane2),
    .rst_lane_n           (rst_lane2_n),
    .lane_valid           (lane2_valid),
    .lane_hard            (lane2_hard),
    .lane_mdiff           (lane2_mdiff),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .frame_phase          (frame_phase[2]),
    .config_valid         (config_valid),
    .config_marker_period (config_marker_period),
    .config_lock_good     (config_lock_good),
    .config_lock_bad      (config_lock_bad),
    .config_remainder     (deskew[2][1:0]),
    .config_aligned       (config_aligned[2]),
    .pack_word            (pack_word[2]),
    .pack_flags           (pack_flags[2]),
    .pack_marker          (pack_marker[2]),
    .status_running       (status_running[2]),
    .status_locked        (status_locked[2]),
    .status_slip          (status_slip[2]),
    .clk_scan             (clk_scan),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8])
  );

  rdi_lane u_lane3 (
    .clk_lane             (clk_lane3),
    .rst_lane_n           (rst_lane3_n),
    .lane_valid           (lane3_valid),
    .lane_hard            (lane3_hard),
    .lane_mdiff           (lane3_mdiff),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .frame_phase          (frame_phase[3]),
    .config_valid         (config_valid),
    .config_marker_period (config_marker_period),
    .config_lock_good     (config_lock_good),
    .config_lock_bad      (config_lock_bad),
    .config_remainder     (deskew[3][1:0]),
    .config_aligned       (config_aligned[3]),
    .pack_word            (pack_word[3]),
    .pack_flags           (pack_flags[3]),
    .pack_marker          (pack_marker[3]),
    .status_running       (status_running[3]),
    .status_locked        (status_locked[3]),
    .status_slip          (status_slip[3]),
    .clk_scan             (clk_scan),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12])
  );

  assign scan_out[19:16] = 4'd0;

  // ---- delay lines and east outputs ----
  logic [LANES-1:0] frame_next;

  rdi_lines u_lines0 (
    .clk           (core_clock),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .deskew_words  (deskew[0][5:2]),
    .output_enable (config_aligned[0]),
    .pack_word     (pack_word[0]),
    .pack_flags    (pack_flags[0]),
    .rs_sym        (rs0_sym),
    .rs_rel        (rs0_rel),
    .rs_valid      (rs_valid[0]),
    .frame_next    (frame_next[0])
  );

  rdi_lines u_lines1 (
    .clk           (core_clock),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .deskew_words  (deskew[1][5:2]),
    .output_enable (config_aligned[1]),
    .pack_word     (pack_word[1]),
    .pack_flags    (pack_flags[1]),
    .rs_sym        (rs1_sym),
    .rs_rel        (rs1_rel),
    .rs_valid      (rs_valid[1]),
    .frame_next    (frame_next[1])
  );

  rdi_lines u_lines2 (
    .clk           (core_clock),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .deskew_words  (deskew[2][5:2]),
    .output_enable (config_aligned[2]),
    .pack_word     (pack_word[2]),
    .pack_flags    (pack_flags[2]),
    .rs_sym        (rs2_sym),
    .rs_rel        (rs2_rel),
    .rs_valid      (rs_valid[2]),
    .frame_next    (frame_next[2])
  );

  rdi_lines u_lines3 (
    .clk           (core_clock),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .deskew_words  (deskew[3][5:2]),
    .output_enable (config_aligned[3]),
    .pack_word     (pack_word[3]),
    .pack_flags    (pack_flags[3]),
    .rs_sym        (rs3_sym),
    .rs_rel        (rs3_rel),
    .rs_valid      (rs_valid[3]),
    .frame_next    (frame_next[3])
  );

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      rs_frame <= 1'b0;
    end else begin
      rs_frame <= |frame_next;
    end
  end

  // ---- deskew control ----
  logic [LANES-1:0] aligned;
  logic             reference_valid;
  logic             deskew_error;
  logic             error_event;
  logic             realign;

  rdi_deskew u_deskew (
    .clk             (core_clock),
    .reset           (core_reset),
    .config_valid    (config_valid),
    .marker_period   (config_marker_period),
    .realign         (realign),
    .pack_marker     (pack_marker),
    .status_running  (status_running),
    .status_locked   (status_locked),
    .deskew          (deskew),
    .aligned         (aligned),
    .config_aligned  (config_aligned),
    .reference_valid (reference_valid),
    .deskew_error    (deskew_error),
    .error_event     (error_event)
  );

  // ---- register block ----
  rdi_register_block u_regs (
    .clk_mgmt             (mgmt_clock),
    .mgmt_reset           (mgmt_reset),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk_core             (core_clock),
    .core_reset           (core_reset),
    .config_valid         (config_valid),
    .config_marker_period (config_marker_period),
    .config_lock_good     (config_lock_good),
    .config_lock_bad      (config_lock_bad),
    .realign              (realign),
    .status_running       (status_running),
    .status_locked        (status_locked),
    .status_slip          (status_slip),
    .aligned              (aligned),
    .deskew               (deskew),
    .deskew_error         (deskew_error),
    .reference_valid      (reference_valid),
    .error_event          (error_event)
  );

endmodule

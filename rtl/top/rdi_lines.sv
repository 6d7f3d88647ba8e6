// ============================================================================
// rdi_lines.sv : delay lines and east outputs of one lane
// ============================================================================

module rdi_lines
  import rdi_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic [3:0]                  deskew_words,
  input  logic                        output_enable,
  input  logic [2*WORD_BITS-1:0]      pack_word,
  input  logic [PACK_FLAG_BITS-1:0]   pack_flags,
  output logic [HARD_BITS-1:0]        rs_sym,
  output logic [SYMBOLS*REL_BITS-1:0] rs_rel,
  output logic                        rs_valid,
  output logic                        frame_next
);

  localparam int STORED_BITS = WORD_BITS + FLAG_BITS;

  // ---- frame counter ----
  logic [1:0] frame_phase;
  logic [4:0] word_count;

  rdi_frame_counter u_frame (
    .clk         (clk),
    .reset       (reset),
    .frame_phase (frame_phase),
    .word_count  (word_count)
  );

  // ---- bank write words ----
  // Bank word: data in 207:0, valid flags in 211:208, marker flags in 215:212.
  // Word 1 carries no marker flags, so bank B writes those columns as zero.
  logic [STORED_BITS-1:0] word0;
  logic [STORED_BITS-1:0] word1;

  assign word0 = {pack_flags[7:4], pack_flags[3:0], pack_word[WORD_BITS-1:0]};
  assign word1 = {WORD_SLICES'(0), pack_flags[11:8], pack_word[2*WORD_BITS-1:WORD_BITS]};

  // ---- bank controllers ----
  logic [BANKS_PER_LANE-1:0][5:0] bank_addr;
  logic [BANKS_PER_LANE-1:0]      bank_ce;
  logic [BANKS_PER_LANE-1:0]      bank_we;
  logic [BRANCHES-1:0]            hold_enable;
  logic [BRANCHES-1:0][3:0]       slice_select;

  rdi_bank_ctrl #(.BANK(0)) u_ctrl0 (
    .clk          (clk),
    .reset        (reset),
    .frame_phase  (frame_phase),
    .word_count   (word_count),
    .deskew_words (deskew_words),
    .addr         (bank_addr[0]),
    .ce           (bank_ce[0]),
    .we           (bank_we[0]),
    .hold_enable  (hold_enable[1:0]),
    .slice_select (slice_select[1:0])
  );

  rdi_bank_ctrl #(.BANK(1)) u_ctrl1 (
    .clk          (clk),
    .reset        (reset),
    .frame_phase  (frame_phase),
    .word_count   (word_count),
    .deskew_words (deskew_words),
    .addr         (bank_addr[1]),
    .ce           (bank_ce[1]),
    .we           (bank_we[1]),
    .hold_enable  (hold_enable[3:2]),
    .slice_select (slice_select[3:2])
  );

  rdi_bank_ctrl #(.BANK(2)) u_ctrl2 (
    .clk          (clk),
    .reset        (reset),
    .frame_phase  (frame_phase),
    .word_count   (word_count),
    .deskew_words (deskew_words),
    .addr         (bank_addr[2]),
    .ce           (bank_ce[2]),
    .we           (bank_we[2]),
    .hold_enable  (hold_enable[4:4]),
    .slice_select (slice_select[4:4])
  );

  // ---- banks ----
  logic [BANKS_PER_LANE-1:0][STORED_BITS-1:0] read_data;

  rdi_bank u_bank0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .write_data (word0),
    .read_data  (read_data[0])
  );

  rdi_bank u_bank1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .write_data (word1),
    .read_data  (read_data[1])
  );

  rdi_bank u_bank2 (
    .clk        (clk),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .write_data (word0),
    .read_data  (read_data[2])
  );

  // ---- holding registers and output slices ----
  logic [BRANCHES-1:0][SLICE_BITS-1:0] slice;
  logic [BRANCHES-1:0]                 select_valid;

  // Only the branch 0 marker flag reaches the east ports (rs_frame).
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BRANCHES-1:0]                 select_marker;
  /* verilator lint_on UNUSEDSIGNAL */

  rdi_line_output u_line0 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .hold_enable   (hold_enable[0]),
    .slice_select  (slice_select[0]),
    .read_data     (read_data[0]),
    .slice         (slice[0]),
    .select_valid  (select_valid[0]),
    .select_marker (select_marker[0])
  );

  rdi_line_output u_line1 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .hold_enable   (hold_enable[1]),
    .slice_select  (slice_select[1]),
    .read_data     (read_data[0]),
    .slice         (slice[1]),
    .select_valid  (select_valid[1]),
    .select_marker (select_marker[1])
  );

  rdi_line_output u_line2 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .hold_enable   (hold_enable[2]),
    .slice_select  (slice_select[2]),
    .read_data     (read_data[1]),
    .slice         (slice[2]),
    .select_valid  (select_valid[2]),
    .select_marker (select_marker[2])
  );

  rdi_line_output u_line3 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .hold_enable   (hold_enable[3]),
    .slice_select  (slice_select[3]),
    .read_data     (read_data[1]),
    .slice         (slice[3]),
    .select_valid  (select_valid[3]),
    .select_marker (select_marker[3])
  );

  rdi_line_output u_line4 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .hold_enable   (hold_enable[4]),
    .slice_select  (slice_select[4]),
    .read_data     (read_data[2]),
    .slice         (slice[4]),
    .select_valid  (select_valid[4]),
    .select_marker (select_marker[4])
  );

  // ---- east symbol order ----
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    for (genvar i = 0; i < SLICE_SYMBOLS; i++) begin : g_symbol
      localparam int S = SLICE_SYMBOLS * b + i;

      assign rs_sym[SYMBOL_BITS*S +: SYMBOL_BITS] = slice[b][SYM_WIDTH*i +: SYMBOL_BITS];
      assign rs_rel[REL_BITS*S +: REL_BITS]       = slice[b][SYM_WIDTH*i + SYMBOL_BITS +: REL_BITS];
    end
  end

  // ---- valid and frame flags ----
  logic valid_next;

  assign valid_next = output_enable && &select_valid;
  assign frame_next = valid_next && select_marker[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= valid_next;
    end
  end

endmodule

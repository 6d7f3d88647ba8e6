// ============================================================================
// rdi_bank_ctrl.sv : slot table and address for one bank
// ============================================================================

module rdi_bank_ctrl
  import rdi_pkg::*;
#(
  parameter int BANK  = 0,
  parameter int LINES = (BANK == 2) ? 1 : 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [1:0]            frame_phase,
  input  logic [4:0]            word_count,
  input  logic [3:0]            deskew_words,
  output logic [5:0]            addr,
  output logic                  ce,
  output logic                  we,
  output logic [LINES-1:0]      hold_enable,
  output logic [LINES-1:0][3:0] slice_select
);

  // ---- slot table ----
  // Bank C (BANK 2) writes b4 in phase 1 and reads it in phase 2. Banks A and
  // B write their first line in phase 0 and their second in phase 2, and read
  // each line in the phase after its write.
  localparam logic [3:0] WRITE_PHASES = (BANK == 2) ? 4'b0010 : 4'b0101;
  localparam logic [3:0] READ_PHASES  = (BANK == 2) ? 4'b0100 : 4'b1010;

  logic [1:0]            phase_next;
  logic [4:0]            word_next;
  logic [LINES-1:0]      write_slot;
  logic [LINES-1:0]      read_slot;
  logic [LINES-1:0]      hold_slot;
  logic [LINES-1:0][5:0] write_addr;
  logic [LINES-1:0][5:0] read_addr;
  logic [LINES-1:0][3:0] select_next;
  logic [5:0]            addr_next;

  assign phase_next = frame_phase + 2'd1;
  assign word_next  = (frame_phase == 2'd3) ? word_count + 5'd1 : word_count;

  // ---- per-line slots ----
  for (genvar j = 0; j < LINES; j++) begin : g_line
    localparam int         BRANCH       = 2 * BANK + j;
    localparam logic [1:0] WRITE_PHASE  = (BANK == 2) ? 2'd1 : 2'(2 * j);
    localparam logic [4:0] BRANCH_DELAY = 5'(4 * (BRANCHES - 1 - BRANCH));
    localparam logic [5:0] LINE_BASE    = 6'(j * LINE_WORDS);

    logic [4:0] read_word;

    assign write_slot[j] = phase_next == WRITE_PHASE;
    assign read_slot[j]  = phase_next == WRITE_PHASE + 2'd1;
    assign hold_slot[j]  = phase_next == WRITE_PHASE + 2'd2;

    // No read falls in phase 0, so the word count of this cycle is already
    // the word count of the read cycle.
    assign read_word     = word_count - BRANCH_DELAY - {1'b0, deskew_words};
    assign write_addr[j] = LINE_BASE | {1'b0, word_next};
    assign read_addr[j]  = LINE_BASE | {1'b0, read_word};

    // Slice k leaves the holding register k+1 cycles after its load.
    for (genvar k = 0; k < WORD_SLICES; k++) begin : g_slice
      assign select_next[j][k] = phase_next == WRITE_PHASE + 2'd3 + 2'(k);
    end
  end

  // ---- address select ----
  always_comb begin
    addr_next = '0;
    for (int j = 0; j < LINES; j++) begin
      if (write_slot[j]) begin
        addr_next = write_addr[j];
      end
      if (read_slot[j]) begin
        addr_next = read_addr[j];
      end
    end
  end

  // ---- bank and holding controls ----
  // Every register here carries keep, so that each bank is driven from its
  // own controller beside its pins. Banks A and B share a slot table and part
  // of their address, and opt_merge would otherwise fold those registers, and
  // the slot registers of other lanes, into one copy. A cleared slice select
  // also clears the east data while the core is in reset.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      ce           <= 1'b0;
      we           <= 1'b0;
      hold_enable  <= '0;
      slice_select <= '0;
    end else begin
      ce           <= |write_slot || |read_slot;
      we           <= |write_slot;
      hold_enable  <= hold_slot;
      slice_select <= select_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    addr <= addr_next;
  end

  // ---- slot checks ----
  // The checks wait for the first reset, because a gate-level run starts the
  // registers from arbitrary values.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && !reset) begin
      single_access : assert (!(|write_slot && |read_slot));
      write_in_slot : assert (!(ce && we) || WRITE_PHASES[frame_phase]);
      read_in_slot  : assert (!(ce && !we) || READ_PHASES[frame_phase]);
    end
  end

endmodule

// ============================================================================
// rdi_packer.sv : branch slice history and bank write words
// ============================================================================

module rdi_packer
  import rdi_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic [1:0]                frame_phase,
  input  logic                      config_aligned,
  input  logic [CYCLE_BITS-1:0]     align_data,
  input  logic                      align_valid,
  input  logic                      align_marker,
  input  logic                      read_running,
  input  logic                      read_valid,
  input  logic                      read_lock,
  input  logic                      read_marker,
  output logic [2*WORD_BITS-1:0]    pack_word,
  output logic [PACK_FLAG_BITS-1:0] pack_flags,
  output logic                      pack_marker
);

  localparam int KEPT_SLICES = WORD_SLICES - 1;

  logic                              slice_valid;
  logic [KEPT_SLICES*SLICE_BITS-1:0] history_data   [BRANCHES];
  logic [KEPT_SLICES-1:0]            history_valid;
  logic [KEPT_SLICES-1:0]            history_marker;

  logic [WORD_BITS-1:0]              branch_word    [BRANCHES];
  logic [WORD_SLICES-1:0]            word_valid;
  logic [WORD_SLICES-1:0]            word_marker;

  logic [WORD_BITS-1:0]              word0_next;
  logic [WORD_BITS-1:0]              word1_next;
  logic [WORD_SLICES-1:0]            word0_valid_next;
  logic [WORD_SLICES-1:0]            word0_marker_next;
  logic [WORD_SLICES-1:0]            word1_valid_next;

  // slice valid while aligned
  assign slice_valid = align_valid && config_aligned;

  // ---- slice history ---------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int b = 0; b < BRANCHES; b++) begin
      history_data[b] <= {align_data[SLICE_BITS*b +: SLICE_BITS], history_data[b][KEPT_SLICES*SLICE_BITS-1:SLICE_BITS]};
    end
  end

  // The flags describe the aligner cycle, not the branch, so every branch
  // shares one history of them.
  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid  <= '0;
      history_marker <= '0;
    end else begin
      history_valid  <= {slice_valid, history_valid[KEPT_SLICES-1:1]};
      history_marker <= {align_marker, history_marker[KEPT_SLICES-1:1]};
    end
  end

  // history plus newest slice
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      branch_word[b] = {align_data[SLICE_BITS*b +: SLICE_BITS], history_data[b]};
    end
  end

  assign word_valid  = {slice_valid, history_valid};
  assign word_marker = {align_marker, history_marker};

  // ---- output words ----------------------------------------------------------
  // The words are loaded for the phase after frame_phase. A word that no bank
  // writes in that phase carries any branch with its flags clear. Marker flags
  // go out with branch 0 alone, because only its line feeds rs_frame and the
  // other lines sit at fixed delays from it.
  always_comb begin
    word0_valid_next  = '0;
    word0_marker_next = '0;
    word1_valid_next  = '0;

    case (frame_phase)
      2'd3: begin
        word0_next        = branch_word[0];
        word0_valid_next  = word_valid;
        word0_marker_next = word_marker;
        word1_next        = branch_word[2];
        word1_valid_next  = word_valid;
      end
      2'd0: begin
        word0_next        = branch_word[4];
        word0_valid_next  = word_valid;
        word1_next        = branch_word[3];
      end
      2'd1: begin
        word0_next        = branch_word[1];
        word0_valid_next  = word_valid;
        word1_next        = branch_word[3];
        word1_valid_next  = word_valid;
      end
      default: begin
        word0_next        = branch_word[1];
        word1_next        = branch_word[2];
      end
    endcase
  end

  // output registers
  always_ff @(posedge clk) begin
    pack_word <= {word1_next, word0_next};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_flags <= '0;
    end else begin
      pack_flags <= {word1_valid_next, word0_marker_next, word0_valid_next};
    end
  end

  // ---- read register status --------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      pack_marker <= 1'b0;
    end else begin
      pack_marker <= read_running && read_valid && read_lock && read_marker;
    end
  end

endmodule

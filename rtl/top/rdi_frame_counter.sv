// ============================================================================
// rdi_frame_counter.sv : frame phase and delay-line word count
// ============================================================================

module rdi_frame_counter (
  input  logic       clk,
  input  logic       reset,
  output logic [1:0] frame_phase,
  output logic [4:0] word_count
);

  // Every lane group has its own copy of this counter beside its banks. The
  // registers carry keep because opt_merge would otherwise fold the equal
  // copies into one that drives the whole bank column.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_phase <= 2'd0;
    end else begin
      frame_phase <= frame_phase + 2'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= 5'd0;
    end else if (frame_phase == 2'd3) begin
      word_count <= word_count + 5'd1;
    end
  end

endmodule

// ============================================================================
// rdi_deskew_search.sv : first-alignment search over four marker times
// ============================================================================

module rdi_deskew_search
  import rdi_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 start,
  input  logic                                 abort,
  input  logic [PERIOD_BITS-1:0]               marker_period,
  input  logic [LANES-1:0][PERIOD_BITS-1:0]    arrival,
  output logic                                 busy,
  output logic                                 done,
  output logic                                 found,
  output logic [PERIOD_BITS-1:0]               reference,
  output logic [LANES-1:0][DESKEW_BITS-1:0]    deskew
);

  localparam int STAGES = 5;

  // ---- stage valid ----
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], start};
    end
  end

  assign busy = |stage_valid;
  assign done = stage_valid[STAGES-1];

  // ---- period limits ----
  // Lane l leads candidate j by (x_l - x_j) mod P. For a negative difference
  // the lead is within the skew range when the difference is at most
  // SKEW_MAX - P, and the reverse lead of a positive one when the difference
  // is at least P - SKEW_MAX.
  localparam logic signed [PERIOD_BITS:0] BACK_LIMIT = -(PERIOD_BITS+1)'(SKEW_MAX);

  logic signed [PERIOD_BITS:0] near_limit;
  logic signed [PERIOD_BITS:0] far_limit;
  logic [DESKEW_BITS-1:0]      period_low;

  always_ff @(posedge clk) begin
    near_limit <= (PERIOD_BITS+1)'(SKEW_MAX) - {1'b0, marker_period};
    far_limit  <= {1'b0, marker_period} - (PERIOD_BITS+1)'(SKEW_MAX);
    period_low <= marker_period[DESKEW_BITS-1:0];
  end

  // ---- stages 1 and 2: pairwise leads ----
  // near[j][l] says that lane l arrives at most SKEW_MAX cycles after
  // candidate j, and short_lead[j][l] holds the low bits of that lead. One
  // difference serves both directions of a pair.
  logic [LANES-1:0][LANES-1:0]                  near;
  logic [LANES-1:0][LANES-1:0][DESKEW_BITS-1:0] short_lead;

  for (genvar j = 0; j < LANES; j++) begin : g_candidate
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      if (l == j) begin : g_self
        assign near[j][l]       = 1'b1;
        assign short_lead[j][l] = '0;
      end else if (l > j) begin : g_pair
        logic signed [PERIOD_BITS:0] difference;
        logic                        forward_near;
        logic [DESKEW_BITS-1:0]      forward_lead;
        logic                        backward_near;
        logic [DESKEW_BITS-1:0]      backward_lead;

        always_ff @(posedge clk) begin
          difference <= {1'b0, arrival[l]} - {1'b0, arrival[j]};
        end

        always_ff @(posedge clk) begin
          if (difference[PERIOD_BITS]) begin
            forward_near  <= (difference <= near_limit);
            forward_lead  <= difference[DESKEW_BITS-1:0] + period_low;
            backward_near <= (difference >= BACK_LIMIT);
            backward_lead <= -difference[DESKEW_BITS-1:0];
          end else if (difference == '0) begin
            forward_near  <= 1'b1;
            forward_lead  <= '0;
            backward_near <= 1'b1;
            backward_lead <= '0;
          end else begin
            forward_near  <= (difference[PERIOD_BITS-1:0] <= PERIOD_BITS'(SKEW_MAX));
            forward_lead  <= difference[DESKEW_BITS-1:0];
            backward_near <= (difference >= far_limit);
            backward_lead <= period_low - difference[DESKEW_BITS-1:0];
          end
        end

        assign near[j][l]       = forward_near;
        assign short_lead[j][l] = forward_lead;
        assign near[l][j]       = backward_near;
        assign short_lead[l][j] = backward_lead;
      end
    end
  end

  // ---- stage 3: earliest lane j ----
  // Two candidates can only have equal arrival times, so the lowest is taken.
  logic [LANES-1:0]                  candidate;
  logic [LANES-1:0]                  choose;
  logic [LANES-1:0][DESKEW_BITS-1:0] choose_lead;
  logic                              chosen_found;
  logic [LANES-1:0][DESKEW_BITS-1:0] chosen_lead;

  for (genvar j = 0; j < LANES; j++) begin : g_near
    assign candidate[j] = &near[j];
  end

  assign choose = candidate & (~candidate + LANES'(1));

  always_comb begin
    choose_lead = '0;
    for (int j = 0; j < LANES; j++) begin
      choose_lead = choose_lead | (short_lead[j] & {(LANES*DESKEW_BITS){choose[j]}});
    end
  end

  always_ff @(posedge clk) begin
    chosen_found <= |candidate;
    chosen_lead  <= choose_lead;
  end

  // ---- reference candidates ----
  // R0 is (x_latest + DESKEW_LATEST) mod P. Each lane's candidate is
  // prepared in two steps from its arrival, which is written at least a
  // cycle before the search starts and holds still until it ends. When the
  // sum wraps, the result is below DESKEW_LATEST, which is at most 4, so
  // only its two low bits need the subtraction.
  logic [PERIOD_BITS-1:0]            wrap_limit;
  logic [LANES-1:0]                  arrival_wraps;
  logic [LANES-1:0][PERIOD_BITS-1:0] arrival_ahead;
  logic [LANES-1:0][1:0]             arrival_low;
  logic [LANES-1:0][PERIOD_BITS-1:0] candidate_reference;

  always_ff @(posedge clk) begin
    wrap_limit <= marker_period - PERIOD_BITS'(DESKEW_LATEST);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_reference
    always_ff @(posedge clk) begin
      arrival_wraps[l] <= arrival[l] >= wrap_limit;
      arrival_ahead[l] <= arrival[l] + PERIOD_BITS'(DESKEW_LATEST);
      arrival_low[l]   <= arrival[l][1:0] - wrap_limit[1:0];
    end

    always_ff @(posedge clk) begin
      if (arrival_wraps[l]) begin
        candidate_reference[l] <= {{(PERIOD_BITS-2){1'b0}}, arrival_low[l]};
      end else begin
        candidate_reference[l] <= arrival_ahead[l];
      end
    end
  end

  // ---- stage 4: latest lane ----
  logic [LANES-1:0]                  latest;
  logic [DESKEW_BITS-1:0]            latest_lead_next;
  logic [PERIOD_BITS-1:0]            latest_reference_next;

  for (genvar l = 0; l < LANES; l++) begin : g_latest
    logic [LANES-1:0] ahead;

    for (genvar k = 0; k < LANES; k++) begin : g_other
      if (k < l) begin : g_before
        assign ahead[k] = chosen_lead[l] > chosen_lead[k];
      end else begin : g_after
        assign ahead[k] = chosen_lead[l] >= chosen_lead[k];
      end
    end

    assign latest[l] = &ahead;
  end

  always_comb begin
    latest_lead_next      = '0;
    latest_reference_next = '0;
    for (int l = 0; l < LANES; l++) begin
      latest_lead_next      = latest_lead_next | (chosen_lead[l] & {DESKEW_BITS{latest[l]}});
      latest_reference_next = latest_reference_next | (candidate_reference[l] & {PERIOD_BITS{latest[l]}});
    end
  end

  logic                              latest_found;
  logic [DESKEW_BITS-1:0]            latest_lead;
  logic [PERIOD_BITS-1:0]            latest_reference;
  logic [LANES-1:0][DESKEW_BITS-1:0] final_lead;

  always_ff @(posedge clk) begin
    latest_found     <= chosen_found;
    latest_lead      <= latest_lead_next;
    latest_reference <= latest_reference_next;
    final_lead       <= chosen_lead;
  end

  // ---- stage 5: deskew of every lane ----
  always_ff @(posedge clk) begin
    found     <= latest_found;
    reference <= latest_reference;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_deskew
    always_ff @(posedge clk) begin
      deskew[l] <= DESKEW_BITS'(DESKEW_LATEST) + latest_lead - final_lead[l];
    end
  end

endmodule

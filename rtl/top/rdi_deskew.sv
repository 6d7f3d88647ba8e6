// ============================================================================
// rdi_deskew.sv : marker arrival, lane deskew and alignment control
// ============================================================================

module rdi_deskew
  import rdi_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              config_valid,
  input  logic [PERIOD_BITS-1:0]            marker_period,
  input  logic                              realign,
  input  logic [LANES-1:0]                  pack_marker,
  input  logic [LANES-1:0]                  status_running,
  input  logic [LANES-1:0]                  status_locked,
  output logic [LANES-1:0][DESKEW_BITS-1:0] deskew,
  output logic [LANES-1:0]                  aligned,
  output logic [LANES-1:0]                  config_aligned,
  output logic                              reference_valid,
  output logic                              deskew_error,
  output logic                              error_event
);

  localparam int HOLDOFF_BITS = $clog2(HOLDOFF_CYCLES + 1);

  // ---- marker period count ----
  logic [PERIOD_BITS-1:0] period_last;
  logic [PERIOD_BITS-1:0] period_count;

  always_ff @(posedge clk) begin
    period_last <= marker_period - PERIOD_BITS'(1);
  end

  always_ff @(posedge clk) begin
    if (reset || period_count >= period_last) begin
      period_count <= '0;
    end else begin
      period_count <= period_count + PERIOD_BITS'(1);
    end
  end

  // ---- hold-off and readiness ----
  // Readiness is registered for timing. In the cycle after a hold-off
  // restart the registered value is stale, so it is masked.
  logic [LANES-1:0]                   ready;
  logic [LANES-1:0]                   readiness;
  logic [LANES-1:0]                   restarted;
  logic [LANES-1:0]                   lost;
  logic                               drop_all;
  logic [LANES-1:0][HOLDOFF_BITS-1:0] holdoff;

  for (genvar l = 0; l < LANES; l++) begin : g_holdoff
    logic restart;

    assign restart = reset || drop_all || lost[l];

    always_ff @(posedge clk) begin
      if (restart) begin
        holdoff[l] <= HOLDOFF_BITS'(HOLDOFF_CYCLES);
      end else if (holdoff[l] != '0) begin
        holdoff[l] <= holdoff[l] - HOLDOFF_BITS'(1);
      end
    end

    always_ff @(posedge clk) begin
      restarted[l] <= restart;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        readiness[l] <= 1'b0;
      end else begin
        readiness[l] <= status_running[l] && status_locked[l] && holdoff[l] == '0 && config_valid;
      end
    end

    assign ready[l] = readiness[l] && !restarted[l];
  end

  // ---- marker deskew pipeline ----
  // A marker seen in cycle t would get d = (R0 - c) mod P. The lead R0 - c
  // is taken in cycle t+1, its range and low bits in cycle t+2, and each
  // lane's marker is checked or used for relock in cycle t+3. A negative
  // lead is within range when it is at most DESKEW_MAX - P. A decision
  // loads R0 or a lane's d at the edge after its cycle f, so the markers
  // seen in cycles f-2 to f were measured against the values before it:
  // the decision removes them from the pipeline of every lane it sets, and
  // they are neither checked nor used for a relock.
  logic [PERIOD_BITS-1:0]      reference;
  logic signed [PERIOD_BITS:0] fit_limit;
  logic [DESKEW_BITS-1:0]      period_low;
  logic signed [PERIOD_BITS:0] reference_lead;
  logic                        lead_fits;
  logic [DESKEW_BITS-1:0]      lead_low;
  logic                        marker_fits;
  logic [DESKEW_BITS-1:0]      relock_deskew;
  logic [LANES-1:0]            on_time;
  logic [LANES-1:0][2:0]       marker_delay;
  logic [LANES-1:0]            marker_due;
  logic                        first_ok;
  logic [LANES-1:0]            relock_ok;

  always_ff @(posedge clk) begin
    fit_limit  <= (PERIOD_BITS+1)'(DESKEW_MAX) - {1'b0, marker_period};
    period_low <= marker_period[DESKEW_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    reference_lead <= {1'b0, reference} - {1'b0, period_count};
  end

  always_ff @(posedge clk) begin
    if (reference_lead[PERIOD_BITS]) begin
      lead_fits <= (reference_lead <= fit_limit);
      lead_low  <= reference_lead[DESKEW_BITS-1:0] + period_low;
    end else begin
      lead_fits <= (reference_lead[PERIOD_BITS-1:0] <= PERIOD_BITS'(DESKEW_MAX));
      lead_low  <= reference_lead[DESKEW_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    marker_fits   <= lead_fits;
    relock_deskew <= lead_low;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_due
    always_ff @(posedge clk) begin
      if (reset || first_ok || relock_ok[l]) begin
        marker_delay[l] <= '0;
      end else begin
        marker_delay[l] <= {marker_delay[l][1:0], pack_marker[l]};
      end
    end

    always_ff @(posedge clk) begin
      on_time[l] <= lead_fits && (lead_low == deskew[l]);
    end

    assign marker_due[l] = marker_delay[l][2];
  end

  // ---- running check and relock ----
  // A REALIGN in the cycle of a relock wins, and the relock is dropped.
  logic [LANES-1:0] relock;
  logic             relock_error;

  for (genvar l = 0; l < LANES; l++) begin : g_check
    assign lost[l]      = aligned[l] && ((marker_due[l] && !on_time[l]) || !ready[l]);
    assign relock[l]    = marker_due[l] && reference_valid && ready[l] && !aligned[l] && !realign;
    assign relock_ok[l] = relock[l] && marker_fits;
  end

  assign relock_error = |relock && !marker_fits;
  assign drop_all     = realign || relock_error;

  // ---- first alignment ----
  logic                                  all_ready;
  logic [LANES-1:0]                      record;
  logic [LANES-1:0]                      recorded;
  logic [LANES-1:0][PERIOD_BITS-1:0]     arrival;
  logic                                  search_start;
  logic                                  search_abort;
  logic                                  search_busy;
  logic                                  search_done;
  logic                                  search_found;
  logic [PERIOD_BITS-1:0]                search_reference;
  logic [LANES-1:0][DESKEW_BITS-1:0]     search_deskew;
  logic                                  first_error;

  assign all_ready    = &ready;
  assign record       = pack_marker & ~recorded & {LANES{!reference_valid && all_ready && !search_busy}};
  assign search_start = &recorded;
  assign search_abort = !all_ready || realign;

  always_ff @(posedge clk) begin
    if (reset || reference_valid || search_abort || search_start) begin
      recorded <= '0;
    end else begin
      recorded <= recorded | record;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_arrival
    always_ff @(posedge clk) begin
      if (record[l]) begin
        arrival[l] <= period_count;
      end
    end
  end

  rdi_deskew_search u_search (
    .clk           (clk),
    .reset         (reset),
    .start         (search_start),
    .abort         (search_abort),
    .marker_period (marker_period),
    .arrival       (arrival),
    .busy          (search_busy),
    .done          (search_done),
    .found         (search_found),
    .reference     (search_reference),
    .deskew        (search_deskew)
  );

  assign first_ok    = search_done && search_found && !search_abort;
  assign first_error = search_done && !search_found && !search_abort;

  // ---- reference ----
  always_ff @(posedge clk) begin
    if (reset) begin
      reference <= '0;
    end else if (first_ok) begin
      reference <= search_reference;
    end
  end

  // ---- alignment state ----
  logic [LANES-1:0]                  aligned_next;
  logic [LANES-1:0][ALIGN_DELAY-1:0] settle;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign aligned_next[l] = !reset && !drop_all && !lost[l] && (aligned[l] || first_ok || relock_ok[l]);

    always_ff @(posedge clk) begin
      aligned[l] <= aligned_next[l];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        deskew[l] <= '0;
      end else if (first_ok) begin
        deskew[l] <= search_deskew[l];
      end else if (relock_ok[l]) begin
        deskew[l] <= relock_deskew;
      end
    end

    // config_aligned rises ALIGN_DELAY cycles after the new deskew is
    // applied and falls together with the alignment.
    always_ff @(posedge clk) begin
      if (!aligned_next[l]) begin
        settle[l] <= '0;
      end else if (aligned[l]) begin
        settle[l] <= {settle[l][ALIGN_DELAY-2:0], 1'b1};
      end
    end

    assign config_aligned[l] = settle[l][ALIGN_DELAY-1];
  end

  // The reference is valid while some lane is aligned.
  always_ff @(posedge clk) begin
    reference_valid <= |aligned_next;
  end

  // ---- deskew error ----
  logic failure;

  assign failure = first_error || relock_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      deskew_error <= 1'b0;
    end else if (failure) begin
      deskew_error <= 1'b1;
    end else if (first_ok || |relock_ok) begin
      deskew_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_event <= 1'b0;
    end else begin
      error_event <= failure;
    end
  end

endmodule

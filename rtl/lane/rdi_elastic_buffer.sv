// ============================================================================
// rdi_elastic_buffer.sv : lane to core elastic buffer
// ============================================================================

module rdi_elastic_buffer
  import rdi_pkg::*;
(
  input  logic                  clk_lane,
  input  logic                  write_reset,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic                  clk_core,
  input  logic                  read_reset,
  output logic [ENTRY_BITS-1:0] read_entry,
  output logic                  read_running,
  output logic                  read_locked,
  output logic                  read_slip
);

  localparam int INDEX_BITS = 3;
  localparam logic [EB_PTR_BITS-1:0] POINTER_LAST = EB_PTR_BITS'(EB_STATES - 1);
  localparam logic [EB_PTR_BITS-1:0] HALF_STATES  = EB_PTR_BITS'(EB_DEPTH);
  localparam logic [INDEX_BITS-1:0]  INDEX_LAST   = INDEX_BITS'(EB_DEPTH - 1);
  localparam logic [EB_PTR_BITS-1:0] START_FILL   = EB_PTR_BITS'(EB_START_FILL);
  localparam logic [EB_PTR_BITS-1:0] FILL_HIGH    = EB_PTR_BITS'(EB_START_FILL + 1);

  logic [ENTRY_BITS-1:0]  entry [EB_DEPTH];

  logic [EB_PTR_BITS-1:0] write_pointer;
  logic [EB_PTR_BITS-1:0] write_pointer_next;
  logic [EB_DEPTH-1:0]    write_select;
  logic [EB_PTR_BITS-1:0] wptr_gray;
  logic [EB_PTR_BITS-1:0] wptr_gray_next;

  logic [EB_PTR_BITS-1:0] wptr_seen_gray;
  logic [EB_PTR_BITS-1:0] write_seen;
  logic [EB_PTR_BITS-1:0] read_pointer;
  logic [EB_PTR_BITS-1:0] read_pointer_next;
  logic [INDEX_BITS-1:0]  read_index;
  logic [INDEX_BITS-1:0]  read_index_next;
  logic [EB_DEPTH-1:0]    read_select;
  logic [ENTRY_BITS-1:0]  selected_entry;
  logic [EB_PTR_BITS-1:0] fill;
  logic                   fill_in_window;
  logic                   running_next;

  // ---- pointer codes ---------------------------------------------------------
  // Pointer p is sent as the reflected Gray code of p + 2 (0011 for 0 to 1011
  // for 11). The codes are computed, not tabled, because synthesis turns a
  // table into a ROM and can merge the last synchroniser stage into it.
  function automatic logic [EB_PTR_BITS-1:0] gray_code (
    input logic [EB_PTR_BITS-1:0] pointer
  );
    logic [EB_PTR_BITS-1:0] shifted;
    shifted = pointer + EB_PTR_BITS'(2);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [EB_PTR_BITS-1:0] gray_pointer (
    input logic [EB_PTR_BITS-1:0] code
  );
    logic [EB_PTR_BITS-1:0] binary;
    binary[EB_PTR_BITS-1] = code[EB_PTR_BITS-1];
    for (int i = EB_PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    return binary - EB_PTR_BITS'(2);
  endfunction

  function automatic logic [INDEX_BITS-1:0] pointer_index (
    input logic [EB_PTR_BITS-1:0] pointer
  );
    return (pointer >= HALF_STATES) ? INDEX_BITS'(pointer - HALF_STATES) : INDEX_BITS'(pointer);
  endfunction

  // ---- write side ------------------------------------------------------------
  // write pointer
  assign write_pointer_next = (write_pointer == POINTER_LAST) ? '0 : write_pointer + 1'b1;
  assign wptr_gray_next     = gray_code(write_pointer_next);

  always_ff @(posedge clk_lane) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_select  <= EB_DEPTH'(1);
      wptr_gray     <= gray_code('0);
    end else begin
      write_pointer <= write_pointer_next;
      write_select  <= {write_select[EB_DEPTH-2:0], write_select[EB_DEPTH-1]};
      wptr_gray     <= wptr_gray_next;
    end
  end

  // entries, one-hot write enable
  always_ff @(posedge clk_lane) begin
    for (int k = 0; k < EB_DEPTH; k++) begin
      if (!write_reset && write_select[k]) begin
        entry[k] <= write_entry;
      end
    end
  end

  // ---- pointer crossing ------------------------------------------------------
  rdi_sync #(
    .WIDTH (EB_PTR_BITS)
  ) u_wptr_sync (
    .clk (clk_core),
    .d   (wptr_gray),
    .q   (wptr_seen_gray)
  );

  // ---- read side -------------------------------------------------------------
  // The fill is kept modulo 12. The start value 1 and the window 0 to 2 read
  // the same as in the signed range -6 to 5, so no sign is needed.
  assign write_seen     = gray_pointer(wptr_seen_gray);
  assign fill           = (write_seen >= read_pointer) ? write_seen - read_pointer : write_seen - read_pointer + EB_PTR_BITS'(EB_STATES);
  assign fill_in_window = (fill <= FILL_HIGH);

  // start, wait, recentre and run
  always_comb begin
    read_pointer_next = read_pointer;
    read_index_next   = read_index;
    running_next      = 1'b0;

    if (read_running || (fill == START_FILL)) begin
      read_pointer_next = (read_pointer == POINTER_LAST) ? '0 : read_pointer + 1'b1;
      read_index_next   = (read_index == INDEX_LAST) ? '0 : read_index + 1'b1;
      running_next      = read_running ? fill_in_window : 1'b1;
    end else if (fill != '0) begin
      read_pointer_next = write_seen;
      read_index_next   = pointer_index(write_seen);
    end
  end

  // read pointer and status
  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_index   <= '0;
      read_select  <= EB_DEPTH'(1);
      read_running <= 1'b0;
      read_locked  <= 1'b0;
      read_slip    <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_index   <= read_index_next;
      read_select  <= EB_DEPTH'(1) << read_index_next;
      read_running <= running_next;
      read_locked  <= running_next && selected_entry[ENTRY_LOCK];
      read_slip    <= read_running && !fill_in_window;
    end
  end

  // The mux is selected by a one-hot copy of the read index, so that no
  // decode sits between the register and the 268 selected bits.
  always_comb begin
    selected_entry = '0;
    for (int k = 0; k < EB_DEPTH; k++) begin
      if (read_select[k]) begin
        selected_entry = selected_entry | entry[k];
      end
    end
  end

  // Entries are read every cycle. A read that is not running is ignored
  // downstream, so the data needs no enable.
  always_ff @(posedge clk_core) begin
    read_entry <= selected_entry;
  end

  // ---- checks ----------------------------------------------------------------
  // The checks wait for the first reset of their side, because a gate-level
  // run starts the registers from arbitrary values.
  logic write_checks_armed = 1'b0;
  logic read_checks_armed  = 1'b0;

  // one bit per Gray step
  always @(posedge clk_lane) begin
    if (write_reset) begin
      write_checks_armed <= 1'b1;
    end
    if (write_checks_armed && !write_reset && (wptr_gray_next != wptr_gray)) begin
      assert (((wptr_gray_next ^ wptr_gray) & ((wptr_gray_next ^ wptr_gray) - 1'b1)) == '0);
    end
  end

  // read index in range, select matches
  always @(posedge clk_core) begin
    if (read_reset) begin
      read_checks_armed <= 1'b1;
    end
    if (read_checks_armed && !read_reset) begin
      assert (read_index <= INDEX_LAST);
      assert (read_select == (EB_DEPTH'(1) << read_index));
    end
  end

endmodule

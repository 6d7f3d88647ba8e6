// ============================================================================
// rdi_top_tb.sv : self-checking testbench of rdi_top
// ============================================================================

module rdi_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES        = 4;
  localparam int SYMBOLS      = 20;
  localparam int BRANCHES     = 5;
  localparam int BRANCH_STEP  = 16;
  localparam int LONGEST_LINE = 64;
  localparam int HISTORY      = 1024;
  localparam int HOLDOFF      = 128;
  localparam int LATEST_D     = 2;
  localparam int MAX_LEAD     = 34;
  localparam int MAX_D        = 38;
  localparam int MGMT_PS      = 10000;
  localparam int SWEPT        = 1600;
  localparam int SINGLES      = 20;
  localparam int FAKE_LIMIT   = 48;
  localparam int REMOVALS     = 16;

  // Capture to east register, branch delay and deskew removed: 14 from the
  // elastic-buffer read, 5 lane stages ahead of the entry write, and up to
  // 5 more for buffer occupancy and phase.
  localparam real FIXED_LIMIT = 24.0;

  localparam logic [9:0] MARKER [8] = '{
    10'h2A5, 10'h0F3, 10'h3C1, 10'h15A, 10'h2E7, 10'h098, 10'h36D, 10'h1B2
  };

  // ---- register map ---------------------------------------------------------
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH       = 12'h004;
  localparam logic [11:0] ADDR_PERIOD        = 12'h010;
  localparam logic [11:0] ADDR_LOCK          = 12'h014;
  localparam logic [11:0] ADDR_CONTROL       = 12'h020;
  localparam logic [11:0] ADDR_STATUS        = 12'h024;
  localparam logic [11:0] ADDR_DESKEW_ERRORS = 12'h028;
  localparam logic [11:0] ADDR_DESKEW        = 12'h030;
  localparam logic [11:0] ADDR_SLIP          = 12'h040;
  localparam logic [11:0] ADDR_LOCK_LOSS     = 12'h050;

  localparam logic [31:0] ID_VALUE           = 32'h5244_4931;
  localparam logic [31:0] LOCK_DEFAULT       = 32'h0000_0021;
  localparam logic [31:0] PERIOD_DEFAULT     = 32'd1024;
  localparam logic [31:0] STATUS_ALL_ALIGNED = 32'h0000_2FFF;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string   test_name = "workload";
  int      seed      = 1;
  real     period_ns = 0.941;
  int      period_ps = 941;
  int      high_ps   = 470;
  realtime period    = 0.941;
  bit      failed    = 1'b0;

  longint unsigned rng_state  = 64'h0;
  longint unsigned stream_key = 64'h0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core   = 1'b0;
  logic         clk_mgmt   = 1'b0;
  logic         clk_scan   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_mgmt_n = 1'b0;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [19:0]  scan_in    = '0;
  logic [19:0]  scan_out;

  logic         clk_lane   [LANES] = '{default: 1'b0};
  logic         rst_lane_n [LANES] = '{default: 1'b0};
  logic         lane_valid [LANES] = '{default: 1'b0};
  logic [199:0] lane_hard  [LANES] = '{default: '0};
  logic [599:0] lane_mdiff [LANES] = '{default: '0};

  logic [199:0] rs_sym [LANES];
  logic [59:0]  rs_rel [LANES];
  logic [3:0]   rs_valid;
  logic         rs_frame;

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  rdi_top dut (
    .clk_lane0     (clk_lane[0]),
    .rst_lane0_n   (rst_lane_n[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_hard    (lane_hard[0]),
    .lane0_mdiff   (lane_mdiff[0]),
    .clk_lane1     (clk_lane[1]),
    .rst_lane1_n   (rst_lane_n[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_hard    (lane_hard[1]),
    .lane1_mdiff   (lane_mdiff[1]),
    .clk_lane2     (clk_lane[2]),
    .rst_lane2_n   (rst_lane_n[2]),
    .lane2_valid   (lane_valid[2]),
    .lane2_hard    (lane_hard[2]),
    .lane2_mdiff   (lane_mdiff[2]),
    .clk_lane3     (clk_lane[3]),
    .rst_lane3_n   (rst_lane_n[3]),
    .lane3_valid   (lane_valid[3]),
    .lane3_hard    (lane_hard[3]),
    .lane3_mdiff   (lane_mdiff[3]),
    .rs0_sym       (rs_sym[0]),
    .rs0_rel       (rs_rel[0]),
    .rs1_sym       (rs_sym[1]),
    .rs1_rel       (rs_rel[1]),
    .rs2_sym       (rs_sym[2]),
    .rs2_rel       (rs_rel[2]),
    .rs3_sym       (rs_sym[3]),
    .rs3_rel       (rs_rel[3]),
    .rs_valid      (rs_valid),
    .rs_frame      (rs_frame),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk_core      (clk_core),
    .clk_mgmt      (clk_mgmt),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_mgmt_n    (rst_mgmt_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Failure, random numbers, arithmetic
  // ==========================================================================

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, test_name, message);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic longint unsigned mix64(input longint unsigned value);
    longint unsigned x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic longint unsigned random64();
    rng_state = mix64(rng_state);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    longint unsigned value;
    value = random64();
    return low + int'(value % longint'(high - low + 1));
  endfunction

  function automatic longint floor_div(input longint a, input longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic longint floor_mod(input longint a, input longint b);
    return a - b * floor_div(a, b);
  endfunction

  function automatic int slot_of(input longint n);
    return int'(floor_mod(n, HISTORY));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit      clocks_started = 1'b0;
  realtime core_first_edge = 0.0;
  realtime mgmt_first_edge = 3.3;

  int      lane_phase_ps    [LANES] = '{default: 0};
  int      wander_ps        [LANES] = '{default: 0};
  int      wander_target_ps [LANES] = '{default: 0};
  int      wander_rate_ps   [LANES] = '{default: 0};
  int      pause_edges      [LANES] = '{default: 0};
  int      missed_edges     [LANES] = '{default: 0};
  int      lane_divide      [LANES] = '{default: 1};
  bit      pause_delays     [LANES] = '{default: 1'b0};
  realtime lane_edge_time   [LANES] = '{default: 0.0};

  function automatic int wander_step(input int l);
    int step;
    step = 0;
    if (wander_ps[l] < wander_target_ps[l]) begin
      step = wander_target_ps[l] - wander_ps[l];
      if (step > wander_rate_ps[l]) step = wander_rate_ps[l];
    end else if (wander_ps[l] > wander_target_ps[l]) begin
      step = wander_target_ps[l] - wander_ps[l];
      if (step < -wander_rate_ps[l]) step = -wander_rate_ps[l];
    end
    wander_ps[l] += step;
    return step;
  endfunction

  initial begin : core_clock
    wait (clocks_started);
    core_first_edge = real'(period_ps - high_ps) / 1000.0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk_core = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin : mgmt_clock
    wait (clocks_started);
    #(mgmt_first_edge);
    forever begin
      clk_mgmt = 1'b1;
      #(real'(MGMT_PS) / 2000.0);
      clk_mgmt = 1'b0;
      #(real'(MGMT_PS) / 2000.0);
    end
  end

  initial begin : scan_clock
    wait (clocks_started);
    #1.7;
    forever begin
      clk_scan = 1'b1;
      #5.0;
      clk_scan = 1'b0;
      #5.0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : lane_gen

    initial begin : clock
      int step;
      wait (clocks_started);
      #(real'(lane_phase_ps[l]) / 1000.0);
      forever begin
        step = wander_step(l);
        if (pause_edges[l] > 0) begin
          pause_edges[l]--;
          missed_edges[l]++;
          #(real'(period_ps + step) / 1000.0);
        end else begin
          clk_lane[l] = 1'b1;
          #(real'(high_ps) / 1000.0);
          clk_lane[l] = 1'b0;
          #(real'(period_ps - high_ps + step) / 1000.0);
          if (lane_divide[l] > 1) pause_edges[l] = lane_divide[l] - 1;
        end
      end
    end

    always @(posedge clk_lane[l]) begin : drive
      logic         valid;
      logic [199:0] hard;
      logic [599:0] mdiff;
      buffer_write(l);
      lane_cycle(l, valid, hard, mdiff);
      lane_valid[l] <= valid;
      lane_hard[l]  <= hard;
      lane_mdiff[l] <= mdiff;
    end

  end

  // ==========================================================================
  // Elastic-buffer pointers
  // ==========================================================================

  // The pointers of each lane's elastic buffer follow the specification's
  // rules, so that the bench knows the core edge at which each lane cycle
  // is read. With no metastable stage, a synchronised reset reaches the
  // logic from the third edge after the port falls and leaves it after the
  // fourth edge after the port rises.
  typedef struct {
    int fall;
    int rise;
    bit view;
  } sync_t;

  localparam int WRITES = 4096;

  sync_t   lane_in_lane [LANES] = '{default: '{0, 0, 1'b1}};
  sync_t   core_in_lane [LANES] = '{default: '{0, 0, 1'b1}};
  sync_t   lane_in_core [LANES] = '{default: '{0, 0, 1'b1}};
  sync_t   core_in_core         = '{0, 0, 1'b1};

  longint  lane_edge_count [LANES] = '{default: 0};
  int      write_pointer   [LANES] = '{default: 0};
  int      write_before    [LANES] = '{default: 0};
  realtime write_when      [LANES] = '{default: -1.0};
  longint  entry_writer    [LANES][6];
  longint  writer_before   [LANES] = '{default: -1};
  int      written_index   [LANES] = '{default: -1};
  int      seen_first      [LANES] = '{default: 0};
  int      seen_second     [LANES] = '{default: 0};
  int      read_pointer    [LANES] = '{default: 0};
  bit      read_running    [LANES] = '{default: 1'b0};
  longint  read_edge       [LANES][WRITES];
  longint  read_writer     [LANES][WRITES];

  function automatic void sync_edge(ref sync_t s, input logic port);
    if (!port) begin
      s.rise = 0;
      s.fall++;
      if (s.fall >= 2) s.view = 1'b1;
    end else begin
      s.fall = 0;
      s.rise++;
      if (s.rise >= 4) s.view = 1'b0;
    end
  endfunction

  task automatic buffer_write(input int l);
    realtime now;
    now = $realtime;
    lane_edge_count[l]++;
    write_before[l]  = write_pointer[l];
    write_when[l]    = now;
    written_index[l] = -1;
    if (lane_in_lane[l].view || core_in_lane[l].view) begin
      write_pointer[l] = 0;
    end else begin
      written_index[l] = write_pointer[l] % 6;
      writer_before[l] = entry_writer[l][written_index[l]];
      entry_writer[l][written_index[l]] = lane_edge_count[l];
      write_pointer[l] = (write_pointer[l] + 1) % 12;
    end
    sync_edge(lane_in_lane[l], rst_lane_n[l]);
    sync_edge(core_in_lane[l], rst_core_n);
  endtask

  // A lane edge at the very time of the core edge comes after it, as the
  // synchroniser and the read register see it.
  task automatic buffer_read();
    realtime now;
    int      fill;
    int      index;
    longint  writer;
    bit      same_time;
    now = $realtime;
    for (int l = 0; l < LANES; l++) begin
      same_time = (write_when[l] == now);
      fill = (seen_second[l] - read_pointer[l] + 12) % 12;
      if (fill >= 6) fill -= 12;
      seen_second[l] = seen_first[l];
      seen_first[l]  = same_time ? write_before[l] : write_pointer[l];
      if (lane_in_core[l].view || core_in_core.view) begin
        read_pointer[l] = 0;
        read_running[l] = 1'b0;
      end else if (read_running[l] || fill == 1) begin
        index  = read_pointer[l] % 6;
        writer = (same_time && index == written_index[l]) ? writer_before[l] : entry_writer[l][index];
        if (writer >= 0) begin
          read_writer[l][writer % WRITES] = writer;
          read_edge[l][writer % WRITES]   = core_cycle;
        end
        read_pointer[l] = (read_pointer[l] + 1) % 12;
        read_running[l] = !(read_running[l] && (fill < 0 || fill > 2));
      end else if (fill != 0) begin
        read_pointer[l] = (read_pointer[l] + fill + 12) % 12;
      end
      sync_edge(lane_in_core[l], rst_lane_n[l]);
    end
    sync_edge(core_in_core, rst_core_n);
  endtask

  // Nudges a reset edge away from every clock edge so that the count of
  // edges inside a minimum-length reset is exact.
  function automatic bit near_edge(input realtime t, input realtime first, input realtime step);
    realtime offset;
    offset = (t - first) - step * $floor((t - first) / step);
    return (offset < 0.030) || (offset > step - 0.030);
  endfunction

  function automatic realtime clear_of_edges(input realtime t);
    bit close;
    for (int tries = 0; tries < 60; tries++) begin
      close = near_edge(t, core_first_edge, period) || near_edge(t, mgmt_first_edge, 10.0);
      for (int l = 0; l < LANES; l++) close = close || near_edge(t, lane_edge_time[l], period);
      if (!close) return t;
      t = t + 0.023;
    end
    return t;
  endfunction

  // ==========================================================================
  // Transmitted streams
  // ==========================================================================

  // Every lane carries its own pseudo-random stream. Position j of a stream
  // is symbol j mod 20 of aligned cycle floor(j / 20), and every aligned
  // cycle that is a multiple of the period starts with the marker. Content
  // is a hash of lane and position, so any position can be rebuilt for
  // checking.

  int     stream_period = 1024;

  longint removed_low   [LANES][REMOVALS];
  longint removed_high  [LANES][REMOVALS];
  int     removed_count [LANES] = '{default: 0};

  // ---- patterns placed off the marker grid ----------------------------------
  // Aligned cycles in [quiet_low, quiet_high) carry no marker. Swept markers
  // are pairs of aligned cycles from sweep_start, marker i at symbol i mod 20
  // with hard bit i / 20 inverted. Single markers are whole patterns
  // single_step aligned cycles apart, marker i at symbol i. Fakes are whole
  // patterns at any stream position.
  longint quiet_low     [LANES] = '{default: 0};
  longint quiet_high    [LANES] = '{default: 0};
  longint sweep_start   [LANES] = '{default: -1};
  longint single_start  [LANES] = '{default: -1};
  longint single_step   = 1;
  longint fake_position [LANES][FAKE_LIMIT];
  int     fake_count    [LANES] = '{default: 0};
  longint fake_low      [LANES] = '{default: 0};
  longint fake_high     [LANES] = '{default: 0};

  longint position        [LANES] = '{default: 0};
  int     gap             [LANES] = '{default: 0};
  longint pending_shift   [LANES] = '{default: 0};
  bit     prev_sent_valid [LANES] = '{default: 1'b0};
  int     line_delay      [LANES] = '{default: 0};
  int     symbol_offset   [LANES] = '{default: 0};

  longint  cycle_tag     [LANES][HISTORY];
  bit      cycle_ok      [LANES][HISTORY];
  realtime cycle_time    [LANES][HISTORY];
  longint  cycle_capture [LANES][HISTORY];

  function automatic bit frame_cycle(input longint n);
    return floor_mod(n, stream_period) == 0;
  endfunction

  function automatic bit marker_removed(input int l, input longint n);
    for (int i = 0; i < removed_count[l]; i++) begin
      if (n >= removed_low[l][i] && n < removed_high[l][i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [9:0] placed_symbol(input int l, input longint j, input logic [9:0] hard);
    longint i;
    longint start;
    int     flip;

    // swept markers, one bit wrong
    if (sweep_start[l] >= 0 && j >= sweep_start[l] && j < sweep_start[l] + 40 * SWEPT) begin
      i     = (j - sweep_start[l]) / 40;
      start = sweep_start[l] + 40 * i + i % SYMBOLS;
      if (j >= start && j < start + 8) begin
        flip = int'(i / SYMBOLS);
        hard = MARKER[j - start];
        if (j - start == flip / 10) hard[flip % 10] = ~hard[flip % 10];
      end
    end

    // single markers
    if (single_start[l] >= 0 && j >= single_start[l] && j < single_start[l] + SYMBOLS * single_step * SINGLES) begin
      i     = (j - single_start[l]) / (SYMBOLS * single_step);
      start = single_start[l] + SYMBOLS * single_step * i + i;
      if (j >= start && j < start + 8) hard = MARKER[j - start];
    end

    // fakes
    if (j >= fake_low[l] && j < fake_high[l]) begin
      for (int f = 0; f < fake_count[l]; f++) begin
        if (j >= fake_position[l][f] && j < fake_position[l][f] + 8) hard = MARKER[j - fake_position[l][f]];
      end
    end
    return hard;
  endfunction

  // {metrics[29:0], reliability[2:0], hard[9:0]}
  function automatic logic [42:0] stream_symbol(input int l, input longint j);
    longint unsigned h;
    longint          n;
    int              s;
    int              weakest;
    int              flip;
    logic [9:0]      hard;
    logic [2:0]      rel;
    logic [29:0]     metrics;
    h       = mix64(stream_key ^ (longint'(l) << 58) ^ longint'(j));
    n       = floor_div(j, SYMBOLS);
    s       = int'(j - n * SYMBOLS);
    hard    = h[9:0];
    rel     = h[12:10];
    weakest = int'(h[16:13]) % 10;
    for (int i = 0; i < 10; i++) begin
      metrics[3*i +: 3] = (i == weakest) ? rel : (rel | h[17 + 3*i +: 3]);
    end

    // A removed marker is sent with one hard bit inverted, so it must count
    // as a miss.
    if (s < 8 && frame_cycle(n) && !(n >= quiet_low[l] && n < quiet_high[l])) begin
      hard = MARKER[s];
      if (marker_removed(l, n)) begin
        flip = int'(mix64(stream_key ^ (longint'(l) << 40) ^ n) % 80);
        if (s == flip / 10) hard[flip % 10] = ~hard[flip % 10];
      end
    end
    if (sweep_start[l] >= 0 || single_start[l] >= 0 || fake_count[l] > 0) hard = placed_symbol(l, j, hard);
    return {metrics, rel, hard};
  endfunction

  task automatic lane_cycle(input int l, output logic valid, output logic [199:0] hard,
                            output logic [599:0] mdiff);
    longint      n;
    int          slot;
    bit          joined;
    logic [42:0] symbol;

    lane_edge_time[l] = $realtime;
    // A pause either loses the lane cycles it skips (the line keeps its
    // timing) or delays the stream behind it (the line moves later).
    if (pause_delays[l]) begin
      line_delay[l] += missed_edges[l];
      missed_edges[l] = 0;
    end
    joined = (missed_edges[l] == 0) && (pending_shift[l] == 0);
    position[l] += longint'(SYMBOLS) * longint'(missed_edges[l]) + pending_shift[l];
    missed_edges[l]  = 0;
    pending_shift[l] = 0;

    valid = (gap[l] == 0);
    if (gap[l] > 0) gap[l]--;

    for (int s = 0; s < SYMBOLS; s++) begin
      if (valid) symbol = stream_symbol(l, position[l] + s);
      else       symbol = 43'(random64());
      hard[10*s +: 10]  = symbol[9:0];
      mdiff[30*s +: 30] = symbol[42:13];
    end

    // The aligned cycle that starts in the previous lane cycle is complete
    // now. A gap after a move to a later line repeats positions that were
    // already received whole, and those records are kept.
    n    = floor_div(position[l] - 1, SYMBOLS);
    slot = slot_of(n);
    if (valid || cycle_tag[l][slot] != n) begin
      cycle_tag[l][slot]  = n;
      cycle_ok[l][slot]   = valid && prev_sent_valid[l] && joined;
      cycle_time[l][slot] = $realtime + period;
      cycle_capture[l][slot] = lane_edge_count[l] + 1;
    end
    prev_sent_valid[l] = valid;

    position[l] += SYMBOLS;
  endtask

  // ==========================================================================
  // East output monitor
  // ==========================================================================

  bit      checking      = 1'b0;
  bit      east_checking = 1'b1;
  bit      frame_known   = 1'b0;
  longint  frame         = 0;
  longint  core_cycle    = 0;
  bit      steady   [LANES] = '{default: 1'b0};
  realtime low_from  [LANES] = '{default: 0.0};
  realtime low_until [LANES] = '{default: 0.0};
  real     fixed_raw [LANES] = '{default: 0.0};

  int      core_low_edges  = 0;
  int      core_high_edges = 0;
  bit      core_reset_seen = 1'b0;
  int      lane_low_edges  [LANES] = '{default: 0};
  int      lane_high_edges [LANES] = '{default: 0};
  int      lane_since_fall [LANES] = '{default: 0};
  bit      lane_reset_seen [LANES] = '{default: 1'b0};

  bit      valid_last [LANES] = '{default: 1'b0};
  longint  rise_frame [LANES] = '{default: -1};

  // rs_frame while one lane is valid alone
  int      alone_frames [LANES] = '{default: 0};
  longint  alone_last   [LANES] = '{default: -1};

  bit      window_on     = 1'b0;
  longint  window_bits   = 0;
  longint  window_cycles = 0;
  realtime window_start  = 0.0;
  realtime window_end    = 0.0;

  function automatic bit cycle_received(input int l, input longint n);
    int slot;
    slot = slot_of(n);
    return (cycle_tag[l][slot] == n) && cycle_ok[l][slot];
  endfunction

  function automatic bit expected_valid(input int l);
    for (int b = 0; b < BRANCHES; b++) begin
      if (!cycle_received(l, frame + BRANCH_STEP * b)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit output_matches(input int l, input longint n);
    longint      cycle;
    int          s;
    logic [42:0] symbol;
    for (int b = 0; b < BRANCHES; b++) begin
      cycle = n + BRANCH_STEP * b;
      if (!cycle_received(l, cycle)) return 1'b0;
      for (int i = 0; i < 4; i++) begin
        s      = 4 * b + i;
        symbol = stream_symbol(l, cycle * SYMBOLS + s);
        if (rs_sym[l][10*s +: 10] !== symbol[9:0])  return 1'b0;
        if (rs_rel[l][3*s +: 3]   !== symbol[12:10]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic acquire_frame(input int l);
    longint newest;
    longint found;
    int     hits;
    newest = floor_div(position[l], SYMBOLS) - 2;
    hits   = 0;
    found  = 0;
    for (longint n = newest - LONGEST_LINE; n > newest - 500; n--) begin
      if (output_matches(l, n)) begin
        hits++;
        found = n;
      end
    end
    if (hits != 1) begin
      fail($sformatf("lane %0d output matches %0d transmitted positions", l, hits));
    end
    frame       = found;
    frame_known = 1'b1;
    $display("frame found on lane %0d at %0.3f ns: aligned cycle %0d", l, $realtime, found);
  endtask

  task automatic check_lane(input int l);
    longint      cycle;
    int          s;
    logic [42:0] symbol;
    for (int b = 0; b < BRANCHES; b++) begin
      cycle = frame + BRANCH_STEP * b;
      if (!cycle_received(l, cycle)) begin
        fail($sformatf("lane %0d branch %0d valid with aligned cycle %0d, which was not received whole",
                       l, b, cycle));
      end
      for (int i = 0; i < 4; i++) begin
        s      = 4 * b + i;
        symbol = stream_symbol(l, cycle * SYMBOLS + s);
        if (rs_sym[l][10*s +: 10] !== symbol[9:0] || rs_rel[l][3*s +: 3] !== symbol[12:10]) begin
          fail($sformatf("lane %0d symbol %0d of aligned cycle %0d: got %03h/%0d, expected %03h/%0d",
                         l, s, cycle, rs_sym[l][10*s +: 10], rs_rel[l][3*s +: 3],
                         symbol[9:0], symbol[12:10]));
        end
      end
    end
    fixed_raw[l] = (($realtime - period) - cycle_time[l][slot_of(frame)]) / period - LONGEST_LINE;
  endtask

  // ---- latency from the elastic-buffer read ---------------------------------
  // Edges from the one that loads the read register with the lane cycle that
  // completes each branch's aligned cycle, counted as 1, to the one that
  // loads the east register.
  bit     latency_wanted [LANES] = '{default: 1'b0};
  bit     latency_taken  [LANES] = '{default: 1'b0};
  longint latency_cycles [LANES][BRANCHES];

  task automatic latency_capture(input int l);
    longint n;
    longint write;
    int     slot;
    int     place;
    for (int b = 0; b < BRANCHES; b++) begin
      latency_cycles[l][b] = -1;
      n    = frame + BRANCH_STEP * b;
      slot = slot_of(n);
      if (cycle_tag[l][slot] != n) continue;
      write = cycle_capture[l][slot] + 3;
      place = int'(write % WRITES);
      if (read_writer[l][place] != write) continue;
      latency_cycles[l][b] = (core_cycle - 1) - read_edge[l][place] + 1;
    end
    latency_wanted[l] = 1'b0;
    latency_taken[l]  = 1'b1;
  endtask

  task automatic core_monitor();
    bit any_valid;

    core_cycle++;
    if (frame_known) frame++;
    buffer_read();

    // reset edge counts
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4) core_reset_seen = 1'b1;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_since_fall[l] < 1000000) lane_since_fall[l]++;
      if (!rst_lane_n[l]) begin
        if (lane_low_edges[l] == 0) lane_since_fall[l] = 1;
        lane_low_edges[l]++;
        lane_high_edges[l] = 0;
        if (lane_low_edges[l] >= 4) lane_reset_seen[l] = 1'b1;
      end else begin
        lane_low_edges[l] = 0;
        lane_high_edges[l]++;
      end
    end

    if (!checking || !east_checking) return;

    any_valid = (rs_valid != 4'b0000);
    if (rs_frame && !any_valid) fail("rs_frame high with no lane valid");

    // idle east outputs around resets
    if ((!rst_core_n && core_low_edges >= 4) || (rst_core_n && core_reset_seen && core_high_edges <= HOLDOFF)) begin
      if (any_valid || rs_frame) fail($sformatf("rs_valid %b during or just after a core reset", rs_valid));
    end
    if (!rst_core_n && core_low_edges >= 4) begin
      for (int l = 0; l < LANES; l++) begin
        if (rs_sym[l] !== '0 || rs_rel[l] !== '0) fail($sformatf("lane %0d east outputs not zero in core reset", l));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (rs_valid[l]) begin
        if (lane_reset_seen[l] && lane_since_fall[l] >= 12 && (!rst_lane_n[l] || lane_high_edges[l] <= 72)) begin
          fail($sformatf("rs_valid[%0d] high %0d cycles after a lane reset fell", l, lane_since_fall[l]));
        end
        if ($realtime >= low_from[l] && $realtime <= low_until[l]) begin
          fail($sformatf("rs_valid[%0d] high while the lane must be out of alignment", l));
        end
      end
    end

    // data, validity and frame
    if (!frame_known && any_valid) begin
      for (int l = 0; l < LANES; l++) if (!frame_known && rs_valid[l]) acquire_frame(l);
    end
    if (frame_known) begin
      for (int l = 0; l < LANES; l++) begin
        if (rs_valid[l]) check_lane(l);
        if (rs_valid[l] && latency_wanted[l]) latency_capture(l);
        if (steady[l] && (rs_valid[l] !== expected_valid(l))) begin
          fail($sformatf("rs_valid[%0d] is %b in steady state, expected %b", l, rs_valid[l], expected_valid(l)));
        end
      end
      if (rs_frame !== (any_valid && frame_cycle(frame))) begin
        fail($sformatf("rs_frame is %b at aligned cycle %0d", rs_frame, frame));
      end
    end

    // rs_frame period with one lane valid
    for (int l = 0; l < LANES; l++) begin
      if (rs_valid !== 4'(1 << l)) begin
        alone_last[l] = -1;
      end else if (rs_frame) begin
        if (alone_last[l] >= 0 && core_cycle - alone_last[l] != stream_period) begin
          fail($sformatf("rs_frame %0d cycles apart with lane %0d valid alone", core_cycle - alone_last[l], l));
        end
        alone_last[l] = core_cycle;
        alone_frames[l]++;
      end
    end

    // aligned cycle at each rise of rs_valid
    for (int l = 0; l < LANES; l++) begin
      if (rs_valid[l] && !valid_last[l]) rise_frame[l] = frame_known ? frame : -1;
      valid_last[l] = rs_valid[l];
    end

    // throughput window
    if (window_on) begin
      window_cycles++;
      for (int l = 0; l < LANES; l++) if (rs_valid[l]) window_bits += 200;
    end
  endtask

  always @(posedge clk_core) core_monitor();

  // ==========================================================================
  // Register port
  // ==========================================================================

  int mgmt_low_edges  = 0;
  int mgmt_high_edges = 0;
  bit mgmt_reset_seen = 1'b0;
  int mgmt_latency    = 0;

  always @(posedge clk_mgmt) begin : mgmt_monitor
    if (!rst_mgmt_n) begin
      mgmt_low_edges++;
      mgmt_high_edges = 0;
      if (mgmt_low_edges >= 4) mgmt_reset_seen = 1'b1;
    end else begin
      mgmt_low_edges = 0;
      mgmt_high_edges++;
    end
    if (checking) begin
      if (!reg_ack && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %08h without reg_ack", reg_rdata));
      if (reg_ack && !reg_req) fail("reg_ack without a request");
      if (reg_ack && !rst_mgmt_n && mgmt_low_edges >= 4) fail("reg_ack during a management reset");
      if (reg_ack && rst_mgmt_n && mgmt_reset_seen && mgmt_high_edges <= 4) fail("reg_ack before the management reset was released");
    end
  end

  // A non-blocking assignment in an initial block runs as a blocking one in
  // the simulator, so the port is driven half a nanosecond after the edge.
  bit port_busy = 1'b0;

  task automatic port_idle();
    #0.5;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    port_busy = 1'b0;
  endtask

  // Drives garbage on the request fields whenever reg_req is low, from a
  // generator of its own so that the run's random draws do not move.
  longint unsigned noise_state = 64'h6E6F_6973_6500_0000;

  logic [11:0] noise_addresses [12] = '{ADDR_LOCK, ADDR_PERIOD, ADDR_SCRATCH, ADDR_CONTROL, ADDR_STATUS,
                                        ADDR_DESKEW_ERRORS, ADDR_SLIP, ADDR_SLIP + 12'hC, ADDR_LOCK_LOSS,
                                        ADDR_LOCK_LOSS + 12'h4, ADDR_ID, ADDR_DESKEW};

  always @(posedge clk_mgmt) begin : port_noise
    longint unsigned value;
    #0.5;
    if (!port_busy) begin
      noise_state = mix64(noise_state);
      value       = noise_state;
      reg_write   = value[0] | value[1];
      reg_addr    = value[5:2] < 12 ? noise_addresses[value[5:2]] : value[17:6];
      reg_wdata   = value[63:32] | 32'(value[2]);
    end
  end

  // Presents one request after the current clk_mgmt edge and returns at the
  // edge that completes it. The caller may present the next request at once.
  task automatic reg_issue(input bit write, input logic [11:0] addr, input logic [31:0] data,
                           output logic [31:0] rdata, output int latency, output bit dropped);
    int low;
    port_busy = 1'b1;
    #0.5;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = write ? data : 32'h0;
    rdata   = '0;
    latency = 0;
    dropped = 1'b0;
    low     = 0;
    forever begin
      @(posedge clk_mgmt);
      latency++;
      if (reg_ack) begin
        if (latency == 1) fail($sformatf("register %03h acknowledged one cycle after the request", addr));
        rdata = reg_rdata;
        return;
      end
      if (!rst_mgmt_n) low++;
      else             low = 0;
      if (low >= 3) begin
        dropped = 1'b1;
        port_idle();
        return;
      end
      if (latency > 400) fail($sformatf("register %03h not acknowledged", addr));
    end
  endtask

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output int latency);
    bit dropped;
    @(posedge clk_mgmt);
    reg_issue(write, addr, data, rdata, latency, dropped);
    port_idle();
    if (dropped) fail($sformatf("register %03h dropped without a management reset in view", addr));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata);
    int latency;
    reg_access(1'b0, addr, 32'h0, rdata, latency);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int          latency;
    reg_access(1'b1, addr, data, rdata, latency);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected) fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // Management-side accesses must all take the same number of cycles.
  task automatic expect_mgmt_reg(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    int          latency;
    reg_access(1'b0, addr, 32'h0, value, latency);
    if (value !== expected) fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
    check_mgmt_latency(latency, name);
  endtask

  task automatic check_mgmt_latency(input int latency, input string name);
    if (mgmt_latency == 0) begin
      if (latency < 2 || latency > 4) fail($sformatf("%s acknowledged after %0d cycles", name, latency));
      mgmt_latency = latency;
    end else if (latency != mgmt_latency) begin
      fail($sformatf("%s acknowledged after %0d cycles, other management registers after %0d",
                     name, latency, mgmt_latency));
    end
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  int cfg_period    = 1024;
  int cfg_lock_good = 1;
  int cfg_lock_bad  = 2;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic mgmt_wait(input int cycles);
    repeat (cycles) @(posedge clk_mgmt);
  endtask

  function automatic int align_timeout();
    return 800 + HOLDOFF + (cfg_lock_good + 4) * cfg_period;
  endfunction

  task automatic wait_valid(input logic [3:0] lanes, input int limit, input string what);
    int waited;
    waited = 0;
    while ((rs_valid & lanes) != lanes) begin
      if (waited >= limit) fail($sformatf("%s: rs_valid %b after %0d cycles", what, rs_valid, waited));
      @(posedge clk_core);
      waited++;
    end
    $display("%0.3f ns: %s, lanes %b valid after %0d cycles", $realtime, what, lanes, waited);
    for (int l = 0; l < LANES; l++) if (lanes[l]) steady[l] = 1'b1;
  endtask

  task automatic wait_down(input logic [3:0] lanes, input int limit, input string what);
    int waited;
    waited = 0;
    while ((rs_valid & lanes) != 4'b0000) begin
      if (waited >= limit) fail($sformatf("%s: rs_valid %b still high after %0d cycles", what, rs_valid, waited));
      @(posedge clk_core);
      waited++;
    end
  endtask

  // One line for each lane and branch. The latency script judges them.
  task automatic report_latency(input logic [3:0] lanes, input string what);
    logic [31:0] value;
    int          waited;
    bit          pending;
    for (int l = 0; l < LANES; l++) begin
      latency_taken[l]  = 1'b0;
      latency_wanted[l] = lanes[l];
    end
    waited = 0;
    do begin
      pending = 1'b0;
      for (int l = 0; l < LANES; l++) if (lanes[l] && !latency_taken[l]) pending = 1'b1;
      if (pending) @(posedge clk_core);
      waited++;
    end while (pending && waited < 2000);
    for (int l = 0; l < LANES; l++) begin
      latency_wanted[l] = 1'b0;
      if (!lanes[l]) continue;
      read_reg(ADDR_DESKEW + 12'(4 * l), value);
      for (int b = 0; b < BRANCHES; b++) begin
        if (!latency_taken[l] || latency_cycles[l][b] < 0) begin
          $display("LATENCY lane=%0d branch=%0d event=%s cycles=unknown fixed=unknown", l, b, what);
        end else begin
          $display("LATENCY lane=%0d branch=%0d event=%s cycles=%0d fixed=%0d", l, b, what, latency_cycles[l][b],
                   latency_cycles[l][b] - BRANCH_STEP * (BRANCHES - 1 - b) - (longint'(value) - LATEST_D));
        end
      end
    end
  endtask

  task automatic hold_low(input int l, input realtime from, input realtime finish);
    low_from[l]  = from;
    low_until[l] = finish;
  endtask

  task automatic setup_stream(input int period_value);
    stream_period = period_value;
  endtask

  task automatic setup_lane(input int l, input int delay, input int offset, input int phase);
    line_delay[l]    = delay;
    symbol_offset[l] = offset;
    lane_phase_ps[l] = phase;
    position[l]      = -longint'(SYMBOLS) * delay - offset;
  endtask

  // A phase at least 60 ps away from the core edges.
  function automatic int random_phase();
    int phase;
    int distance;
    do begin
      phase    = random_range(0, period_ps - 1);
      distance = phase - (period_ps - high_ps);
      if (distance < 0) distance = -distance;
      if (distance > period_ps / 2) distance = period_ps - distance;
    end while (distance < 60);
    return phase;
  endfunction

  function automatic int common_phase();
    return (period_ps - high_ps) + (period_ps * 2) / 5;
  endfunction

  // Leads in cycles ahead of the latest lane, which has line delay 40.
  task automatic setup_lanes(input int lead [LANES], input bit same_phase);
    for (int l = 0; l < LANES; l++) begin
      setup_lane(l, 40 - lead[l], random_range(0, SYMBOLS - 1), same_phase ? common_phase() : random_phase());
    end
  endtask

  task automatic start_clocks();
    clocks_started = 1'b1;
    #0.001;
  endtask

  // ---- second part of a run -------------------------------------------------
  // Every reset goes low with the clocks running, as at power-up, so that a
  // run can go on with a stream and configuration of its own.
  task automatic power_down();
    unsteady_all();
    #(clear_of_edges($realtime + 0.3) - $realtime);
    rst_mgmt_n = 1'b0;
    rst_core_n = 1'b0;
    for (int l = 0; l < LANES; l++) rst_lane_n[l] = 1'b0;
    wait_down(4'hF, 8, "every reset low");
    frame_known = 1'b0;
  endtask

  // Moves each running lane clock later to the phase that setup_lane gave
  // it and starts the streams again from their line delays. Every lane is
  // in reset meanwhile, so the move costs no slip. The wander then counts
  // from zero, as at power-up.
  task automatic restart_lanes();
    int shift;
    for (int l = 0; l < LANES; l++) begin
      shift = int'(floor_mod(longint'(lane_phase_ps[l]) - edge_ps(l), longint'(period_ps)));
      wander_rate_ps[l]   = 10;
      wander_target_ps[l] = wander_ps[l] + shift;
    end
    for (int l = 0; l < LANES; l++) begin
      while (wander_ps[l] != wander_target_ps[l]) @(posedge clk_core);
    end
    core_wait(4);
    for (int l = 0; l < LANES; l++) begin
      if (floor_mod(edge_ps(l) - longint'(lane_phase_ps[l]), longint'(period_ps)) != 0) begin
        fail($sformatf("lane %0d clock edge at %0d ps, not at phase %0d ps", l, edge_ps(l), lane_phase_ps[l]));
      end
      wander_ps[l]        = 0;
      wander_target_ps[l] = 0;
      wander_rate_ps[l]   = 0;
      pending_shift[l]    = -longint'(SYMBOLS) * line_delay[l] - symbol_offset[l] - position[l];
    end
  endtask

  function automatic longint edge_ps(input int l);
    return longint'($floor(lane_edge_time[l] * 1000.0 + 0.5));
  endfunction

  // Resets are low from time zero. Releases management and core, programs
  // the configuration, then releases the lanes and waits for alignment.
  task automatic bring_up(input int period_value, input logic [31:0] lock_config);
    release_resets(period_value, lock_config);
    wait_valid(4'hF, align_timeout(), "first alignment");
    report_latency(4'hF, "first");
  endtask

  task automatic release_resets(input int period_value, input logic [31:0] lock_config);
    core_wait(8);
    mgmt_wait(5);
    checking = 1'b1;
    #(clear_of_edges($realtime + 0.2) - $realtime);
    rst_mgmt_n = 1'b1;
    rst_core_n = 1'b1;
    mgmt_wait(8);
    program_config(period_value, lock_config);
    #(clear_of_edges($realtime + 0.2) - $realtime);
    for (int l = 0; l < LANES; l++) begin
      rst_lane_n[l]   = 1'b1;
      lane_release[l] = $realtime;
    end
  endtask

  task automatic program_config(input int period_value, input logic [31:0] lock_config);
    write_reg(ADDR_PERIOD, period_value);
    write_reg(ADDR_LOCK, lock_config);
    cfg_period    = (period_value & 12'hFFF) < 128 ? 128 : (period_value & 12'hFFF);
    cfg_lock_good = lock_config[1:0];
    cfg_lock_bad  = lock_config[5:4];
  endtask

  // Moves lane l's line by later cycles (negative is earlier) and to a new
  // symbol offset, behind a gap of invalid cycles.
  task automatic move_line(input int l, input int later, input int new_offset, input int gap_cycles);
    pending_shift[l] = -longint'(SYMBOLS) * later + (symbol_offset[l] - new_offset);
    line_delay[l]   += later;
    symbol_offset[l] = new_offset;
    gap[l]           = gap_cycles;
  endtask

  // Returns just after lane l has sent an expected marker cycle.
  task automatic wait_past_marker(input int l);
    do @(posedge clk_core); while (!just_past_marker(l));
  endtask

  function automatic bit just_past_marker(input int l);
    longint n;
    n = floor_div(position[l], SYMBOLS);
    return frame_cycle(n - 2) || frame_cycle(n - 3);
  endfunction

  // Breaks the lanes in mask for long enough to lose lock, moves their lines
  // and waits until they are back in the output. Lanes outside the mask
  // stay steady.
  task automatic relock(input logic [3:0] lanes, input int later [LANES], input int offset [LANES],
                        input string what);
    break_lanes(lanes, later, offset, what);
    wait_valid(lanes, align_timeout() + lock_loss_gap(), what);
    report_latency(lanes, "relock");
  endtask

  function automatic int lock_loss_gap();
    return (cfg_lock_bad + 1) * cfg_period + 4;
  endfunction

  task automatic break_lanes(input logic [3:0] lanes, input int later [LANES], input int offset [LANES],
                             input string what);
    logic [3:0] waiting;

    waiting = lanes;
    while (waiting != 4'b0000) begin
      @(posedge clk_core);
      for (int l = 0; l < LANES; l++) begin
        if (waiting[l] && just_past_marker(l)) begin
          move_line(l, later[l], offset[l], lock_loss_gap());
          waiting[l] = 1'b0;
        end
      end
    end

    // the gap has reached no output yet when it ends at the port
    waiting = lanes;
    while (waiting != 4'b0000) begin
      @(posedge clk_core);
      for (int l = 0; l < LANES; l++) begin
        if (waiting[l] && gap[l] == 0) begin
          steady[l] = 1'b0;
          hold_low(l, $realtime, $realtime + 80 * period);
          waiting[l] = 1'b0;
        end
      end
    end

    wait_down(lanes, 1, what);
  endtask

  // Loses lock through a gap of 14 cycles around one expected marker and
  // moves the line. The lines still hold valid words from before the loss,
  // which the hold-off must keep out of the output.
  task automatic relock_short(input int l, input int later, input string what);
    wait_past_marker(l);
    core_wait(cfg_period - 10);
    steady[l] = 1'b0;
    move_line(l, later, symbol_offset[l], 14);
    hold_low(l, $realtime + 48 * period, $realtime + (HOLDOFF + 8) * period);
    wait_down(4'(1 << l), 48, what);
    wait_valid(4'(1 << l), align_timeout(), what);
    report_latency(4'(1 << l), "relock");
  endtask

  task automatic read_deskew(output int d [LANES]);
    logic [31:0] value;
    for (int l = 0; l < LANES; l++) begin
      read_reg(ADDR_DESKEW + 12'(4 * l), value);
      if (value > MAX_D) fail($sformatf("DESKEW%0d reads %0d", l, value));
      d[l] = int'(value);
    end
  endtask

  task automatic expect_deskew(input int expected [LANES], input string what);
    int d [LANES];
    read_deskew(d);
    for (int l = 0; l < LANES; l++) begin
      if (d[l] != expected[l]) fail($sformatf("%s: DESKEW%0d is %0d, expected %0d", what, l, d[l], expected[l]));
    end
    $display("%s: deskew %0d %0d %0d %0d", what, d[0], d[1], d[2], d[3]);
  endtask

  // Lanes of different phases: the latest lane has d = 2, and the others
  // differ from it by their lead to within the phase of one cycle.
  task automatic expect_deskew_near(input string what);
    int      d [LANES];
    int      smallest;
    realtime arrival [LANES];
    realtime latest;
    real     lead;
    longint  marker;
    read_deskew(d);
    smallest = MAX_D;
    for (int l = 0; l < LANES; l++) if (d[l] < smallest) smallest = d[l];
    if (smallest != LATEST_D) fail($sformatf("%s: smallest deskew is %0d", what, smallest));
    marker = frame;
    while (!frame_cycle(marker)) marker--;
    latest = 0.0;
    for (int l = 0; l < LANES; l++) begin
      arrival[l] = cycle_time[l][slot_of(marker)];
      if (arrival[l] > latest) latest = arrival[l];
    end
    for (int l = 0; l < LANES; l++) begin
      lead = (latest - arrival[l]) / period;
      if (real'(d[l] - LATEST_D) < lead - 2.0 || real'(d[l] - LATEST_D) > lead + 2.0) begin
        fail($sformatf("%s: DESKEW%0d is %0d for a lead of %0.2f cycles", what, l, d[l], lead));
      end
    end
    $display("%s: deskew %0d %0d %0d %0d", what, d[0], d[1], d[2], d[3]);
  endtask

  // The part of the latency that is not branch delay, deskew or line delay
  // must not change at relock, and is the same for every lane of one phase.
  real fixed_reference     [LANES] = '{default: 0.0};
  bit  fixed_reference_set [LANES] = '{default: 1'b0};

  task automatic check_fixed_latency(input int d [LANES], input bit same_phase, input string what);
    real fixed [LANES];
    for (int l = 0; l < LANES; l++) begin
      if (!steady[l] || !rs_valid[l]) fail($sformatf("%s: lane %0d not valid for the latency check", what, l));
      fixed[l] = fixed_raw[l] - real'(d[l]);
      if (fixed[l] > FIXED_LIMIT) fail($sformatf("%s: fixed latency of lane %0d is %0.3f cycles", what, l, fixed[l]));
      if (!fixed_reference_set[l]) begin
        fixed_reference[l]     = fixed[l];
        fixed_reference_set[l] = 1'b1;
      end else if (fixed[l] - fixed_reference[l] > 0.002 || fixed_reference[l] - fixed[l] > 0.002) begin
        fail($sformatf("%s: fixed latency of lane %0d moved from %0.3f to %0.3f cycles",
                       what, l, fixed_reference[l], fixed[l]));
      end
      if (same_phase && (fixed[l] - fixed[0] > 0.002 || fixed[0] - fixed[l] > 0.002)) begin
        fail($sformatf("%s: fixed latency %0.3f on lane %0d, %0.3f on lane 0", what, fixed[l], l, fixed[0]));
      end
    end
  endtask

  task automatic forget_latency(input int l);
    fixed_reference_set[l] = 1'b0;
  endtask

  task automatic expect_counters(input logic [11:0] base, input int expected [LANES], input string name);
    for (int l = 0; l < LANES; l++) begin
      expect_reg(base + 12'(4 * l), expected[l], $sformatf("%s%0d", name, l));
    end
  endtask

  task automatic expect_quiet_counters();
    int zero [LANES] = '{default: 0};
    expect_counters(ADDR_SLIP, zero, "SLIP_COUNT");
    expect_counters(ADDR_LOCK_LOSS, zero, "LOCK_LOSS");
    expect_reg(ADDR_DESKEW_ERRORS, 32'h0, "DESKEW_ERRORS");
  endtask

  task automatic unsteady_all();
    for (int l = 0; l < LANES; l++) steady[l] = 1'b0;
  endtask

  // Removes count markers from lane l from the next marker on. With count
  // at least N_bad the lock is lost at the N_bad-th missing marker.
  task automatic remove_markers(input int l, input int count, output longint first);
    longint n;
    n = floor_div(position[l], SYMBOLS) + 8;
    while (!frame_cycle(n)) n++;
    first = n;
    if (removed_count[l] == REMOVALS) fail("too many marker removals on one lane");
    removed_low[l][removed_count[l]]  = n;
    removed_high[l][removed_count[l]] = n + longint'(count - 1) * cfg_period + 1;
    removed_count[l]++;
  endtask

  task automatic wait_sent(input int l, input longint n);
    while (floor_div(position[l], SYMBOLS) <= n + 1) @(posedge clk_core);
  endtask

  // Lock loss through missing markers, recovery at the same deskew. With
  // verify_miss the second marker after the loss is missing too, so a lane
  // with N_good above 1 falls back from VERIFY to SEARCH once.
  task automatic lose_lock_by_markers(input int l, input string what, input bit verify_miss = 1'b0);
    longint first;
    longint loss;
    remove_markers(l, cfg_lock_bad + 1, first);
    loss = first + longint'(cfg_lock_bad) * cfg_period;
    if (verify_miss) begin
      if (removed_count[l] == REMOVALS) fail("too many marker removals on one lane");
      removed_low[l][removed_count[l]]  = loss + 2 * cfg_period;
      removed_high[l][removed_count[l]] = loss + 2 * cfg_period + 1;
      removed_count[l]++;
    end
    wait_sent(l, loss);
    steady[l] = 1'b0;
    wait_down(4'(1 << l), 40, what);
    hold_low(l, $realtime, $realtime + HOLDOFF * period);
    wait_valid(4'(1 << l), align_timeout() + (verify_miss ? 2 * cfg_period : 0), what);
    report_latency(4'(1 << l), "relock");
  endtask

  task automatic pulse_core_reset(input realtime at, input realtime length);
    #(at - $realtime);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_mgmt_reset(input realtime at, input realtime length);
    #(at - $realtime);
    rst_mgmt_n = 1'b0;
    #(length);
    rst_mgmt_n = 1'b1;
  endtask

  realtime lane_release [LANES] = '{default: 0.0};

  task automatic pulse_lane_reset(input int l, input realtime at, input realtime length);
    #(at - $realtime);
    rst_lane_n[l] = 1'b0;
    #(length);
    rst_lane_n[l] = 1'b1;
    lane_release[l] = $realtime;
  endtask

  function automatic realtime lane_minimum();
    return 4.0 * period;
  endfunction

  function automatic realtime mgmt_minimum();
    return 4.0 * real'(MGMT_PS) / 1000.0;
  endfunction

  // ---- marker schedule ------------------------------------------------------
  // First marker cycle, ahead cycles or more beyond what every lane in the
  // mask has sent.
  function automatic longint next_marker(input logic [3:0] lanes, input int ahead);
    longint n;
    longint sent;
    n = floor_div(position[0], SYMBOLS) + ahead;
    for (int l = 0; l < LANES; l++) begin
      sent = floor_div(position[l], SYMBOLS) + ahead;
      if (lanes[l] && sent > n) n = sent;
    end
    while (!frame_cycle(n)) n++;
    return n;
  endfunction

  task automatic remove_from(input int l, input longint first, input int count);
    if (removed_count[l] == REMOVALS) fail("too many marker removals on one lane");
    removed_low[l][removed_count[l]]  = first;
    removed_high[l][removed_count[l]] = first + longint'(count - 1) * cfg_period + 1;
    removed_count[l]++;
  endtask

  // A whole marker pattern at symbol 1 to 19 of aligned cycle n, so at an
  // offset other than the lane's own.
  task automatic place_fake(input int l, input longint n, input int symbol);
    longint j;
    if (fake_count[l] == FAKE_LIMIT) fail("too many fake markers on one lane");
    if (floor_div(position[l], SYMBOLS) + 2 > n) fail("fake marker placed in the past");
    j = n * SYMBOLS + symbol;
    if (fake_count[l] == 0 || j < fake_low[l]) fake_low[l] = j;
    if (j + 8 > fake_high[l]) fake_high[l] = j + 8;
    fake_position[l][fake_count[l]] = j;
    fake_count[l]++;
  endtask

  task automatic wait_all_sent(input logic [3:0] lanes, input longint n);
    for (int l = 0; l < LANES; l++) if (lanes[l]) wait_sent(l, n);
  endtask

  // Clears steady on each lane as soon as it has sent aligned cycle n.
  task automatic unsteady_after(input logic [3:0] lanes, input longint n);
    logic [3:0] waiting;
    waiting = lanes;
    forever begin
      for (int l = 0; l < LANES; l++) begin
        if (waiting[l] && floor_div(position[l], SYMBOLS) > n + 1) begin
          steady[l]  = 1'b0;
          waiting[l] = 1'b0;
        end
      end
      if (waiting == 4'b0000) return;
      @(posedge clk_core);
    end
  endtask

  task automatic expect_locked(input logic [3:0] expected, input string what);
    logic [31:0] value;
    read_reg(ADDR_STATUS, value);
    if (value[3:0] !== expected) fail($sformatf("%s: STATUS %08h, locked bits expected %b", what, value, expected));
  endtask

  // Two reads in a row must both return the count, so a read never clears.
  task automatic expect_counters_twice(input logic [11:0] base, input int expected [LANES], input string name);
    logic [31:0] first_value;
    logic [31:0] second_value;
    int          latency;
    bit          dropped;
    for (int l = 0; l < LANES; l++) begin
      @(posedge clk_mgmt);
      reg_issue(1'b0, base + 12'(4 * l), 32'h0, first_value, latency, dropped);
      reg_issue(1'b0, base + 12'(4 * l), 32'h0, second_value, latency, dropped);
      port_idle();
      if (first_value !== expected[l] || second_value !== expected[l]) begin
        fail($sformatf("%s%0d reads %08h then %08h, expected %0d", name, l, first_value, second_value, expected[l]));
      end
    end
  endtask

  // lane l is within margin aligned cycles of a marker cycle
  function automatic bit near_marker(input int l, input int margin);
    longint n;
    n = floor_div(position[l], SYMBOLS);
    for (longint k = n - margin; k <= n + margin; k++) if (frame_cycle(k)) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    int      lead [LANES];
    real     gbps;

    setup_stream(256);
    lead[0] = 0;
    for (int l = 1; l < LANES; l++) lead[l] = random_range(0, 32);
    for (int l = 0; l < LANES; l++) begin
      int other;
      other = random_range(0, LANES - 1);
      {lead[l], lead[other]} = {lead[other], lead[l]};
    end
    setup_lanes(lead, 1'b0);
    start_clocks();
    bring_up(256, LOCK_DEFAULT);
    expect_deskew_near("workload");
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS");

    // steady window
    core_wait(64);
    window_start = $realtime;
    window_on    = 1'b1;
    core_wait(2000);
    window_on  = 1'b0;
    window_end = $realtime;

    gbps = real'(window_bits) / (window_end - window_start);
    $display("FIGURE output_gbps %0.2f", gbps);
    $display("FIGURE steady_start_ns %0.3f", window_start);
    $display("FIGURE steady_end_ns %0.3f", window_end);
    if (window_bits != 800 * window_cycles) begin
      fail($sformatf("%0d hard bits in %0d cycles of the steady window", window_bits, window_cycles));
    end

    expect_quiet_counters();
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS");
  endtask

  // ==========================================================================
  // Run: offsets
  // ==========================================================================

  // Twelve first alignments put every deskew from 2 to 36 on some lane and
  // every symbol offset on some lane. Relocks then give 0, 1, 3, 37 and 38.
  task automatic test_offsets();
    int lead   [LANES];
    int offset [LANES];
    int later  [LANES];
    int d      [LANES];
    int latest;
    int seen   [0:MAX_D];

    for (int v = 0; v <= MAX_D; v++) seen[v] = 0;
    setup_stream(128);
    for (int l = 0; l < LANES; l++) begin
      lead[l] = l;
      setup_lane(l, 40 - lead[l], l, common_phase());
    end
    start_clocks();
    bring_up(128, 32'h0000_0000);

    for (int round = 0; round < 12; round++) begin
      if (round > 0) begin
        latest = round % LANES;
        for (int l = 0; l < LANES; l++) begin
          if (l == latest) lead[l] = 0;
          else begin
            lead[l] = 3 * round + ((l - latest + LANES) % LANES);
            if (lead[l] > MAX_LEAD) lead[l] = 16 + l;
          end
          later[l]  = (40 - lead[l]) - line_delay[l];
          offset[l] = (4 * round + l) % SYMBOLS;
        end
        relock(4'hF, later, offset, $sformatf("alignment %0d", round));
      end
      for (int l = 0; l < LANES; l++) d[l] = LATEST_D + lead[l];
      expect_deskew(d, $sformatf("alignment %0d", round));
      check_fixed_latency(d, 1'b1, $sformatf("alignment %0d", round));
      for (int l = 0; l < LANES; l++) seen[d[l]]++;
      core_wait(200);

      // realign with no change keeps every deskew and the output timing
      if (round == 5) begin
        unsteady_all();
        write_reg(ADDR_CONTROL, 32'h1);
        for (int l = 0; l < LANES; l++) hold_low(l, $realtime + 16 * period, $realtime + HOLDOFF * period);
        wait_valid(4'hF, align_timeout(), "realign");
        report_latency(4'hF, "relock");
        expect_deskew(d, "after REALIGN");
        expect_reg(ADDR_DESKEW_ERRORS, 32'h0, "DESKEW_ERRORS after REALIGN");
      end
    end

    // relock three lanes later to deskew 0, 1 and 2, keeping the latest
    // lane aligned
    latest = 11 % LANES;
    for (int l = 0; l < LANES; l++) begin
      later[l]  = 0;
      offset[l] = symbol_offset[l];
    end
    for (int k = 1; k < LANES; k++) begin
      later[(latest + k) % LANES] = d[(latest + k) % LANES] - (k - 1);
    end
    relock(4'hF & ~4'(1 << latest), later, offset, "relock later");
    for (int l = 0; l < LANES; l++) d[l] = d[l] - later[l];
    expect_deskew(d, "relock later");
    check_fixed_latency(d, 1'b1, "relock later");
    for (int l = 0; l < LANES; l++) seen[d[l]]++;
    core_wait(200);

    for (int l = 0; l < LANES; l++) later[l] = 0;
    later[(latest + 1) % LANES] = -3;
    relock(4'(1 << ((latest + 1) % LANES)), later, offset, "relock earlier");
    d[(latest + 1) % LANES] = 3;
    expect_deskew(d, "relock earlier");
    check_fixed_latency(d, 1'b1, "relock earlier");
    for (int l = 0; l < LANES; l++) seen[d[l]]++;
    core_wait(200);

    // the two other lanes relock earlier to the largest deskews
    for (int l = 0; l < LANES; l++) later[l] = 0;
    later[(latest + 2) % LANES] = d[(latest + 2) % LANES] - (MAX_D - 1);
    later[(latest + 3) % LANES] = d[(latest + 3) % LANES] - MAX_D;
    relock(4'(1 << ((latest + 2) % LANES)) | 4'(1 << ((latest + 3) % LANES)), later, offset, "relock to the limit");
    d[(latest + 2) % LANES] = MAX_D - 1;
    d[(latest + 3) % LANES] = MAX_D;
    expect_deskew(d, "relock to the limit");
    check_fixed_latency(d, 1'b1, "relock to the limit");
    for (int l = 0; l < LANES; l++) seen[d[l]]++;
    core_wait(200);

    for (int v = 0; v <= MAX_D; v++) begin
      if (seen[v] == 0) fail($sformatf("deskew %0d never applied", v));
    end
    expect_reg(ADDR_DESKEW_ERRORS, 32'h0, "DESKEW_ERRORS");
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS");

    latelock();
  endtask

  // ---- case latelock --------------------------------------------------------
  // Lanes 0, 2 and 3 send their markers in one lane cycle and lane 1 a few
  // cycles later, so lane 1 locks last and the marker that locks it is the
  // first of the set. Its next marker reaches deskew control a few cycles
  // after the last marker of the set, next to the decision. Every lane clock
  // runs 100 to 300 ps behind clk_core, so every lane crosses with the same
  // delay and DESKEW<l> is exact.
  task automatic latelock();
    int    spacing [6] = '{5, 3, 4, 6, 7, 8};
    int    lead    [LANES];
    int    later   [LANES];
    int    offset  [LANES];
    int    count   [LANES] = '{default: 0};
    int    zero    [LANES] = '{default: 0};
    string what;

    case_name("latelock");
    power_down();
    setup_stream(256);
    for (int l = 0; l < LANES; l++) begin
      lead[l] = (l == 1) ? 0 : spacing[0];
      setup_lane(l, 40 - lead[l], random_range(0, SYMBOLS - 1), (period_ps - high_ps) + random_range(100, 300));
    end
    restart_lanes();
    release_resets(256, LOCK_DEFAULT);
    what = $sformatf("lane 1 %0d cycles late", spacing[0]);
    wait_valid_together(align_timeout(), what);
    report_latency(4'hF, "first");
    check_late_lock(spacing[0], what);

    // Every lane loses lock and locks again, lane 1 last. Lane 1 keeps its
    // line, so the output timing holds.
    for (int step = 1; step < 6; step++) begin
      for (int l = 0; l < LANES; l++) begin
        later[l]  = (l == 1) ? 0 : spacing[step - 1] - spacing[step];
        offset[l] = symbol_offset[l];
        count[l]++;
      end
      what = $sformatf("lane 1 %0d cycles late", spacing[step]);
      break_lanes(4'hF, later, offset, what);
      wait_valid_together(align_timeout() + lock_loss_gap(), what);
      report_latency(4'hF, "relock");
      check_late_lock(spacing[step], what);
    end
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS");
    expect_counters(ADDR_SLIP, zero, "SLIP_COUNT");
    expect_reg(ADDR_DESKEW_ERRORS, 32'h0, "DESKEW_ERRORS");
  endtask

  // A first alignment makes every lane valid within the spread of the
  // deskews. A lane that drops out at the decision returns only after its
  // hold-off, at a later marker.
  task automatic wait_valid_together(input int limit, input string what);
    int waited;
    waited = 0;
    while (rs_valid == 4'b0000) begin
      if (waited >= limit) fail($sformatf("%s: no lane valid after %0d cycles", what, waited));
      @(posedge clk_core);
      waited++;
    end
    wait_valid(4'hF, MAX_D + 8, $sformatf("%s, every lane after the first", what));
  endtask

  // Lane 1 is the latest lane. Its markers over two more periods must
  // leave every lane aligned.
  task automatic check_late_lock(input int spacing, input string what);
    int d [LANES];
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, $sformatf("%s: STATUS", what));
    for (int l = 0; l < LANES; l++) d[l] = (l == 1) ? LATEST_D : LATEST_D + spacing;
    expect_deskew(d, what);
    core_wait(2 * cfg_period);
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, $sformatf("%s: STATUS two periods later", what));
  endtask

  // ==========================================================================
  // Run: phase
  // ==========================================================================

  task automatic test_phase();
    int lead [LANES];
    int d    [LANES];
    int zero [LANES] = '{default: 0};

    setup_stream(128);
    for (int l = 0; l < LANES; l++) lead[l] = random_range(0, 24);
    lead[random_range(0, LANES - 1)] = 0;
    setup_lanes(lead, 1'b0);
    start_clocks();
    bring_up(128, LOCK_DEFAULT);
    read_deskew(d);

    // lane 0 sweeps a full cycle later, lane 1 earlier, then both swing
    // a full cycle the other way and come back
    wander_rate_ps[0] = 1;
    wander_rate_ps[1] = 1;
    wander_rate_ps[2] = 3;
    wander_rate_ps[3] = 2;
    wander_target_ps[0] = period_ps;
    wander_target_ps[1] = -period_ps;
    wander_target_ps[2] = period_ps;
    wander_target_ps[3] = -period_ps;
    core_wait(period_ps + 200);
    wander_target_ps[0] = -period_ps;
    wander_target_ps[1] = period_ps;
    wander_target_ps[2] = -period_ps;
    wander_target_ps[3] = period_ps;
    core_wait(2 * period_ps + 200);
    for (int l = 0; l < LANES; l++) wander_target_ps[l] = 0;
    core_wait(period_ps + 200);

    for (int l = 0; l < LANES; l++) begin
      if (wander_ps[l] != 0) fail($sformatf("lane %0d wander did not return", l));
    end
    expect_counters(ADDR_SLIP, zero, "SLIP_COUNT");
    expect_counters(ADDR_LOCK_LOSS, zero, "LOCK_LOSS");
    expect_deskew(d, "after wander");
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS");
  endtask

  // ==========================================================================
  // Run: relock
  // ==========================================================================

  task automatic test_relock();
    int          lead   [LANES];
    int          offset [LANES];
    int          later  [LANES];
    int          d      [LANES];
    logic [31:0] value;

    setup_stream(128);
    for (int l = 0; l < LANES; l++) lead[l] = 0;
    setup_lanes(lead, 1'b1);
    start_clocks();
    bring_up(128, 32'h0000_0000);
    for (int l = 0; l < LANES; l++) begin
      d[l]      = LATEST_D;
      offset[l] = symbol_offset[l];
      later[l]  = 0;
    end
    expect_deskew(d, "skew 0");
    check_fixed_latency(d, 1'b1, "skew 0");

    // skew 0: lane 1 late then early, lane 2 early then late
    later[1] = 1;
    later[2] = -1;
    relock(4'b0110, later, offset, "skew 0, lane 1 late, lane 2 early");
    d[1] = LATEST_D - 1;
    d[2] = LATEST_D + 1;
    expect_deskew(d, "skew 0 relock 1");
    check_fixed_latency(d, 1'b1, "skew 0 relock 1");
    later[1] = -1;
    later[2] = 1;
    relock(4'b0110, later, offset, "skew 0, lane 1 early, lane 2 late");
    d[1] = LATEST_D;
    d[2] = LATEST_D;
    expect_deskew(d, "skew 0 relock 2");
    check_fixed_latency(d, 1'b1, "skew 0 relock 2");

    // skew 32: lane 0 earliest, lane 3 latest
    later[0] = -32;
    later[1] = -20;
    later[2] = -9;
    later[3] = 0;
    relock(4'b0111, later, offset, "skew 32");
    d = '{34, 22, 11, 2};
    expect_deskew(d, "skew 32");
    check_fixed_latency(d, 1'b1, "skew 32");

    // latest lane late and earliest lane late, then both early
    later = '{1, 0, 0, 1};
    relock(4'b1001, later, offset, "skew 32, lanes 0 and 3 late");
    d = '{33, 22, 11, 1};
    expect_deskew(d, "skew 32 relock late");
    check_fixed_latency(d, 1'b1, "skew 32 relock late");
    later = '{-1, 0, 0, -1};
    relock(4'b1001, later, offset, "skew 32, lanes 0 and 3 early");
    d = '{34, 22, 11, 2};
    expect_deskew(d, "skew 32 relock early");
    check_fixed_latency(d, 1'b1, "skew 32 relock early");
    expect_reg(ADDR_DESKEW_ERRORS, 32'h0, "DESKEW_ERRORS");

    // lane 0 four cycles early relocks at 38, the largest deskew
    later = '{-4, 0, 0, 0};
    relock(4'b0001, later, offset, "skew 36, lane 0 early");
    d = '{38, 22, 11, 2};
    expect_deskew(d, "skew 36 relock");
    check_fixed_latency(d, 1'b1, "skew 36 relock");
    expect_reg(ADDR_DESKEW_ERRORS, 32'h0, "DESKEW_ERRORS at skew 36");

    // lane 0 one more cycle early needs 39: deskew error, every lane drops,
    // and every first alignment at skew 37 fails
    wait_past_marker(0);
    move_line(0, -1, symbol_offset[0], cfg_period + 4);
    while (gap[0] != 0) @(posedge clk_core);
    unsteady_all();
    core_wait(HOLDOFF + 3 * cfg_period);
    if (rs_valid != 4'b0000) fail($sformatf("rs_valid %b after the deskew error", rs_valid));
    read_reg(ADDR_STATUS, value);
    if (!value[12]) fail($sformatf("STATUS %08h without the deskew error bit at skew 37", value));
    if (value[11:8] != 4'h0) fail($sformatf("STATUS %08h shows aligned lanes at skew 37", value));
    read_reg(ADDR_DESKEW_ERRORS, value);
    if (value == 32'h0) fail("DESKEW_ERRORS is 0 at skew 37");
    $display("skew 37: DESKEW_ERRORS %0d", value);
    expect_deskew(d, "skew 37, relock refused");

    // Skew 35 is one over the first-alignment limit. The count is cleared
    // while lane 0 is out of lock, so it holds the errors of skew 35 alone.
    wait_past_marker(0);
    move_line(0, 2, symbol_offset[0], 2 * cfg_period + 4);
    core_wait(cfg_period + 40);
    write_reg(ADDR_DESKEW_ERRORS, 32'h0);
    while (gap[0] != 0) @(posedge clk_core);
    core_wait(HOLDOFF + 3 * cfg_period);
    if (rs_valid != 4'b0000) fail($sformatf("rs_valid %b at skew 35", rs_valid));
    read_reg(ADDR_STATUS, value);
    if (!value[12] || value[11:8] != 4'h0) fail($sformatf("STATUS %08h at skew 35", value));
    read_reg(ADDR_DESKEW_ERRORS, value);
    if (value == 32'h0) fail("DESKEW_ERRORS is 0 at skew 35");
    $display("skew 35: DESKEW_ERRORS %0d", value);
    write_reg(ADDR_DESKEW_ERRORS, 32'h0);

    // skew 34 aligns, lane 0 at 36
    later = '{1, 0, 0, 0};
    relock(4'b0001, later, offset, "skew back to 34");
    wait_valid(4'hF, align_timeout(), "skew back to 34");
    report_latency(4'hF, "relock");
    read_reg(ADDR_STATUS, value);
    if (value !== STATUS_ALL_ALIGNED) fail($sformatf("STATUS %08h after realignment at skew 34", value));
    d = '{36, 22, 11, 2};
    expect_deskew(d, "skew 34 after the error");
    check_fixed_latency(d, 1'b1, "skew 34 after the error");

    // A pause of three lane edges just before a marker slips lane 2 with
    // its lock kept. The marker then arrives three cycles later, and the lane
    // must wait out its hold-off before it aligns at the new deskew.
    wait_past_marker(2);
    core_wait(cfg_period - 30);
    steady[2]       = 1'b0;
    pause_delays[2] = 1'b1;
    pause_edges[2]  = 3;
    hold_low(2, $realtime + 24 * period, $realtime + (HOLDOFF + 8) * period);
    wait_down(4'b0100, 24, "lane 2 after a slip");
    wait_valid(4'b0100, align_timeout(), "lane 2 after a slip");
    report_latency(4'b0100, "relock");
    pause_delays[2] = 1'b0;
    d[2] = d[2] - 3;
    expect_deskew(d, "after a slip");
    expect_reg(ADDR_SLIP + 12'h8, 32'd1, "SLIP_COUNT2 after a slip");
    forget_latency(2);

    // short losses: lane 1 one cycle late, then one cycle early again
    relock_short(1, 1, "lane 1 late after a short gap");
    d[1] = d[1] - 1;
    expect_deskew(d, "short gap late");
    check_fixed_latency(d, 1'b1, "short gap late");
    relock_short(1, -1, "lane 1 early after a short gap");
    d[1] = d[1] + 1;
    expect_deskew(d, "short gap early");
    check_fixed_latency(d, 1'b1, "short gap early");
    $display("FIGURE fixed_latency_cycles %0.3f", fixed_reference[0]);
  endtask

  // ==========================================================================
  // Run: validloss
  // ==========================================================================

  task automatic test_validloss();
    int         lead   [LANES];
    int         offset [LANES];
    int         later  [LANES];
    int         d      [LANES];
    int         after  [LANES];
    int         count  [LANES] = '{default: 0};
    longint     first;
    logic [3:0] others;
    int         step;

    setup_stream(128);
    for (int l = 0; l < LANES; l++) lead[l] = random_range(0, 30);
    lead[3] = 0;
    setup_lanes(lead, 1'b0);
    start_clocks();
    bring_up(128, LOCK_DEFAULT);
    read_deskew(d);
    for (int l = 0; l < LANES; l++) begin
      later[l]  = 0;
      offset[l] = symbol_offset[l];
    end

    // short losses of lane_valid keep lock; rs_valid follows the data
    wait_past_marker(1);
    gap[1] = 5;
    core_wait(300);
    wait_past_marker(1);
    core_wait(cfg_period - 20);
    gap[1] = 40;
    core_wait(300);

    // fewer missing markers than N_bad keep lock
    remove_markers(2, cfg_lock_bad, first);
    wait_sent(2, first + longint'(cfg_lock_bad) * cfg_period);
    core_wait(200);
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS");

    // N_bad missing markers lose lock; the lane returns at the same deskew
    lose_lock_by_markers(2, "lane 2 after missing markers");
    count[2] = 1;
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS");
    read_deskew(after);
    if (after[2] != d[2]) fail($sformatf("DESKEW2 %0d after relock, %0d before", after[2], d[2]));

    // lane_valid low long enough to lose lock
    relock(4'b0001, later, offset, "lane 0 after lane_valid loss");
    count[0] = 1;
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS");

    // the first marker after a loss is followed by a missing one
    lose_lock_by_markers(1, "lane 1 after a miss in VERIFY", 1'b1);
    count[1] = 1;
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS");

    // every lane lost: a first alignment with unchanged skew gives the same
    // deskew and output timing
    relock(4'hF, later, offset, "all lanes after lane_valid loss");
    read_deskew(after);
    for (int l = 0; l < LANES; l++) begin
      if (after[l] != d[l]) fail($sformatf("DESKEW%0d %0d after realignment, %0d before", l, after[l], d[l]));
    end
    for (int l = 0; l < LANES; l++) count[l]++;
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS");
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS");

    // each lane alone: the other three lose lock, so rs_frame comes from
    // this lane's branch 0 only
    for (int l = 0; l < LANES; l++) begin
      others          = 4'hF & ~4'(1 << l);
      alone_frames[l] = 0;
      relock(others, later, offset, $sformatf("lanes %b after lane %0d ran alone", others, l));
      $display("lane %0d alone carried rs_frame %0d times", l, alone_frames[l]);
      if (alone_frames[l] < 2) fail($sformatf("rs_frame seen %0d times with lane %0d valid alone", alone_frames[l], l));
      for (int k = 0; k < LANES; k++) if (others[k]) count[k]++;
    end
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS");
    read_deskew(after);
    for (int l = 0; l < LANES; l++) begin
      if (after[l] != d[l]) fail($sformatf("DESKEW%0d %0d after the single-lane phases, %0d before", l, after[l], d[l]));
    end

    // lane 0 at every remainder: moved one cycle per relock, then single
    // invalid cycles that rs_valid must follow exactly
    step = (d[0] <= 20) ? -1 : 1;
    for (int r = 0; r < 4; r++) begin
      if (r > 0) begin
        later[0] = step;
        relock(4'b0001, later, offset, $sformatf("lane 0 moved to deskew %0d", d[0] - step));
        later[0] = 0;
        d[0]    -= step;
        count[0]++;
        read_deskew(after);
        if (after[0] != d[0]) fail($sformatf("DESKEW0 %0d after a move of one cycle, expected %0d", after[0], d[0]));
        if (!frame_cycle(rise_frame[0] - 10 + d[0] % 4)) begin
          fail($sformatf("rs_valid[0] rose at aligned cycle %0d, not 10 - %0d after a marker", rise_frame[0], d[0] % 4));
        end
      end
      for (int k = 0; k < 4; k++) begin
        do core_wait(random_range(5, 40)); while (near_marker(0, 4));
        gap[0] = 1;
      end
      core_wait(150);
    end
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS");
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic test_registers();
    int          lead  [LANES];
    int          d     [LANES];
    int          after [LANES];
    int          count [LANES] = '{default: 0};
    logic [31:0] value;
    logic [31:0] scratch;
    int          latency;
    bit          dropped;
    realtime     release_time;
    bit          clearing;
    logic [11:0] undefined [12] = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h02C, 12'h060,
                                    12'h07C, 12'h100, 12'h800, 12'hFFC, 12'h0A0, 12'h44C};
    logic [11:0] misaligned [7] = '{12'h001, 12'h006, 12'h011, 12'h016, 12'h027, 12'h032, 12'h043};

    setup_stream(128);
    for (int l = 0; l < LANES; l++) lead[l] = random_range(0, 32);
    lead[0] = 0;
    setup_lanes(lead, 1'b0);
    start_clocks();
    core_wait(8);
    mgmt_wait(5);
    checking = 1'b1;
    #(clear_of_edges($realtime + 0.2) - $realtime);
    rst_mgmt_n = 1'b1;
    rst_core_n = 1'b1;
    mgmt_wait(8);

    // defaults
    expect_mgmt_reg(ADDR_ID, ID_VALUE, "ID");
    expect_mgmt_reg(ADDR_SCRATCH, 32'h0, "SCRATCH");
    expect_mgmt_reg(ADDR_PERIOD, PERIOD_DEFAULT, "MARKER_PERIOD");
    expect_mgmt_reg(ADDR_LOCK, LOCK_DEFAULT, "LOCK_CONFIG");
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS with lanes in reset");
    expect_quiet_counters();
    for (int l = 0; l < LANES; l++) expect_reg(ADDR_DESKEW + 12'(4 * l), 32'h0, "DESKEW");

    // undefined and misaligned addresses
    foreach (undefined[i]) begin
      expect_mgmt_reg(undefined[i], 32'h0, $sformatf("undefined %03h", undefined[i]));
      reg_access(1'b1, undefined[i], 32'hFFFF_FFFF, value, latency);
      check_mgmt_latency(latency, $sformatf("write to undefined %03h", undefined[i]));
    end
    foreach (misaligned[i]) begin
      expect_mgmt_reg(misaligned[i], 32'h0, $sformatf("misaligned %03h", misaligned[i]));
      reg_access(1'b1, misaligned[i], 32'h0000_0055, value, latency);
      check_mgmt_latency(latency, $sformatf("write to misaligned %03h", misaligned[i]));
    end
    expect_mgmt_reg(ADDR_SCRATCH, 32'h0, "SCRATCH after misaligned writes");
    expect_mgmt_reg(ADDR_PERIOD, PERIOD_DEFAULT, "MARKER_PERIOD after misaligned writes");
    expect_mgmt_reg(ADDR_LOCK, LOCK_DEFAULT, "LOCK_CONFIG after misaligned writes");
    write_reg(ADDR_ID, 32'h1234_5678);
    expect_mgmt_reg(ADDR_ID, ID_VALUE, "ID after a write");

    // back-to-back requests on SCRATCH
    scratch = random64();
    @(posedge clk_mgmt);
    reg_issue(1'b1, ADDR_SCRATCH, scratch, value, latency, dropped);
    reg_issue(1'b0, ADDR_SCRATCH, 32'h0, value, latency, dropped);
    if (value !== scratch) fail($sformatf("SCRATCH back-to-back read %08h, wrote %08h", value, scratch));
    reg_issue(1'b1, ADDR_SCRATCH, ~scratch, value, latency, dropped);
    reg_issue(1'b0, ADDR_ID, 32'h0, value, latency, dropped);
    if (value !== ID_VALUE) fail("ID back-to-back");
    reg_issue(1'b0, ADDR_SCRATCH, 32'h0, value, latency, dropped);
    if (value !== ~scratch) fail("SCRATCH second back-to-back read");
    port_idle();

    // field widths and the period floor
    reg_access(1'b1, ADDR_LOCK, 32'hFFFF_FFFF, value, latency);
    if (latency <= mgmt_latency) fail($sformatf("LOCK_CONFIG write acknowledged after %0d cycles", latency));
    expect_mgmt_reg(ADDR_LOCK, 32'h0000_0033, "LOCK_CONFIG fields");
    write_reg(ADDR_PERIOD, 32'd100);
    expect_mgmt_reg(ADDR_PERIOD, 32'd128, "MARKER_PERIOD 100");
    write_reg(ADDR_PERIOD, 32'd0);
    expect_mgmt_reg(ADDR_PERIOD, 32'd128, "MARKER_PERIOD 0");
    write_reg(ADDR_PERIOD, 32'hFFFF_F07F);
    expect_mgmt_reg(ADDR_PERIOD, 32'd128, "MARKER_PERIOD 127 with high bits");
    write_reg(ADDR_PERIOD, 32'd4095);
    expect_mgmt_reg(ADDR_PERIOD, 32'd4095, "MARKER_PERIOD 4095");
    program_config(32'd127, 32'h0000_0001);
    expect_mgmt_reg(ADDR_PERIOD, 32'd128, "MARKER_PERIOD 127");

    // traffic
    for (int l = 0; l < LANES; l++) rst_lane_n[l] = 1'b1;
    wait_valid(4'hF, align_timeout(), "first alignment");
    report_latency(4'hF, "first");
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS");
    read_deskew(d);

    // back-to-back across both sides
    @(posedge clk_mgmt);
    reg_issue(1'b0, ADDR_STATUS, 32'h0, value, latency, dropped);
    if (value !== STATUS_ALL_ALIGNED) fail("STATUS back-to-back");
    reg_issue(1'b0, ADDR_SCRATCH, 32'h0, value, latency, dropped);
    if (value !== ~scratch) fail("SCRATCH back-to-back after STATUS");
    for (int l = 0; l < LANES; l++) begin
      reg_issue(1'b0, ADDR_DESKEW + 12'(4 * l), 32'h0, value, latency, dropped);
      if (value != d[l]) fail("DESKEW back-to-back");
    end
    reg_issue(1'b1, ADDR_SCRATCH, scratch, value, latency, dropped);
    reg_issue(1'b0, ADDR_CONTROL, 32'h0, value, latency, dropped);
    if (value !== 32'h0) fail("CONTROL reads non-zero");
    port_idle();

    // misaligned and zero writes to CONTROL do nothing
    write_reg(ADDR_CONTROL + 12'h1, 32'h1);
    write_reg(ADDR_CONTROL, 32'h0);
    core_wait(300);

    // counter clear: a lock loss on lane 1, then clear
    lose_lock_by_markers(1, "lane 1 after missing markers");
    count[1] = 1;
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS");
    write_reg(ADDR_LOCK_LOSS + 12'h4, 32'hDEAD_BEEF);
    count[1] = 0;
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS after clear");

    // configuration writes back-to-back while the crossing runs: the last
    // value is in use (LOCK_BAD 0 loses lock on one missing marker)
    @(posedge clk_mgmt);
    reg_issue(1'b1, ADDR_LOCK, 32'h0000_0021, value, latency, dropped);
    reg_issue(1'b1, ADDR_LOCK, 32'h0000_0001, value, latency, dropped);
    port_idle();
    expect_mgmt_reg(ADDR_LOCK, 32'h0000_0001, "LOCK_CONFIG after back-to-back writes");
    lose_lock_by_markers(2, "lane 2 after one missing marker");
    count[2] = 1;
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS");

    // slips on lane 3 from clock pauses, with clearing writes running
    // back-to-back so that some clear meets a slip in one core cycle
    steady[3] = 1'b0;
    clearing  = 1'b1;
    fork
      begin
        while (clearing) begin
          pause_edges[3] = 3;
          core_wait(random_range(9, 13));
        end
      end
      begin
        @(posedge clk_mgmt);
        for (int k = 0; k < 24; k++) begin
          reg_issue(1'b1, ADDR_SLIP + 12'hC, 32'h0, value, latency, dropped);
        end
        port_idle();
        clearing = 1'b0;
      end
    join
    core_wait(100);
    write_reg(ADDR_SLIP + 12'hC, 32'h0);
    core_wait(40);
    pause_edges[3] = 3;
    core_wait(40);
    pause_edges[3] = 3;
    core_wait(60);
    expect_reg(ADDR_SLIP + 12'hC, 32'd2, "SLIP_COUNT3 after two pauses");
    hold_low(3, $realtime, $realtime + 64 * period);
    wait_valid(4'b1000, align_timeout(), "lane 3 after slips");
    report_latency(4'b1000, "relock");
    expect_reg(ADDR_SLIP + 12'hC, 32'd2, "SLIP_COUNT3 after recovery");
    read_deskew(after);
    if (after[3] != d[3]) fail($sformatf("DESKEW3 %0d after slips, %0d before", after[3], d[3]));
    for (int l = 0; l < 3; l++) expect_reg(ADDR_SLIP + 12'(4 * l), 32'h0, "SLIP_COUNT of a steady lane");
    write_reg(ADDR_LOCK_LOSS + 12'hC, 32'h0);
    write_reg(ADDR_SLIP + 12'hC, 32'h0);
    expect_reg(ADDR_SLIP + 12'hC, 32'h0, "SLIP_COUNT3 after clear");

    // a core-side access during a core reset waits for the reload
    unsteady_all();
    frame_known = 1'b0;
    #(clear_of_edges($realtime + 0.3) - $realtime);
    rst_core_n = 1'b0;
    mgmt_wait(3);
    @(posedge clk_mgmt);
    fork
      begin
        reg_issue(1'b0, ADDR_DESKEW_ERRORS, 32'h0, value, latency, dropped);
        port_idle();
      end
      begin
        mgmt_wait(25);
        #(clear_of_edges($realtime + 2.0) - $realtime);
        release_time = $realtime;
        rst_core_n = 1'b1;
      end
    join
    if ($realtime <= release_time + 2 * period) fail("core register acknowledged during the core reset");
    if (value !== 32'h0) fail("DESKEW_ERRORS not cleared by the core reset");
    for (int l = 0; l < LANES; l++) expect_reg(ADDR_LOCK_LOSS + 12'(4 * l), 32'h0, "LOCK_LOSS after core reset");
    expect_mgmt_reg(ADDR_LOCK, 32'h0000_0001, "LOCK_CONFIG after core reset");
    expect_mgmt_reg(ADDR_SCRATCH, scratch, "SCRATCH after core reset");
    wait_valid(4'hF, align_timeout(), "alignment after core reset");
    report_latency(4'hF, "reset");
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS after core reset");
    read_deskew(after);
    for (int l = 0; l < LANES; l++) begin
      if (after[l] - d[l] > 1 || d[l] - after[l] > 1) fail("deskew moved by more than one after a core reset");
    end

    // period above the floor reads back as written
    unsteady_all();
    frame_known   = 1'b0;
    east_checking = 1'b0;
    write_reg(ADDR_PERIOD, 32'h0000_1FFF);
    expect_mgmt_reg(ADDR_PERIOD, 32'd4095, "MARKER_PERIOD 0x1FFF");
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // LOCK_GOOD 3 needs four markers 160 cycles apart, so a lane that locks
  // within 480 cycles of a core reset has kept its lock state.
  task automatic test_resets();
    int          lead   [LANES];
    int          d      [LANES];
    int          after  [LANES];
    logic [31:0] value;
    logic [31:0] scratch;
    int          latency;
    bit          dropped;
    realtime     at;
    realtime     release_time;

    setup_stream(160);
    for (int l = 0; l < LANES; l++) lead[l] = random_range(0, 32);
    lead[random_range(0, LANES - 1)] = 0;
    setup_lanes(lead, 1'b0);
    start_clocks();
    bring_up(160, 32'h0000_0003);
    read_deskew(d);

    // random start state
    scratch = random64();
    write_reg(ADDR_SCRATCH, scratch);
    write_reg(ADDR_SLIP + 12'(4 * random_range(0, 3)), 32'h0);
    core_wait(random_range(0, 300));

    // each lane reset alone, at its minimum, in mid-traffic
    for (int l = 0; l < LANES; l++) begin
      steady[l] = 1'b0;
      at = clear_of_edges($realtime + real'(random_range(1, 900)) / 1000.0);
      fork
        pulse_lane_reset(l, at, lane_minimum());
      join_none
      #(at - $realtime + lane_minimum());
      hold_low(l, $realtime + 12 * period, $realtime + HOLDOFF * period);
      expect_mgmt_reg(ADDR_PERIOD, 32'd160, "MARKER_PERIOD after lane reset");
      expect_mgmt_reg(ADDR_LOCK, 32'h0000_0003, "LOCK_CONFIG after lane reset");
      expect_mgmt_reg(ADDR_SCRATCH, scratch, "SCRATCH after lane reset");
      read_deskew(after);
      for (int k = 0; k < LANES; k++) begin
        if (k != l && after[k] != d[k]) fail($sformatf("DESKEW%0d changed by a reset of lane %0d", k, l));
      end
      wait_down(4'(1 << l), 1, $sformatf("lane %0d after its reset", l));
      wait_valid(4'(1 << l), align_timeout() + 4 * cfg_period, $sformatf("lane %0d after its reset", l));
      report_latency(4'(1 << l), "reset");
      read_deskew(after);
      if (after[l] - d[l] > 1 || d[l] - after[l] > 1) fail($sformatf("DESKEW%0d %0d after its reset, %0d before", l, after[l], d[l]));
      d[l] = after[l];
    end

    // a long reset of lane 2 clears its STATUS bits and leaves the others
    steady[2] = 1'b0;
    #(clear_of_edges($realtime + 0.4) - $realtime);
    rst_lane_n[2] = 1'b0;
    mgmt_wait(2);
    read_reg(ADDR_STATUS, value);
    if ((value & 32'h0000_1FFF) != 32'h0000_0BBB) begin
      fail($sformatf("STATUS %08h during a reset of lane 2", value));
    end
    #(clear_of_edges($realtime + 0.2) - $realtime);
    rst_lane_n[2]   = 1'b1;
    lane_release[2] = $realtime;
    wait_valid(4'b0100, align_timeout() + 4 * cfg_period, "lane 2 after a long reset");
    report_latency(4'b0100, "reset");

    // core reset alone, with a core-side access in the first cycle after
    unsteady_all();
    frame_known = 1'b0;
    at = clear_of_edges($realtime + 0.5);
    fork
      pulse_core_reset(at, lane_minimum());
    join_none
    while (rst_core_n || $realtime < at) #0.1;
    while (!rst_core_n) #0.05;
    release_time = $realtime;
    @(posedge clk_mgmt);
    reg_issue(1'b0, ADDR_STATUS, 32'h0, value, latency, dropped);
    reg_issue(1'b0, ADDR_STATUS, 32'h0, value, latency, dropped);
    port_idle();
    if (($realtime - release_time) / period > 440.0) fail("STATUS after core reset took too long to check the lock");
    if (value[3:0] != 4'hF || value[7:4] != 4'hF) begin
      fail($sformatf("STATUS %08h soon after a core reset: lock state was not kept", value));
    end
    expect_mgmt_reg(ADDR_PERIOD, 32'd160, "MARKER_PERIOD after core reset");
    expect_mgmt_reg(ADDR_LOCK, 32'h0000_0003, "LOCK_CONFIG after core reset");
    expect_mgmt_reg(ADDR_SCRATCH, scratch, "SCRATCH after core reset");
    wait_valid(4'hF, align_timeout(), "alignment after core reset");
    report_latency(4'hF, "reset");
    expect_quiet_counters();

    // Management reset alone, with an access in the first cycle after. The
    // defaults differ from the values in use, so the east outputs are not
    // judged until every lane has lost lock and relocked.
    at = clear_of_edges($realtime + 3.1);
    fork
      pulse_mgmt_reset(at, mgmt_minimum());
    join_none
    while (rst_mgmt_n || $realtime < at) #0.1;
    unsteady_all();
    frame_known   = 1'b0;
    east_checking = 1'b0;
    while (!rst_mgmt_n) #0.05;
    @(posedge clk_mgmt);
    reg_issue(1'b0, ADDR_SCRATCH, 32'h0, value, latency, dropped);
    port_idle();
    if (value !== 32'h0) fail($sformatf("SCRATCH %08h after management reset", value));
    expect_mgmt_reg(ADDR_PERIOD, PERIOD_DEFAULT, "MARKER_PERIOD after management reset");
    expect_mgmt_reg(ADDR_LOCK, LOCK_DEFAULT, "LOCK_CONFIG after management reset");
    expect_mgmt_reg(ADDR_ID, ID_VALUE, "ID after management reset");
    // A lane may still count out a period of 1024 from the defaults, so
    // the gap spans it and the lanes search again with the programmed values.
    program_config(160, 32'h0000_0003);
    for (int l = 0; l < LANES; l++) gap[l] = int'(PERIOD_DEFAULT) + 3 * cfg_period;
    while (gap[0] != 0 || gap[1] != 0 || gap[2] != 0 || gap[3] != 0) @(posedge clk_core);
    east_checking = 1'b1;
    wait_valid(4'hF, align_timeout(), "traffic after management reset");
    report_latency(4'hF, "reset");

    // every reset together at its minimum from a random state
    write_reg(ADDR_SCRATCH, random64());
    unsteady_all();
    frame_known = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (random_range(0, 1) == 1) gap[l] = random_range(1, 60);
    end
    core_wait(random_range(10, 200));
    at = clear_of_edges($realtime + real'(random_range(1, 900)) / 1000.0);
    fork
      pulse_core_reset(at, lane_minimum());
      pulse_mgmt_reset(at, mgmt_minimum());
      pulse_lane_reset(0, at, lane_minimum());
      pulse_lane_reset(1, at, lane_minimum());
      pulse_lane_reset(2, at, lane_minimum());
      pulse_lane_reset(3, at, lane_minimum());
    join
    @(posedge clk_mgmt);
    reg_issue(1'b0, ADDR_LOCK, 32'h0, value, latency, dropped);
    port_idle();
    if (value !== LOCK_DEFAULT) fail("LOCK_CONFIG after every reset");
    expect_mgmt_reg(ADDR_SCRATCH, 32'h0, "SCRATCH after every reset");
    expect_quiet_counters();
    program_config(160, 32'h0000_0003);
    wait_valid(4'hF, align_timeout(), "traffic after every reset");
    report_latency(4'hF, "reset");
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS after every reset");

    wander();
  endtask

  // ---- case wander ----------------------------------------------------------
  // Lane 3 trails lane 0 by 32 lane cycles less 300 ps, so lane 0 leads by
  // 32 cycles at deskew control. Lanes 3 and 0 then wander earlier, within
  // one cycle of their phase at the buffer start, and a reset of lane 0
  // restarts its buffer at the new phase, which brings its markers about
  // one cycle earlier. Its relock must stay within the relock limit while
  // the other lanes run on.
  task automatic wander();
    int          lead  [LANES] = '{32, 22, 12, 0};
    int          start [LANES] = '{600, 450, 450, 300};
    int          d     [LANES];
    int          after [LANES];
    int          zero  [LANES] = '{default: 0};
    realtime     at;

    case_name("wander");
    power_down();
    setup_stream(256);
    for (int l = 0; l < LANES; l++) begin
      setup_lane(l, 40 - lead[l], random_range(0, SYMBOLS - 1), (period_ps - high_ps) + start[l]);
    end
    restart_lanes();
    bring_up(256, 32'h0000_0010);
    expect_deskew_near("first alignment");
    read_deskew(d);
    if (d[0] != LATEST_D + 32 || d[3] != LATEST_D) begin
      fail($sformatf("DESKEW0 is %0d and DESKEW3 %0d, expected %0d and %0d", d[0], d[3], LATEST_D + 32, LATEST_D));
    end
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS after the first alignment");

    // lane 3 700 ps earlier, then lane 0 900 ps earlier
    wander_rate_ps[3]   = 5;
    wander_target_ps[3] = -700;
    while (wander_ps[3] != wander_target_ps[3]) @(posedge clk_core);
    wander_rate_ps[0]   = 5;
    wander_target_ps[0] = -900;
    while (wander_ps[0] != wander_target_ps[0]) @(posedge clk_core);
    core_wait(2 * cfg_period);
    expect_counters(ADDR_SLIP, zero, "SLIP_COUNT after the wander");
    expect_counters(ADDR_LOCK_LOSS, zero, "LOCK_LOSS after the wander");
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS after the wander");
    expect_deskew(d, "after the wander");

    // lane 0 reset for 5 cycles with every clock running
    steady[0] = 1'b0;
    at = clear_of_edges($realtime + 0.3);
    fork
      pulse_lane_reset(0, at, 5.0 * period);
    join_none
    #(at - $realtime + 5.0 * period);
    hold_low(0, $realtime + 12 * period, $realtime + HOLDOFF * period);
    wait_down(4'b0001, 12, "lane 0 after its reset");
    wait_valid(4'b0001, align_timeout() + 4 * cfg_period, "lane 0 after its reset");
    report_latency(4'b0001, "reset");
    read_deskew(after);
    $display("lane 0 relocked at deskew %0d", after[0]);
    if (after[0] < d[0] - 2 || after[0] > d[0] + 2) fail($sformatf("DESKEW0 %0d after its reset, %0d before", after[0], d[0]));
    for (int l = 1; l < LANES; l++) begin
      if (after[l] != d[l]) fail($sformatf("DESKEW%0d changed by a reset of lane 0", l));
    end

    core_wait(2 * cfg_period);
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS after the reset of lane 0");
    expect_reg(ADDR_DESKEW_ERRORS, 32'h0, "DESKEW_ERRORS");
    for (int l = 1; l < LANES; l++) begin
      expect_reg(ADDR_SLIP + 12'(4 * l), 32'h0, $sformatf("SLIP_COUNT%0d", l));
      expect_reg(ADDR_LOCK_LOSS + 12'(4 * l), 32'h0, $sformatf("LOCK_LOSS%0d", l));
    end
  endtask

  // ==========================================================================
  // Run: resetsweep
  // ==========================================================================

  // Lane resets step through the twelve pointer states and the cycle of
  // the edge; core resets step through the configuration handshake.
  task automatic test_resetsweep();
    int          lead  [LANES];
    int          d     [LANES];
    int          after [LANES];
    logic [31:0] value;
    int          latency;
    bit          dropped;
    realtime     start;
    realtime     at;

    setup_stream(128);
    for (int l = 0; l < LANES; l++) lead[l] = random_range(0, 32);
    lead[3] = 0;
    setup_lanes(lead, 1'b0);
    start_clocks();
    bring_up(128, 32'h0000_0000);
    read_deskew(d);

    // Lanes 0 to 2 together, lane 3 kept steady. The write pointer restarts
    // a fixed number of edges after each release, so counting whole cycles
    // from the last release steps the assertion through the twelve pointer
    // states, and the fraction moves it through the cycle.
    for (int step = 0; step < 12; step++) begin
      start = $realtime + 2.0 * period;
      for (int l = 0; l < 3; l++) begin
        int cycles;
        cycles = int'($ceil((start - lane_release[l]) / (12.0 * period))) * 12 + (step + 4 * l) % 12;
        at = clear_of_edges(lane_release[l] + real'(cycles) * period
                            + period * real'((5 * step + 3 * l) % 12) / 12.0);
        steady[l] = 1'b0;
        fork
          automatic int      lane = l;
          automatic realtime when = at;
          pulse_lane_reset(lane, when, lane_minimum());
        join_none
      end
      #(14.0 * period + lane_minimum() + 0.1);
      wait_down(4'b0111, 20, $sformatf("lanes after reset step %0d", step));
      if (step % 4 == 0) begin
        @(posedge clk_mgmt);
        reg_issue(1'b0, ADDR_DESKEW + 12'hC, 32'h0, value, latency, dropped);
        port_idle();
        if (value != d[3]) fail("DESKEW3 changed by other lane resets");
      end
      wait_valid(4'b0111, align_timeout() + 2 * cfg_period, $sformatf("lanes after reset step %0d", step));
      report_latency(4'b0111, "reset");
    end
    read_deskew(after);
    for (int l = 0; l < LANES; l++) begin
      if (after[l] - d[l] > 1 || d[l] - after[l] > 1) fail($sformatf("DESKEW%0d %0d after lane resets, %0d before", l, after[l], d[l]));
    end

    // core resets across the configuration handshake
    for (int step = 0; step < 16; step++) begin
      unsteady_all();
      frame_known = 1'b0;
      @(posedge clk_mgmt);
      at = clear_of_edges($realtime + real'(step * 7 * period_ps + (step * 157) % period_ps) / 1000.0 + 0.2);
      fork
        pulse_core_reset(at, lane_minimum());
      join_none
      #(at - $realtime + lane_minimum() + 0.1);
      @(posedge clk_mgmt);
      reg_issue(1'b0, ADDR_STATUS, 32'h0, value, latency, dropped);
      port_idle();
      wait_valid(4'hF, align_timeout(), $sformatf("alignment after core reset step %0d", step));
      report_latency(4'hF, "reset");
    end
    expect_quiet_counters();
    expect_mgmt_reg(ADDR_PERIOD, 32'd128, "MARKER_PERIOD after the sweeps");
    expect_mgmt_reg(ADDR_LOCK, 32'h0, "LOCK_CONFIG after the sweeps");
  endtask

  // ==========================================================================
  // Run: reload
  // ==========================================================================

  // Runs at the default period so that a management reset leaves traffic
  // running. LOCK_BAD decides whether one missing marker loses lock, which
  // shows which configuration a lane holds.
  task automatic test_reload();
    int          lead  [LANES];
    int          count [LANES] = '{default: 0};
    logic [31:0] value;
    int          latency;
    bit          dropped;
    longint      first;
    realtime     at;
    realtime     release_time;

    setup_stream(1024);
    for (int l = 0; l < LANES; l++) lead[l] = random_range(0, 32);
    lead[random_range(0, LANES - 1)] = 0;
    setup_lanes(lead, 1'b0);
    start_clocks();
    bring_up(1024, 32'h0000_0000);

    // configuration, then a core reset alone: read-back at once, and the
    // lanes run LOCK_BAD 0 after the reload
    unsteady_all();
    frame_known = 1'b0;
    at = clear_of_edges($realtime + 1.3);
    fork
      pulse_core_reset(at, lane_minimum());
    join_none
    while (rst_core_n || $realtime < at) #0.1;
    while (!rst_core_n) #0.05;
    release_time = $realtime;
    @(posedge clk_mgmt);
    reg_issue(1'b0, ADDR_LOCK, 32'h0, value, latency, dropped);
    if (value !== 32'h0) fail($sformatf("LOCK_CONFIG %08h right after core reset", value));
    check_mgmt_latency(latency, "LOCK_CONFIG right after core reset");
    reg_issue(1'b0, ADDR_PERIOD, 32'h0, value, latency, dropped);
    if (value !== 32'd1024) fail("MARKER_PERIOD right after core reset");
    reg_issue(1'b0, ADDR_STATUS, 32'h0, value, latency, dropped);
    port_idle();
    wait_valid(4'hF, align_timeout(), "alignment after core reset");
    report_latency(4'hF, "reset");
    lose_lock_by_markers(1, "lane 1 after one missing marker");
    count[1] = 1;
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS");

    // a LOCK_CONFIG write in flight across a core reset reaches the core
    unsteady_all();
    frame_known = 1'b0;
    @(posedge clk_mgmt);
    at = clear_of_edges($realtime + 4.0);
    fork
      pulse_core_reset(at, lane_minimum());
    join_none
    reg_issue(1'b1, ADDR_LOCK, 32'h0000_0020, value, latency, dropped);
    port_idle();
    if ($realtime < at + lane_minimum()) fail("LOCK_CONFIG write acknowledged before the core reset ended");
    cfg_lock_bad = 2;
    wait_valid(4'hF, align_timeout(), "alignment after core reset with a write in flight");
    report_latency(4'hF, "reset");
    count = '{default: 0};
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS after core reset");
    remove_markers(2, 1, first);
    wait_sent(2, first);
    core_wait(200);
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS after one missing marker with LOCK_BAD 2");

    // a lane reset alone: the lane fetches LOCK_BAD 0 again
    program_config(1024, 32'h0000_0000);
    steady[3] = 1'b0;
    at = clear_of_edges($realtime + 0.7);
    fork
      pulse_lane_reset(3, at, lane_minimum());
    join_none
    #(at - $realtime + lane_minimum() + 0.05);
    wait_down(4'b1000, 12, "lane 3 after its reset");
    wait_valid(4'b1000, align_timeout(), "lane 3 after its reset");
    report_latency(4'b1000, "reset");

    // a lane reset may count one slip and one lock loss
    write_reg(ADDR_LOCK_LOSS + 12'hC, 32'h0);
    write_reg(ADDR_SLIP + 12'hC, 32'h0);
    lose_lock_by_markers(3, "lane 3 after one missing marker");
    count[3] = 1;
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS after lane 3 relock");

    // management reset alone: defaults read back and reach the core, and
    // traffic stays up because only LOCK_CONFIG differs from its default
    at = clear_of_edges($realtime + 2.2);
    fork
      pulse_mgmt_reset(at, mgmt_minimum());
    join_none
    while (rst_mgmt_n || $realtime < at) #0.1;
    while (!rst_mgmt_n) #0.05;
    @(posedge clk_mgmt);
    reg_issue(1'b0, ADDR_LOCK, 32'h0, value, latency, dropped);
    port_idle();
    if (value !== LOCK_DEFAULT) fail($sformatf("LOCK_CONFIG %08h after management reset", value));
    cfg_lock_bad = 2;
    expect_mgmt_reg(ADDR_PERIOD, PERIOD_DEFAULT, "MARKER_PERIOD after management reset");
    expect_mgmt_reg(ADDR_SCRATCH, 32'h0, "SCRATCH after management reset");
    report_latency(4'hF, "reset");
    core_wait(100);
    remove_markers(0, 1, first);
    wait_sent(0, first);
    core_wait(200);
    expect_counters(ADDR_LOCK_LOSS, count, "LOCK_LOSS with the default LOCK_BAD");

    // Management resets across the configuration handshake, traffic steady.
    // On odd steps a core-side read is waiting when the reset falls, and it
    // must end without an acknowledge.
    for (int step = 0; step < 12; step++) begin
      @(posedge clk_mgmt);
      at = clear_of_edges($realtime + real'(step) * 0.83 + 0.4);
      fork
        pulse_mgmt_reset(at, mgmt_minimum());
      join_none
      if (step % 2 == 1) begin
        reg_issue(1'b0, ADDR_STATUS, 32'h0, value, latency, dropped);
        port_idle();
        if (!dropped && $realtime > at + 3.0 * real'(MGMT_PS) / 1000.0) begin
          fail("waiting access acknowledged after the management reset reached the block");
        end
      end
      while (rst_mgmt_n || $realtime < at) #0.1;
      while (!rst_mgmt_n) #0.05;
      @(posedge clk_mgmt);
      reg_issue(1'b1, ADDR_SCRATCH, 32'h0000_5A5A + step, value, latency, dropped);
      reg_issue(1'b0, ADDR_SCRATCH, 32'h0, value, latency, dropped);
      port_idle();
      if (value !== 32'h0000_5A5A + step) fail("SCRATCH after management reset step");
      mgmt_wait(step % 5);
    end
    report_latency(4'hF, "reset");
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS after management resets");

    lock_bad_lowered(2);
    lock_good_lowered(1);
    write_lock(LOCK_DEFAULT);
    core_wait(300);
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS after the lock count cases");
  endtask

  // ---- lock counts changed during a count -----------------------------------
  // Each LOCK_CONFIG write is made just after lane l has sent a marker, so
  // at P = 1024 it reaches the lanes long before the next one. STATUS is
  // read 300 cycles ahead of the marker that must change the lock, because
  // a core-side read takes tens of core cycles.
  task automatic case_name(input string name);
    $display("%0.3f ns: case %s", $realtime, name);
  endtask

  task automatic write_lock(input logic [31:0] value);
    write_reg(ADDR_LOCK, value);
    cfg_lock_good = value[1:0];
    cfg_lock_bad  = value[5:4];
  endtask

  task automatic expect_one_loss(input int l, input logic [31:0] losses, input string what);
    logic [31:0] value;
    read_reg(ADDR_LOCK_LOSS + 12'(4 * l), value);
    if (value !== losses + 1) fail($sformatf("%s: LOCK_LOSS%0d went from %0d to %0d", what, l, losses, value));
  endtask

  // LOCK_BAD 3 with two misses counted, then LOCK_BAD 1: lane l stays
  // locked up to the third miss and loses lock there.
  task automatic lock_bad_lowered(input int l);
    logic [31:0] losses;
    longint      first;
    case_name("lock_bad_lowered");
    write_lock(32'h0000_0030);
    core_wait(300);
    read_reg(ADDR_LOCK_LOSS + 12'(4 * l), losses);
    remove_markers(l, 3, first);
    wait_sent(l, first + cfg_period);
    core_wait(40);
    expect_locked(4'hF, "lock_bad_lowered, two misses with LOCK_BAD 3");
    write_lock(32'h0000_0010);
    wait_sent(l, first + 2 * cfg_period - 300);
    expect_locked(4'hF, "lock_bad_lowered, LOCK_BAD 1 before the third miss");
    wait_sent(l, first + 2 * cfg_period);
    steady[l] = 1'b0;
    wait_down(4'(1 << l), 40, "lock_bad_lowered, third miss");
    hold_low(l, $realtime, $realtime + HOLDOFF * period);
    wait_valid(4'(1 << l), align_timeout(), "lock_bad_lowered");
    report_latency(4'(1 << l), "relock");
    expect_one_loss(l, losses, "lock_bad_lowered");
  endtask

  // LOCK_GOOD 3 with two good markers counted after a loss, then
  // LOCK_GOOD 1: lane l locks at the third marker, not the fourth.
  task automatic lock_good_lowered(input int l);
    logic [31:0] losses;
    logic [3:0]  others;
    longint      first;
    case_name("lock_good_lowered");
    others = 4'hF & ~4'(1 << l);
    write_lock(32'h0000_0003);
    core_wait(300);
    read_reg(ADDR_LOCK_LOSS + 12'(4 * l), losses);
    remove_markers(l, 1, first);
    wait_sent(l, first);
    steady[l] = 1'b0;
    wait_down(4'(1 << l), 40, "lock_good_lowered, one miss with LOCK_BAD 0");
    hold_low(l, $realtime, $realtime + HOLDOFF * period);
    wait_sent(l, first + 2 * cfg_period);
    core_wait(40);
    expect_locked(others, "lock_good_lowered, two good markers with LOCK_GOOD 3");
    write_lock(32'h0000_0001);
    wait_sent(l, first + 3 * cfg_period - 300);
    expect_locked(others, "lock_good_lowered, LOCK_GOOD 1 before the third marker");
    wait_sent(l, first + 3 * cfg_period);
    core_wait(40);
    expect_locked(4'hF, "lock_good_lowered, third marker");
    wait_valid(4'(1 << l), align_timeout(), "lock_good_lowered");
    report_latency(4'(1 << l), "relock");
    expect_one_loss(l, losses, "lock_good_lowered");
  endtask

  // ==========================================================================
  // Run: markers
  // ==========================================================================

  // Removes N_bad markers from every lane, counts markers to the lock, then
  // removes N_bad - 1 markers right after it, before any marker is seen in
  // LOCKED. Fake markers at other offsets sit between the missing markers,
  // where the lanes are locked, and between the counted ones, where they
  // verify.
  task automatic count_lock(input int good, input int bad, inout int loss [LANES]);
    longint first;
    longint locked;
    string  what;

    what = $sformatf("LOCK_GOOD %0d LOCK_BAD %0d", good, bad);
    program_config(cfg_period, 32'((bad << 4) | good));
    core_wait(60);

    first  = next_marker(4'hF, 8);
    locked = first + (bad + good + 1) * cfg_period;
    for (int l = 0; l < LANES; l++) begin
      remove_from(l, first, bad + 1);
      if (bad > 0) remove_from(l, locked + cfg_period, bad);
      for (int k = 0; k < bad; k++) begin
        place_fake(l, first + k * cfg_period + cfg_period / 2 + random_range(-20, 20), random_range(1, SYMBOLS - 1));
        place_fake(l, locked + k * cfg_period + cfg_period / 2 + random_range(-20, 20), random_range(1, SYMBOLS - 1));
      end
      for (int k = 1; k <= good; k++) begin
        place_fake(l, first + (bad + k) * cfg_period + cfg_period / 2 + random_range(-20, 20),
                   random_range(1, SYMBOLS - 1));
      end
    end

    // fewer misses than N_bad keep lock
    for (int k = 0; k < bad; k++) begin
      wait_all_sent(4'hF, first + k * cfg_period);
      core_wait(40);
      expect_locked(4'hF, $sformatf("%s, miss %0d", what, k + 1));
    end

    // the N_bad-th miss loses it
    unsteady_after(4'hF, first + bad * cfg_period);
    wait_down(4'hF, 64, what);
    for (int l = 0; l < LANES; l++) hold_low(l, $realtime, $realtime + HOLDOFF * period);
    expect_locked(4'h0, $sformatf("%s, miss %0d", what, bad + 1));
    for (int l = 0; l < LANES; l++) loss[l]++;

    // the N_good-th marker locks
    for (int k = 1; k <= good + 1; k++) begin
      wait_all_sent(4'hF, first + (bad + k) * cfg_period);
      core_wait(40);
      expect_locked((k > good) ? 4'hF : 4'h0, $sformatf("%s, marker %0d", what, k));
    end

    // the miss count starts again from zero
    for (int k = 1; k <= bad; k++) begin
      wait_all_sent(4'hF, locked + k * cfg_period);
      core_wait(40);
      expect_locked(4'hF, $sformatf("%s, miss %0d after the lock", what, k));
    end
    wait_valid(4'hF, align_timeout(), what);
    report_latency(4'hF, "relock");
  endtask

  task automatic test_markers();
    int     lead  [LANES];
    int     d     [LANES];
    int     loss  [LANES] = '{default: 0};
    int     zero  [LANES] = '{default: 0};
    int     left  [LANES];
    int     delay [LANES];
    int     good  [4] = '{1, 3, 0, 2};
    int     bad   [4] = '{3, 2, 1, 0};
    longint first;
    longint last;

    setup_stream(200);
    for (int l = 0; l < LANES; l++) lead[l] = random_range(0, 20);
    lead[random_range(0, LANES - 1)] = 0;
    setup_lanes(lead, 1'b0);
    start_clocks();
    bring_up(200, LOCK_DEFAULT);
    read_deskew(d);

    // Every LOCK_GOOD and LOCK_BAD. After each relock the lanes must again
    // ride out N_bad - 1 missing markers.
    for (int step = 0; step < 4; step++) begin
      count_lock(good[step], bad[step], loss);
      expect_deskew(d, $sformatf("relock with LOCK_CONFIG %02h", (bad[step] << 4) | good[step]));
      expect_counters_twice(ADDR_LOCK_LOSS, loss, "LOCK_LOSS");
      if (bad[step] > 0) begin
        first = next_marker(4'hF, 8);
        for (int l = 0; l < LANES; l++) begin
          remove_from(l, first, bad[step]);
          for (int k = 0; k < bad[step]; k++) begin
            place_fake(l, first + k * cfg_period + cfg_period / 2 + random_range(-20, 20), random_range(1, SYMBOLS - 1));
          end
        end
        wait_all_sent(4'hF, first + (bad[step] - 1) * cfg_period);
        core_wait(40);
        expect_locked(4'hF, $sformatf("%0d misses after a relock with LOCK_BAD %0d", bad[step], bad[step]));
      end
    end
    expect_counters_twice(ADDR_LOCK_LOSS, loss, "LOCK_LOSS");

    // With LOCK_GOOD 0 and LOCK_BAD 0 every hit locks for one period and
    // counts one loss. Markers with one wrong bit, at every offset and bit,
    // must never hit, and a whole marker must hit at every offset. Single
    // markers are staggered across lanes.
    program_config(cfg_period, 32'h0);
    core_wait(60);
    first = next_marker(4'hF, 8);
    single_step = 260;
    for (int l = 0; l < LANES; l++) begin
      quiet_low[l]    = first;
      sweep_start[l]  = (first + 12) * SYMBOLS;
      single_start[l] = (first + 12 + 2 * SWEPT + 40 + 65 * l) * SYMBOLS;
    end
    last = first + 12 + 2 * SWEPT + 40 + 65 * (LANES - 1) + single_step * SINGLES + cfg_period;
    while (!frame_cycle(last)) last++;
    for (int l = 0; l < LANES; l++) quiet_high[l] = last;
    unsteady_after(4'hF, first);
    wait_down(4'hF, 64, "markers stopped");
    for (int l = 0; l < LANES; l++) loss[l] += 1 + SINGLES;
    wait_all_sent(4'hF, last);
    wait_valid(4'hF, align_timeout(), "markers resumed");
    report_latency(4'hF, "relock");
    expect_deskew(d, "after the marker sweep");
    expect_counters_twice(ADDR_LOCK_LOSS, loss, "LOCK_LOSS");

    // isolated invalid lane cycles, away from the markers
    for (int l = 0; l < LANES; l++) begin
      left[l]  = 24;
      delay[l] = random_range(5, 40);
    end
    while (left[0] + left[1] + left[2] + left[3] > 0) begin
      @(posedge clk_core);
      for (int l = 0; l < LANES; l++) begin
        if (left[l] == 0) continue;
        if (delay[l] > 0) begin
          delay[l]--;
        end else if (!near_marker(l, 4)) begin
          gap[l] = 1;
          left[l]--;
          delay[l] = random_range(5, 40);
        end
      end
    end
    core_wait(200);

    // fake markers while locked change neither the offset nor the output
    first = next_marker(4'hF, 8);
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 8; k++) begin
        place_fake(l, first + (k / 2) * cfg_period + ((k % 2 == 0) ? cfg_period / 4 : 3 * cfg_period / 4)
                      + random_range(-10, 10), random_range(1, SYMBOLS - 1));
      end
    end
    wait_all_sent(4'hF, first + 4 * cfg_period);
    core_wait(250);

    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS");
    expect_deskew(d, "after fake markers");
    expect_counters(ADDR_LOCK_LOSS, loss, "LOCK_LOSS");
    expect_counters(ADDR_SLIP, zero, "SLIP_COUNT");
    expect_reg(ADDR_DESKEW_ERRORS, 32'h0, "DESKEW_ERRORS");
  endtask

  // ==========================================================================
  // Run: holdoff
  // ==========================================================================

  // Slips lane l by a pause of three lane edges (line later) or a burst of
  // three extra edges (line earlier), started when the lane is `ahead` lane
  // cycles before sending a marker. take tells whether the lane may realign
  // at that marker or must wait for the next. The first aligned cycle shown
  // with rs_valid must then follow the realigning marker by 10 - m.
  task automatic slip_and_realign(input int l, input bit earlier, input int ahead, input bit take,
                                  inout int d [LANES]);
    longint marker;
    longint expected;
    int     after [LANES];
    string  what;

    what   = $sformatf("lane %0d %s %0d cycles before a marker", l, earlier ? "burst" : "pause", ahead);
    marker = next_marker(4'(1 << l), ahead + 2);
    while (floor_div(position[l], SYMBOLS) < marker - ahead) @(posedge clk_core);
    steady[l] = 1'b0;
    if (earlier) begin
      wander_rate_ps[l]   = period_ps / 3;
      wander_target_ps[l] = wander_ps[l] - 3 * period_ps;
    end else begin
      pause_delays[l] = 1'b1;
      pause_edges[l]  = 3;
    end
    wait_down(4'(1 << l), 40, what);
    wait_valid(4'(1 << l), 3 * cfg_period + 400, what);
    pause_delays[l] = 1'b0;
    report_latency(4'(1 << l), "relock");

    read_deskew(after);
    d[l] = earlier ? d[l] + 3 : d[l] - 3;
    for (int k = 0; k < LANES; k++) begin
      if (after[k] != d[k]) fail($sformatf("%s: DESKEW%0d is %0d, expected %0d", what, k, after[k], d[k]));
    end
    expected = (take ? marker : marker + cfg_period) + 10 - (d[l] % 4);
    $display("%s: rs_valid rose at aligned cycle %0d, marker %0d, d %0d", what, rise_frame[l], marker, d[l]);
    if (rise_frame[l] != expected) begin
      fail($sformatf("%s: rs_valid rose at aligned cycle %0d, expected %0d", what, rise_frame[l], expected));
    end
    core_wait(random_range(20, 200));
  endtask

  task automatic test_holdoff();
    int          lead [LANES];
    int          d    [LANES];
    logic [31:0] value;

    setup_stream(256);
    for (int l = 0; l < LANES; l++) lead[l] = random_range(0, 30);
    lead[random_range(0, LANES - 1)] = 0;
    setup_lanes(lead, 1'b0);
    start_clocks();
    bring_up(256, LOCK_DEFAULT);
    read_deskew(d);

    // The lane is ready 128 cycles after its loss of alignment. A marker
    // 95 cycles after the slip comes too early and the next one is taken,
    // while one 160 cycles after it is taken. The margins of about 30 cycles
    // cover the lane pipeline and the slip detection. Each lane starts with
    // a burst, because a pause of the latest lane at d = 2 would need a
    // deskew of -1.
    for (int l = 0; l < LANES; l++) begin
      slip_and_realign(l, 1'b1, 160, 1'b1, d);
      slip_and_realign(l, 1'b0, 95, 1'b0, d);
      slip_and_realign(l, 1'b1, 8, 1'b0, d);
      slip_and_realign(l, 1'b0, 160, 1'b1, d);
    end
    for (int l = 0; l < LANES; l++) begin
      read_reg(ADDR_SLIP + 12'(4 * l), value);
      if (value < 32'd4) fail($sformatf("SLIP_COUNT%0d is %0d after four slips", l, value));
    end
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS");
  endtask

  // ==========================================================================
  // Run: saturate
  // ==========================================================================

  // Lane clocks at a quarter of the rate slip every lane every few core
  // cycles until each SLIP_COUNT stands at 0xFFFF.
  task automatic test_saturate();
    int          lead  [LANES];
    int          d     [LANES];
    int          full  [LANES] = '{default: 16'hFFFF};
    int          zero  [LANES] = '{default: 0};
    int          count [LANES] = '{default: 0};
    int          least;
    int          waited;
    logic [31:0] value;

    setup_stream(128);
    for (int l = 0; l < LANES; l++) lead[l] = random_range(0, 32);
    lead[random_range(0, LANES - 1)] = 0;
    setup_lanes(lead, 1'b0);
    start_clocks();
    bring_up(128, LOCK_DEFAULT);
    read_deskew(d);

    unsteady_all();
    for (int l = 0; l < LANES; l++) lane_divide[l] = 4;
    waited = 0;
    do begin
      core_wait(4000);
      waited += 4000;
      least = 32'hFFFF;
      for (int l = 0; l < LANES; l++) begin
        read_reg(ADDR_SLIP + 12'(4 * l), value);
        if (value > 32'hFFFF || int'(value) < count[l]) fail($sformatf("SLIP_COUNT%0d reads %08h after %0d", l, value, count[l]));
        count[l] = int'(value);
        if (count[l] < least) least = count[l];
      end
      if (waited > 500000) fail($sformatf("slip counters reach only %0d", least));
    end while (least < 32'hFFF0);

    // At least a hundred more slips on every lane. The lane cycles lost to
    // the slow clocks leave the marker lock on a stale period, so every lane
    // is sent invalid cycles until it has lost lock and searches again.
    core_wait(400);
    for (int l = 0; l < LANES; l++) begin
      gap[l]         = (cfg_lock_bad + 1) * cfg_period + 4;
      lane_divide[l] = 1;
    end
    core_wait(50);
    $display("%0.3f ns: slip counters saturated after %0d cycles", $realtime, waited);
    expect_counters_twice(ADDR_SLIP, full, "SLIP_COUNT");
    for (int l = 0; l < LANES; l++) write_reg(ADDR_SLIP + 12'(4 * l), 32'h0);
    expect_counters(ADDR_SLIP, zero, "SLIP_COUNT after clear");

    wait_valid(4'hF, align_timeout() + (cfg_lock_bad + 1) * cfg_period, "after the slips");
    report_latency(4'hF, "relock");
    expect_deskew(d, "after the slips");
    expect_counters(ADDR_SLIP, zero, "SLIP_COUNT after realignment");
    expect_reg(ADDR_STATUS, STATUS_ALL_ALIGNED, "STATUS");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    realtime limit;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    period    = real'(period_ps) / 1000.0;
    rng_state  = mix64(64'h5244_4931_0000_0000 ^ longint'(seed));
    stream_key = random64();
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < HISTORY; i++) begin
        cycle_tag[l][i]  = -1;
        cycle_ok[l][i]   = 1'b0;
        cycle_time[l][i] = 0.0;
      end
      for (int i = 0; i < REMOVALS; i++) begin
        removed_low[l][i]  = 0;
        removed_high[l][i] = 0;
      end
      for (int i = 0; i < FAKE_LIMIT; i++) fake_position[l][i] = 0;
      for (int i = 0; i < 6; i++) entry_writer[l][i] = -1;
      for (int i = 0; i < WRITES; i++) begin
        read_writer[l][i] = -1;
        read_edge[l][i]   = 0;
      end
      for (int i = 0; i < HISTORY; i++) cycle_capture[l][i] = -1;
    end
    $display("run %s seed %0d period %0d ps", test_name, seed, period_ps);

    limit = (test_name == "saturate") ? 1000000.0 : 400000.0;
    fork
      begin
        #(limit);
        fail("watchdog expired");
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "offsets":    test_offsets();
      "phase":      test_phase();
      "relock":     test_relock();
      "validloss":  test_validloss();
      "registers":  test_registers();
      "resets":     test_resets();
      "resetsweep": test_resetsweep();
      "reload":     test_reload();
      "markers":    test_markers();
      "holdoff":    test_holdoff();
      "saturate":   test_saturate();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    core_wait(8);
    $display("FIGURE cycles %0d", core_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

// ============================================================================
// rdi_lane_tb.sv : self-checking testbench of the lane partition
// ============================================================================

module rdi_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SYMBOLS     = 20;
  localparam int SYM_WIDTH   = 13;
  localparam int CYCLE_BITS  = SYMBOLS * SYM_WIDTH;
  localparam int SLICE_BITS  = 4 * SYM_WIDTH;
  localparam int WORD_BITS   = 4 * SLICE_BITS;
  localparam int BRANCHES    = 5;
  localparam int DEPTH       = 6;
  localparam int STATES      = 12;
  localparam int SCAN_PS     = 10000;
  localparam int PLACE_LIMIT = 64;

  // A configuration reaches the lane within one transfer of the handshake.
  // The bench allows 40 lane cycles and keeps every marker decision out of
  // that window, so the cycle of the copy never matters.
  localparam int TRANSFER_CYCLES = 40;

  // A new config_remainder takes effect within the 8 cycles before
  // config_aligned may rise. Aligner outputs selected in the first 4 core
  // cycles after a change are not judged.
  localparam int REMAINDER_SETTLE = 4;

  localparam logic [9:0] MARKER [8] = '{
    10'h2A5, 10'h0F3, 10'h3C1, 10'h15A, 10'h2E7, 10'h098, 10'h36D, 10'h1B2
  };

  localparam int SEARCH = 0;
  localparam int VERIFY = 1;
  localparam int LOCKED = 2;

  // branch carried by each packer word in each phase, -1 for unused
  localparam int WORD0_BRANCH [4] = '{0, 4, 1, -1};
  localparam int WORD1_BRANCH [4] = '{2, -1, 3, -1};

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string   test_name = "lock";
  int      seed      = 1;
  real     period_ns = 0.941;
  int      period_ps = 941;
  int      high_ps   = 470;
  bit      failed    = 1'b0;

  longint unsigned rng_state  = 64'h0;
  longint unsigned stream_key = 64'h0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_lane             = 1'b0;
  logic         rst_lane_n           = 1'b0;
  logic         lane_valid           = 1'b0;
  logic [199:0] lane_hard            = '0;
  logic [599:0] lane_mdiff           = '0;
  logic         clk_core             = 1'b0;
  logic         rst_core_n           = 1'b0;
  logic [1:0]   frame_phase          = 2'd0;
  logic         config_valid         = 1'b0;
  logic [11:0]  config_marker_period = 12'd1024;
  logic [1:0]   config_lock_good     = 2'd1;
  logic [1:0]   config_lock_bad      = 2'd2;
  logic [1:0]   config_remainder     = 2'd0;
  logic         config_aligned       = 1'b0;
  logic         clk_scan             = 1'b0;
  logic         test_mode            = 1'b0;
  logic         scan_en              = 1'b0;
  logic [3:0]   scan_in              = '0;

  logic [415:0] pack_word;
  logic [11:0]  pack_flags;
  logic         pack_marker;
  logic         status_running;
  logic         status_locked;
  logic         status_slip;
  logic [3:0]   scan_out;

  rdi_lane dut (
    .clk_lane             (clk_lane),
    .rst_lane_n           (rst_lane_n),
    .lane_valid           (lane_valid),
    .lane_hard            (lane_hard),
    .lane_mdiff           (lane_mdiff),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .frame_phase          (frame_phase),
    .config_valid         (config_valid),
    .config_marker_period (config_marker_period),
    .config_lock_good     (config_lock_good),
    .config_lock_bad      (config_lock_bad),
    .config_remainder     (config_remainder),
    .config_aligned       (config_aligned),
    .pack_word            (pack_word),
    .pack_flags           (pack_flags),
    .pack_marker          (pack_marker),
    .status_running       (status_running),
    .status_locked        (status_locked),
    .status_slip          (status_slip),
    .clk_scan             (clk_scan),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Failure, random numbers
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

  // The time is copied before it is scaled, because Verilator takes
  // $realtime inside an expression of a function as whole nanoseconds.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Core edges sit on a fixed grid. The lane clock has its own phase, which
  // a run may wander, pause or hurry, and it never shares a picosecond with
  // a core edge, so the order of every crossing is known.
  bit     clocks_started = 1'b0;
  bit     core_run       = 1'b1;
  bit     lane_run       = 1'b1;
  longint core_first_ps  = 0;
  longint lane_phase_ps  = 300;
  int     wander_ps        = 0;
  int     wander_target_ps = 0;
  int     wander_rate_ps   = 0;
  int     pause_edges      = 0;
  longint lane_edges       = 0;
  longint core_edges       = 0;

  function automatic longint clear_of_core(input longint t);
    longint offset;
    offset = (t - core_first_ps) % longint'(period_ps);
    if (offset < 0) offset += period_ps;
    if (offset == 0) return t + 1;
    return t;
  endfunction

  function automatic int wander_step();
    int step;
    step = 0;
    if (wander_ps < wander_target_ps) begin
      step = wander_target_ps - wander_ps;
      if (step > wander_rate_ps) step = wander_rate_ps;
    end else if (wander_ps > wander_target_ps) begin
      step = wander_target_ps - wander_ps;
      if (step < -wander_rate_ps) step = -wander_rate_ps;
    end
    wander_ps += step;
    return step;
  endfunction

  initial begin : core_clock
    wait (clocks_started);
    core_first_ps = now_ps() + longint'(period_ps - high_ps);
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      if (core_run) clk_core = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin : lane_clock
    longint next;
    wait (clocks_started);
    next = clear_of_core(now_ps() + lane_phase_ps);
    forever begin
      #(real'(next - now_ps()) / 1000.0);
      if (!lane_run) begin
        wait (lane_run);
        next = clear_of_core(now_ps() + lane_phase_ps);
        continue;
      end
      if (pause_edges > 0) begin
        pause_edges--;
      end else begin
        clk_lane = 1'b1;
        #(real'(high_ps) / 1000.0);
        clk_lane = 1'b0;
      end
      next = clear_of_core(next + period_ps + wander_step());
    end
  end

  initial begin : scan_clock
    wait (clocks_started);
    #2.3;
    forever begin
      clk_scan = 1'b1;
      #(real'(SCAN_PS) / 2000.0);
      clk_scan = 1'b0;
      #(real'(SCAN_PS) / 2000.0);
    end
  end

  // ==========================================================================
  // Transmitted stream
  // ==========================================================================

  // Lane cycle k carries stream symbols 20k to 20k + 19. Symbols are a hash
  // of their index, except where a marker is placed. Grid markers repeat
  // every grid_step symbols; removed ones carry one wrong bit.
  longint emitted      = 0;
  bit     grid_on      = 1'b0;
  longint grid_next    = 0;
  longint grid_step    = 20 * 128;
  int     grid_remove  = 0;
  int     gap          = 0;
  int     metric_mode  = 0;

  longint place_at   [PLACE_LIMIT];
  int     place_flip [PLACE_LIMIT];
  int     place_count = 0;

  task automatic place_marker(input longint at, input int flip);
    if (place_count == PLACE_LIMIT) fail("bench: too many placed markers");
    place_at[place_count]   = at;
    place_flip[place_count] = flip;
    place_count++;
  endtask

  function automatic logic [42:0] stream_symbol(input longint j);
    longint unsigned h;
    logic [9:0]      hard;
    logic [2:0]      rel;
    logic [29:0]     metrics;
    int              weakest;
    h       = mix64(stream_key ^ longint'(j));
    hard    = h[9:0];
    rel     = h[12:10];
    weakest = int'(h[16:13]) % 10;
    for (int i = 0; i < 10; i++) begin
      if (metric_mode == 1) metrics[3*i +: 3] = h[17 + 3*i +: 3];
      else                  metrics[3*i +: 3] = (i == weakest) ? rel : (rel | h[17 + 3*i +: 3]);
    end
    for (int p = 0; p < place_count; p++) begin
      if (j >= place_at[p] && j < place_at[p] + 8) begin
        hard = MARKER[j - place_at[p]];
        if (place_flip[p] >= 0 && j - place_at[p] == place_flip[p] / 10) begin
          hard[place_flip[p] % 10] = ~hard[place_flip[p] % 10];
        end
      end
    end
    return {metrics, 3'b000, hard};
  endfunction

  task automatic next_lane_cycle();
    longint      base;
    logic [42:0] symbol;
    logic [199:0] hard;
    logic [599:0] mdiff;
    int          keep;

    base = emitted * SYMBOLS;
    while (grid_on && grid_next < base + 2 * SYMBOLS) begin
      if (grid_remove > 0) begin
        place_marker(grid_next, random_range(0, 79));
        grid_remove--;
      end else begin
        place_marker(grid_next, -1);
      end
      grid_next += grid_step;
    end

    for (int s = 0; s < SYMBOLS; s++) begin
      symbol = stream_symbol(base + s);
      hard[10*s +: 10]  = symbol[9:0];
      mdiff[30*s +: 30] = symbol[42:13];
    end
    lane_valid <= (gap == 0);
    lane_hard  <= hard;
    lane_mdiff <= mdiff;
    if (gap > 0) gap--;
    emitted++;

    keep = 0;
    for (int p = 0; p < place_count; p++) begin
      if (place_at[p] + 8 > base) begin
        place_at[keep]   = place_at[p];
        place_flip[keep] = place_flip[p];
        keep++;
      end
    end
    place_count = keep;
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // ---- reset synchronisers ----------------------------------------------------
  // With no metastable stage, the synchronised reset is asserted after the
  // second edge once the port has fallen and released after the fourth edge
  // once it has risen. Functional logic uses it from the following edge.
  typedef struct {
    int fall;
    int rise;
    bit view;
  } sync_t;

  sync_t lane_in_lane = '{0, 0, 1'b1};
  sync_t core_in_lane = '{0, 0, 1'b1};
  sync_t lane_in_core = '{0, 0, 1'b1};
  sync_t core_in_core = '{0, 0, 1'b1};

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

  // ---- configuration ----------------------------------------------------------
  typedef struct {
    bit valid;
    int period;
    int good;
    int bad;
  } cfg_t;

  cfg_t   cfg_lane   = '{1'b0, 1024, 1, 2};
  cfg_t   cfg_target = '{1'b0, 1024, 1, 2};
  longint cfg_settle_ps = 0;

  function automatic bit cfg_same(input cfg_t a, input cfg_t b);
    if (a.valid != b.valid) return 1'b0;
    if (!a.valid) return 1'b1;
    return a.period == b.period && a.good == b.good && a.bad == b.bad;
  endfunction

  function automatic cfg_t cfg_inputs();
    cfg_t c;
    c.valid  = config_valid;
    c.period = int'(config_marker_period);
    c.good   = int'(config_lock_good);
    c.bad    = int'(config_lock_bad);
    return c;
  endfunction

  function automatic void cfg_hold_off();
    longint limit;
    limit = now_ps() + longint'(TRANSFER_CYCLES) * period_ps;
    if (cfg_settle_ps < limit) cfg_settle_ps = limit;
  endfunction

  // ---- marker lock ------------------------------------------------------------
  typedef struct {
    int state;
    int offset;
    int counter;
    int period;
    int good;
    int miss;
    bit lock;
    bit marker;
  } lock_t;

  function automatic lock_t lock_step(input lock_t f, input logic [19:0] hits, input cfg_t c);
    bit expected;
    expected = 1'b0;
    if (!c.valid) begin
      f.state  = SEARCH;
      f.good   = 0;
      f.miss   = 0;
      f.lock   = 1'b0;
      f.marker = 1'b0;
      return f;
    end
    if (f.state == SEARCH) begin
      if (hits != '0) begin
        for (int o = SYMBOLS - 1; o >= 0; o--) if (hits[o]) f.offset = o;
        f.counter = 0;
        f.period  = c.period;
        f.good    = 1;
        f.miss    = 0;
        f.state   = (c.good == 0) ? LOCKED : VERIFY;
        expected  = 1'b1;
      end
    end else begin
      f.counter = (f.counter + 1 >= f.period) ? 0 : f.counter + 1;
      if (f.counter == 0) begin
        expected = 1'b1;
        f.period = c.period;
        if (f.state == VERIFY) begin
          if (!hits[f.offset]) begin
            f.state = SEARCH;
          end else begin
            f.good++;
            if (f.good >= c.good + 1) begin
              f.state = LOCKED;
              f.miss  = 0;
            end
          end
        end else if (hits[f.offset]) begin
          f.miss = 0;
        end else begin
          f.miss++;
          if (f.miss >= c.bad + 1) f.state = SEARCH;
        end
      end
    end
    f.lock   = (f.state == LOCKED);
    f.marker = f.lock && expected;
    return f;
  endfunction

  function automatic bit lock_same(input lock_t a, input lock_t b);
    return a.state == b.state && a.offset == b.offset && a.counter == b.counter && a.period == b.period
        && a.good == b.good && a.miss == b.miss && a.lock == b.lock && a.marker == b.marker;
  endfunction

  // ---- lane pipeline ----------------------------------------------------------
  typedef struct {
    logic [CYCLE_BITS-1:0] data;
    bit                    dknown;
    bit                    fknown;
    int                    offset;
    bit                    valid;
    bit                    lock;
    bit                    marker;
  } entry_t;

  lock_t        fsm;
  logic         cap_valid  = 1'b0;
  logic [199:0] cap_hard   = '0;
  logic [599:0] cap_mdiff  = '0;
  logic         part_valid = 1'b0;
  logic [199:0] part_hard  = '0;
  logic [119:0] part_min   = '0;
  logic [19:0]  hit        = '0;
  entry_t       symbol_entry;
  entry_t       eb [DEPTH];
  int           write_pointer = 0;

  int     lock_events [3] = '{default: 0};
  int     hit_cycles      = 0;
  int     expected_count  = 0;
  longint expected_edge   = 0;

  function automatic logic [2:0] min3(input logic [2:0] a, input logic [2:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [2:0] min_of_five(input logic [14:0] metrics);
    logic [2:0] least;
    least = metrics[2:0];
    for (int i = 1; i < 5; i++) least = min3(least, metrics[3*i +: 3]);
    return least;
  endfunction

  function automatic logic [19:0] marker_match(input logic [199:0] current, input logic [199:0] previous);
    logic [399:0] window;
    logic [19:0]  match;
    window = {current, previous};
    for (int o = 0; o < SYMBOLS; o++) begin
      match[o] = 1'b1;
      for (int i = 0; i < 8; i++) if (window[10*(o+i) +: 10] != MARKER[i]) match[o] = 1'b0;
    end
    return match;
  endfunction

  task automatic lane_edge();
    bit    lane_reset;
    bit    write_reset;
    cfg_t  in_use;
    lock_t step_lane;
    lock_t step_target;
    int    previous_state;

    lane_reset  = lane_in_lane.view && !test_mode;
    write_reset = lane_reset || (core_in_lane.view && !test_mode);
    lane_edges++;

    // elastic-buffer write
    if (write_reset) begin
      write_pointer = 0;
    end else begin
      eb[write_pointer % DEPTH] = symbol_entry;
      write_pointer = (write_pointer + 1) % STATES;
    end

    // lane-side configuration
    if (lane_reset) begin
      cfg_lane.valid = 1'b0;
      cfg_target = config_valid ? cfg_inputs() : cfg_lane;
      cfg_hold_off();
    end else if (now_ps() >= cfg_settle_ps) begin
      cfg_lane = cfg_target;
    end

    // marker lock
    previous_state = fsm.state;
    if (lane_reset) begin
      fsm = '{SEARCH, 0, 0, fsm.period, 0, 0, 1'b0, 1'b0};
    end else begin
      step_lane = lock_step(fsm, hit, cfg_lane);
      if (!cfg_same(cfg_lane, cfg_target)) begin
        step_target = lock_step(fsm, hit, cfg_target);
        if (!lock_same(step_lane, step_target)) begin
          fail("bench: a marker decision falls inside a configuration transfer");
        end
      end
      fsm = step_lane;
    end
    if (fsm.state != previous_state) lock_events[fsm.state]++;
    if (hit != '0) hit_cycles++;
    if (!lane_reset && cfg_lane.valid && fsm.counter == 0
        && (previous_state != SEARCH || fsm.state != SEARCH)) begin
      expected_count++;
      expected_edge = lane_edges;
    end

    // reliability stage 2 and the entry fields
    for (int s = 0; s < SYMBOLS; s++) begin
      symbol_entry.data[SYM_WIDTH*s +: SYM_WIDTH] = {min3(part_min[6*s +: 3], part_min[6*s+3 +: 3]), part_hard[10*s +: 10]};
    end
    symbol_entry.dknown = 1'b1;
    symbol_entry.fknown = 1'b1;
    symbol_entry.valid  = lane_reset ? 1'b0 : part_valid;
    symbol_entry.offset = fsm.offset;
    symbol_entry.lock   = fsm.lock;
    symbol_entry.marker = fsm.marker;

    // compare stage
    hit = lane_reset ? '0 : (marker_match(cap_hard, part_hard) & {20{cap_valid && part_valid}});

    // reliability stage 1
    for (int half = 0; half < 2 * SYMBOLS; half++) begin
      part_min[3*half +: 3] = min_of_five(cap_mdiff[15*half +: 15]);
    end
    part_hard  = cap_hard;
    part_valid = lane_reset ? 1'b0 : cap_valid;

    // capture
    cap_hard  = lane_hard;
    cap_mdiff = lane_mdiff;
    cap_valid = lane_reset ? 1'b0 : lane_valid;

    sync_edge(lane_in_lane, rst_lane_n);
    sync_edge(core_in_lane, rst_core_n);
  endtask

  // ---- core pipeline ----------------------------------------------------------
  typedef struct {
    logic [CYCLE_BITS-1:0] data;
    bit                    dknown;
    bit                    fknown;
    int                    offset;
    bit                    oknown;
    bit                    good;
    bit                    marker;
  } stage_t;

  typedef struct {
    logic [SLICE_BITS-1:0] data;
    bit                    dknown;
    bit                    fknown;
    bit                    vknown;
    bit                    valid;
    bit                    marker;
  } slice_t;

  int     wptr_first     = 0;
  int     wptr_seen      = 0;
  int     read_pointer   = 0;
  bit     running        = 1'b0;
  entry_t read_entry;
  bit     read_running   = 1'b0;
  bit     read_read      = 1'b0;
  stage_t delay [3];
  stage_t current;
  stage_t previous;
  stage_t rotated;
  stage_t aligned;
  slice_t history [BRANCHES][3];
  int     remainder_seen = 0;
  int     remainder_old  = 0;
  longint remainder_edge = -100;

  bit                  model_ready  = 1'b0;
  bit                  exp_running  = 1'b0;
  bit                  exp_locked   = 1'b0;
  bit                  exp_slip     = 1'b0;
  bit                  exp_pmarker  = 1'b0;
  bit                  exp_pknown   = 1'b0;
  logic [11:0]         exp_flags    = '0;
  logic [11:0]         exp_fknown   = '0;
  logic [415:0]        exp_word     = '0;
  bit                  exp_dknown [2][4];

  int slips        = 0;
  int starts       = 0;
  int recentres    = 0;
  int words_judged = 0;
  int flags_judged = 0;
  int markers_seen = 0;
  int valid_slices = 0;
  int phases_seen [4] = '{default: 0};

  function automatic stage_t clear_flags(input stage_t s);
    s.good   = 1'b0;
    s.marker = 1'b0;
    s.fknown = 1'b1;
    return s;
  endfunction

  function automatic bit settling_at(input longint cycle);
    return (cycle - remainder_edge) < REMAINDER_SETTLE;
  endfunction

  // While a new remainder settles, stage 1 may pass the entry of either
  // remainder. What both give is known.
  function automatic stage_t either(input stage_t one, input stage_t other);
    stage_t s;
    s = other;
    s.fknown = one.fknown && other.fknown && one.good == other.good && one.marker == other.marker;
    s.dknown = one.dknown && other.dknown && one.data == other.data;
    s.oknown = one.oknown && other.oknown && one.offset == other.offset;
    return s;
  endfunction

  function automatic slice_t slice_of(input stage_t s, input int b, input bit enable);
    slice_t slice;
    slice.data   = s.data[SLICE_BITS*b +: SLICE_BITS];
    slice.dknown = s.dknown;
    slice.fknown = s.fknown;
    slice.vknown = s.fknown || !enable;
    slice.valid  = s.good && enable;
    slice.marker = s.marker;
    return slice;
  endfunction

  function automatic stage_t rotate(input stage_t older, input stage_t newer);
    stage_t out;
    int     o;
    o = newer.offset;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (o + s < SYMBOLS) out.data[SYM_WIDTH*s +: SYM_WIDTH] = older.data[SYM_WIDTH*(o+s) +: SYM_WIDTH];
      else                 out.data[SYM_WIDTH*s +: SYM_WIDTH] = newer.data[SYM_WIDTH*(o+s-SYMBOLS) +: SYM_WIDTH];
    end
    out.dknown = older.dknown && newer.dknown && newer.oknown;
    out.fknown = older.fknown && newer.fknown;
    out.offset = 0;
    out.oknown = 1'b1;
    out.good   = older.good && newer.good;
    out.marker = newer.marker;
    return out;
  endfunction

  task automatic check_outputs();
    logic [SLICE_BITS-1:0] got;
    logic [SLICE_BITS-1:0] want;
    if (scan_out !== 4'h0) fail($sformatf("scan_out is %h", scan_out));
    if (!model_ready) return;
    if (status_running !== exp_running) fail($sformatf("status_running is %b, expected %b", status_running, exp_running));
    if (status_locked !== exp_locked) fail($sformatf("status_locked is %b, expected %b", status_locked, exp_locked));
    if (status_slip !== exp_slip) fail($sformatf("status_slip is %b, expected %b", status_slip, exp_slip));
    if (exp_pknown && pack_marker !== exp_pmarker) begin
      fail($sformatf("pack_marker is %b, expected %b", pack_marker, exp_pmarker));
    end
    for (int i = 0; i < 12; i++) begin
      if (exp_fknown[i]) begin
        flags_judged++;
        if (pack_flags[i] !== exp_flags[i]) begin
          fail($sformatf("pack_flags is %03h, expected %03h (bits judged %03h)", pack_flags, exp_flags, exp_fknown));
        end
      end
    end
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 4; k++) begin
        if (!exp_dknown[w][k]) continue;
        words_judged++;
        got  = pack_word[WORD_BITS*w + SLICE_BITS*k +: SLICE_BITS];
        want = exp_word[WORD_BITS*w + SLICE_BITS*k +: SLICE_BITS];
        if (got !== want) fail($sformatf("pack_word %0d slice %0d is %013h, expected %013h", w, k, got, want));
      end
    end
  endtask

  task automatic core_edge();
    bit     core_reset;
    bit     read_reset;
    int     fill;
    int     phase;
    int     next_phase;
    int     branch;
    stage_t tap [4];
    stage_t selected;
    slice_t newest [BRANCHES];
    slice_t slices [4];

    check_outputs();
    core_edges++;
    core_reset = core_in_core.view && !test_mode;
    read_reset = core_reset || (lane_in_core.view && !test_mode);
    if (core_reset) cfg_hold_off();

    // ---- packer -------------------------------------------------------------
    phase      = int'(frame_phase);
    next_phase = (phase + 1) % 4;
    phases_seen[phase]++;
    for (int b = 0; b < BRANCHES; b++) newest[b] = slice_of(aligned, b, config_aligned);
    exp_word   = 'x;
    exp_flags  = '0;
    exp_fknown = '1;
    for (int w = 0; w < 2; w++) begin
      branch = (w == 0) ? WORD0_BRANCH[next_phase] : WORD1_BRANCH[next_phase];
      for (int k = 0; k < 4; k++) exp_dknown[w][k] = 1'b0;
      if (branch < 0 || core_reset) continue;
      slices[0] = history[branch][2];
      slices[1] = history[branch][1];
      slices[2] = history[branch][0];
      slices[3] = newest[branch];
      for (int k = 0; k < 4; k++) begin
        exp_word[WORD_BITS*w + SLICE_BITS*k +: SLICE_BITS] = slices[k].data;
        exp_dknown[w][k] = slices[k].dknown;
        if (w == 0) begin
          exp_flags[k]  = slices[k].valid;
          exp_fknown[k] = slices[k].vknown;
          if (branch == 0) begin
            exp_flags[4 + k]  = slices[k].marker;
            exp_fknown[4 + k] = slices[k].fknown;
          end
        end else begin
          exp_flags[8 + k]  = slices[k].valid;
          exp_fknown[8 + k] = slices[k].vknown;
        end
        if (slices[k].vknown && slices[k].valid) valid_slices++;
      end
    end
    for (int b = 0; b < BRANCHES; b++) begin
      history[b][2] = history[b][1];
      history[b][1] = history[b][0];
      history[b][0] = newest[b];
      if (core_reset) begin
        for (int k = 0; k < 3; k++) begin
          history[b][k].valid  = 1'b0;
          history[b][k].marker = 1'b0;
          history[b][k].fknown = 1'b1;
          history[b][k].vknown = 1'b1;
        end
      end
    end

    // pack_marker follows the read register
    exp_pknown  = read_entry.fknown || !read_running;
    exp_pmarker = !core_reset && read_running && read_entry.valid && read_entry.lock && read_entry.marker;
    if (core_reset) exp_pknown = 1'b1;
    if (exp_pknown && exp_pmarker) markers_seen++;

    // ---- aligner ------------------------------------------------------------
    aligned = core_reset ? clear_flags(rotated) : rotated;
    rotated = rotate(previous, current);
    if (core_reset) rotated = clear_flags(rotated);

    tap[0].data   = read_entry.data;
    tap[0].dknown = read_read && read_entry.dknown;
    tap[0].fknown = read_entry.fknown || !read_running;
    tap[0].offset = read_entry.offset;
    tap[0].oknown = read_read && read_entry.fknown && read_entry.lock;
    tap[0].good   = read_running && read_entry.valid && read_entry.lock;
    tap[0].marker = read_running && read_entry.marker;
    for (int k = 1; k < 4; k++) tap[k] = delay[k-1];
    if (int'(config_remainder) != remainder_seen) begin
      remainder_old  = settling_at(core_edges) ? -1 : remainder_seen;
      remainder_seen = int'(config_remainder);
      remainder_edge = core_edges;
    end
    selected = tap[remainder_seen];
    if (settling_at(core_edges)) begin
      if (remainder_old < 0) begin
        selected.dknown = 1'b0;
        selected.fknown = 1'b0;
        selected.oknown = 1'b0;
      end else begin
        selected = either(tap[remainder_old], selected);
      end
    end
    previous = core_reset ? clear_flags(current) : current;
    current  = core_reset ? clear_flags(selected) : selected;
    for (int k = 2; k >= 0; k--) begin
      delay[k] = core_reset ? clear_flags(tap[k]) : tap[k];
    end

    // ---- elastic-buffer read side --------------------------------------------
    fill = (wptr_seen - read_pointer + STATES) % STATES;
    if (fill >= STATES / 2) fill -= STATES;
    wptr_seen  = wptr_first;
    wptr_first = write_pointer;
    exp_slip   = 1'b0;
    read_read  = 1'b0;
    if (read_reset) begin
      read_pointer = 0;
      running      = 1'b0;
    end else if (running || fill == 1) begin
      read_entry   = eb[read_pointer % DEPTH];
      read_read    = 1'b1;
      read_pointer = (read_pointer + 1) % STATES;
      if (!running) starts++;
      if (running && (fill < 0 || fill > 2)) begin
        running  = 1'b0;
        exp_slip = 1'b1;
        slips++;
      end else begin
        running = 1'b1;
      end
    end else if (fill != 0) begin
      read_pointer = (read_pointer + fill + STATES) % STATES;
      recentres++;
    end
    read_running = running;
    exp_running  = running;
    exp_locked   = running && read_entry.lock;
    if (running && !read_entry.fknown) fail("bench: read side reads an entry never written");

    if (core_reset && core_in_core.fall >= 2) model_ready = 1'b1;

    sync_edge(core_in_core, rst_core_n);
    sync_edge(lane_in_core, rst_lane_n);
  endtask

  // ---- edges ------------------------------------------------------------------
  // Sequences wait on these, so they run the same in test mode.
  event lane_tick;
  event core_tick;

  // scan_en stays low, so a netlist with stitched chains keeps its function.
  bit phase_random = 1'b0;

  task automatic drive_core();
    if (phase_random) frame_phase <= 2'(random_range(0, 3));
    else              frame_phase <= frame_phase + 2'd1;
    scan_in <= 4'(random_range(0, 15));
  endtask

  always @(posedge clk_core) begin
    if (!test_mode) begin
      core_edge();
      drive_core();
      -> core_tick;
    end
  end

  always @(posedge clk_lane) begin
    if (!test_mode) begin
      lane_edge();
      next_lane_cycle();
      -> lane_tick;
    end
  end

  // In test mode both domains run on clk_scan. The core side samples the
  // write pointer before the lane side moves it, as at any shared edge.
  always @(posedge clk_scan) begin
    if (test_mode) begin
      core_edge();
      lane_edge();
      drive_core();
      next_lane_cycle();
      -> core_tick;
      -> lane_tick;
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic core_wait(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic lane_wait(input int cycles);
    repeat (cycles) @(lane_tick);
  endtask

  // Moves to a time at least 60 ps from every clock edge.
  task automatic step_clear();
    longint t;
    longint core_offset;
    t = now_ps() + 60;
    for (int tries = 0; tries < 400; tries++) begin
      core_offset = (t - core_first_ps) % longint'(period_ps);
      if (core_offset < 0) core_offset += period_ps;
      if (core_offset > 60 && core_offset < period_ps - 60 && lane_clear(t)) break;
      t += 17;
    end
    #(real'(t - now_ps()) / 1000.0);
  endtask

  longint last_lane_rise_ps = 0;
  always @(posedge clk_lane) last_lane_rise_ps = now_ps();

  function automatic bit lane_clear(input longint t);
    longint since;
    since = (t - last_lane_rise_ps) % longint'(period_ps);
    return since > 60 && since < period_ps - 60;
  endfunction

  task automatic set_config(input bit valid, input int period_value, input int good, input int bad);
    if (!cfg_same(cfg_lane, cfg_target)) fail("bench: configuration changed before the last one settled");
    @(core_tick);
    #0.1;
    config_valid         = valid;
    config_marker_period = 12'(period_value);
    config_lock_good     = 2'(good);
    config_lock_bad      = 2'(bad);
    if (valid) begin
      cfg_target = cfg_inputs();
      cfg_hold_off();
    end
  endtask

  task automatic set_aligned(input bit value);
    @(core_tick);
    #0.1;
    config_aligned = value;
  endtask

  task automatic set_remainder(input int m, input bit aligned_after);
    @(core_tick);
    #0.1;
    config_aligned   = 1'b0;
    config_remainder = 2'(m);
    core_wait(8);
    #0.1;
    config_aligned   = aligned_after;
  endtask

  // Marker grid at symbol offset o, the first marker ahead cycles from now.
  task automatic start_grid(input int period_value, input int offset, input int ahead);
    grid_step = longint'(SYMBOLS) * period_value;
    grid_next = (emitted + ahead) * SYMBOLS + offset;
    grid_on   = 1'b1;
  endtask

  // Moves the grid by whole lane cycles and a new symbol offset.
  task automatic move_grid(input int later, input int offset);
    longint cycle;
    cycle     = grid_next / SYMBOLS + later;
    grid_next = cycle * SYMBOLS + offset;
  endtask

  function automatic int grid_offset();
    return int'(grid_next % SYMBOLS);
  endfunction

  // lane cycles until the lane sends the next grid marker
  function automatic longint cycles_to_marker();
    return grid_next / SYMBOLS - emitted;
  endfunction

  // Waits until the lane has just sent a grid marker, so the next decision
  // is almost a period away.
  task automatic after_marker(input int margin);
    int waited;
    waited = 0;
    while (cycles_to_marker() != longint'(grid_step / SYMBOLS) - margin) begin
      if (waited > 5000) fail("bench: no grid marker to wait for");
      @(lane_tick);
      waited++;
    end
  endtask

  task automatic wait_state(input int state, input int limit, input string what);
    int waited;
    waited = 0;
    while (fsm.state != state) begin
      if (waited >= limit) fail($sformatf("%s: lock state %0d after %0d lane cycles", what, fsm.state, waited));
      @(lane_tick);
      waited++;
    end
  endtask

  // Steps to the next expected marker cycle and returns the lock state
  // after it. The state may change only in that cycle.
  task automatic next_expected(input string what, output int state);
    int     held;
    int     count;
    longint start;
    held   = fsm.state;
    count  = expected_count;
    start  = lane_edges;
    while (expected_count == count) begin
      @(lane_tick);
      if (expected_count == count && fsm.state != held) begin
        fail($sformatf("%s: lock state %0d to %0d between expected marker cycles", what, held, fsm.state));
      end
      if (lane_edges - start > 5000) fail($sformatf("%s: no expected marker cycle", what));
    end
    state = fsm.state;
  endtask

  task automatic case_name(input string name);
    $display("%0.3f ns: case %s", $realtime, name);
  endtask

  task automatic wait_locked_output(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(exp_running && exp_locked)) begin
      if (waited >= limit) fail($sformatf("%s: not running and locked after %0d core cycles", what, waited));
      @(core_tick);
      waited++;
    end
  endtask

  task automatic expect_true(input bit condition, input string what);
    if (!condition) fail($sformatf("bench expectation: %s", what));
  endtask

  task automatic pulse_reset(input bit lane, input bit core, input int cycles);
    step_clear();
    if (lane) rst_lane_n = 1'b0;
    if (core) rst_core_n = 1'b0;
    #(real'(cycles * period_ps) / 1000.0);
    step_clear();
    if (lane) rst_lane_n = 1'b1;
    if (core) rst_core_n = 1'b1;
  endtask

  // Resets are low from time zero. Releases the core, loads the
  // configuration, then releases the lane.
  task automatic bring_up(input int period_value, input int good, input int bad, input int offset);
    clocks_started = 1'b1;
    core_wait(12);
    step_clear();
    rst_core_n = 1'b1;
    core_wait(8);
    set_config(1'b1, period_value, good, bad);
    core_wait(TRANSFER_CYCLES);
    step_clear();
    rst_lane_n = 1'b1;
    lane_wait(TRANSFER_CYCLES + 8);
    start_grid(period_value, offset, 20);
    wait_state(LOCKED, (good + 2) * period_value + 60, "first lock");
    wait_locked_output(40, "first lock");
  endtask

  // ==========================================================================
  // Run: lock
  // ==========================================================================

  task automatic test_lock();
    bit any_slip;

    bring_up(128, 1, 2, 7);
    set_aligned(1'b1);
    core_wait(600);
    expect_true(markers_seen >= 3, "pack_marker seen in steady traffic");

    // every remainder, with config_aligned low and high
    for (int m = 0; m < 4; m++) begin
      set_remainder(m, 1'b1);
      core_wait(300);
      set_remainder(m, 1'b0);
      core_wait(60);
    end
    set_remainder(0, 1'b1);

    // fewer misses than N_bad keep lock, N_bad lose it
    after_marker(20);
    grid_remove = 2;
    lane_wait(3 * 128);
    expect_true(fsm.state == LOCKED, "two missing markers keep lock with LOCK_BAD 2");
    grid_remove = 3;
    wait_state(SEARCH, 4 * 128, "three missing markers");
    wait_state(LOCKED, 3 * 128, "relock at the same offset");

    // relock at other offsets, each spanning two lane cycles
    foreach (MARKER[i]) begin
      after_marker(20);
      move_grid(random_range(1, 30), 12 + i);
      wait_state(SEARCH, 4 * 128, "grid moved");
      wait_state(LOCKED, 3 * 128, "relock after a move");
      core_wait(random_range(10, 100));
    end

    // lane_valid gaps inside and outside the marker cycles
    for (int k = 0; k < 8; k++) begin
      lane_wait(random_range(20, 90));
      gap = random_range(1, 3);
    end
    after_marker(20);
    lane_wait(128 - 22);
    gap = 4;
    lane_wait(200);
    wait_state(LOCKED, 6 * 128, "relock after gaps");
    any_slip = slips > 0;
    expect_true(!any_slip, "no slip in the lock run");
    core_wait(300);
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================

  task automatic test_config();
    int good [4] = '{0, 2, 3, 1};
    int bad  [4] = '{3, 0, 1, 2};

    bring_up(160, 0, 1, 3);
    set_aligned(1'b1);
    core_wait(200);

    // every LOCK_GOOD and LOCK_BAD, loaded while locked
    for (int step = 0; step < 4; step++) begin
      after_marker(20);
      set_config(1'b1, 160, good[step], bad[step]);
      lane_wait(TRANSFER_CYCLES + 10);
      after_marker(20);
      grid_remove = bad[step];
      lane_wait((bad[step] + 1) * 160);
      expect_true(fsm.state == LOCKED, "misses below N_bad keep lock");
      after_marker(20);
      grid_remove = bad[step] + 1;
      wait_state(SEARCH, (bad[step] + 2) * 160, "N_bad misses");
      if (good[step] > 0) wait_state(VERIFY, 2 * 160, "verify");
      wait_state(LOCKED, (good[step] + 2) * 160, "lock after N_good");
    end

    // a miss in VERIFY returns to SEARCH
    after_marker(20);
    set_config(1'b1, 160, 2, 0);
    lane_wait(TRANSFER_CYCLES + 10);
    after_marker(20);
    grid_remove = 1;
    wait_state(SEARCH, 2 * 160, "LOCK_BAD 0");
    wait_state(VERIFY, 2 * 160, "first marker");
    grid_remove = 1;
    wait_state(SEARCH, 2 * 160, "miss in VERIFY");
    wait_state(LOCKED, 5 * 160, "lock after a miss in VERIFY");

    // A new period takes effect at the next expected marker, so the period
    // in progress keeps its old length and the grid changes after it.
    after_marker(20);
    set_config(1'b1, 200, 2, 1);
    lane_wait(TRANSFER_CYCLES + 10);
    grid_step = 200 * SYMBOLS;
    lane_wait(3 * 200);
    expect_true(fsm.state == LOCKED, "period 200 from the next expected marker");
    after_marker(20);
    set_config(1'b1, 4095, 1, 0);
    lane_wait(TRANSFER_CYCLES + 10);
    grid_step = 4095 * SYMBOLS;
    lane_wait(200 + 4095 + 40);
    expect_true(fsm.state == LOCKED, "period 4095 from the next expected marker");
    after_marker(20);
    set_config(1'b1, 128, 1, 3);
    lane_wait(TRANSFER_CYCLES + 10);
    grid_step = 128 * SYMBOLS;
    lane_wait(4095 + 3 * 128);
    expect_true(fsm.state == LOCKED, "period 128 from the next expected marker");

    // a period that does not match the grid loses lock
    after_marker(20);
    set_config(1'b1, 130, 1, 0);
    wait_state(SEARCH, 2 * 130 + 10, "period 130 against a grid of 128");
    after_marker(20);
    set_config(1'b1, 128, 1, 3);
    wait_state(LOCKED, 3 * 128, "period 128 again");

    // config_valid low keeps the lane copy; values sent meanwhile are not taken
    after_marker(20);
    set_config(1'b0, 300, 0, 0);
    lane_wait(TRANSFER_CYCLES + 10);
    grid_remove = 3;
    lane_wait(4 * 128);
    expect_true(fsm.state == LOCKED, "LOCK_BAD 3 kept with config_valid low");

    // a lane reset with config_valid low: search waits for the configuration
    after_marker(20);
    pulse_reset(1'b1, 1'b0, 6);
    hit_cycles = 0;
    lane_wait(3 * 128);
    expect_true(fsm.state == SEARCH, "no lock without a lane-side configuration");
    expect_true(hit_cycles > 0, "markers present while the configuration is invalid");
    after_marker(20);
    set_config(1'b1, 128, 1, 2);
    wait_state(LOCKED, 4 * 128, "lock once the configuration arrives");

    // a core reset keeps the lane-side configuration, also with new values
    // held back by config_valid low
    after_marker(20);
    set_config(1'b0, 128, 3, 3);
    pulse_reset(1'b0, 1'b1, 5);
    lane_wait(TRANSFER_CYCLES + 20);
    after_marker(20);
    grid_remove = 3;
    wait_state(SEARCH, 4 * 128, "LOCK_BAD 2 kept over a core reset");
    wait_state(LOCKED, 3 * 128, "relock after a core reset");
    after_marker(20);
    set_config(1'b1, 128, 1, 0);
    lane_wait(TRANSFER_CYCLES + 10);
    after_marker(20);
    grid_remove = 1;
    wait_state(SEARCH, 2 * 128, "LOCK_BAD 0 after config_valid rose");
    wait_state(LOCKED, 3 * 128, "final relock");
    core_wait(200);

    lock_good_lowered();
    lock_good_raised();
    lock_bad_lowered();
    lock_bad_cleared();
    core_wait(200);
  endtask

  // ---- lock counts changed during a count -------------------------------------
  // Each new value is sent just after an expected marker cycle, so it is in
  // the lane well before the next one. Every step must fall exactly one
  // period after the one before, and the outputs follow the model as always.
  task automatic expect_step(input string what, input int state, input int wanted, input longint last);
    expect_true(state == wanted, $sformatf("%s: lock state %0d, expected %0d", what, state, wanted));
    expect_true(expected_edge == last + 128, $sformatf("%s: %0d lane cycles after the last expected marker",
                                                       what, expected_edge - last));
  endtask

  // From LOCKED with LOCK_BAD 0, one missing marker and the next hit leave
  // the lane in VERIFY with one good marker counted.
  task automatic enter_verify(input string what, output longint last);
    int state;
    after_marker(20);
    grid_remove = 1;
    next_expected({what, ", missing marker"}, state);
    expect_true(state == SEARCH, {what, ": one miss with LOCK_BAD 0"});
    next_expected({what, ", first marker"}, state);
    expect_true(state == VERIFY && fsm.good == 1, {what, ": VERIFY after the first marker"});
    last = expected_edge;
  endtask

  // LOCK_GOOD 3 lowered to 1 with two good markers counted: the third locks.
  task automatic lock_good_lowered();
    int     state;
    longint last;
    case_name("lock_good_lowered");
    after_marker(20);
    set_config(1'b1, 128, 3, 0);
    lane_wait(TRANSFER_CYCLES + 10);
    enter_verify("lock_good_lowered", last);
    next_expected("lock_good_lowered, second marker", state);
    expect_step("lock_good_lowered, second marker", state, VERIFY, last);
    expect_true(fsm.good == 2, "lock_good_lowered: two good markers counted");
    last = expected_edge;
    set_config(1'b1, 128, 1, 0);
    next_expected("lock_good_lowered, third marker", state);
    expect_step("lock_good_lowered, third marker", state, LOCKED, last);
    expect_true(status_locked === 1'b0, "lock_good_lowered: status_locked low until the lock reaches the read side");
    wait_locked_output(40, "lock_good_lowered");
    @(negedge clk_core);
    expect_true(status_locked === 1'b1, "lock_good_lowered: status_locked high after the lock");
  endtask

  // LOCK_GOOD 1 raised to 3 with one good marker counted: the fourth locks.
  task automatic lock_good_raised();
    int     state;
    longint last;
    case_name("lock_good_raised");
    after_marker(20);
    set_config(1'b1, 128, 1, 0);
    lane_wait(TRANSFER_CYCLES + 10);
    enter_verify("lock_good_raised", last);
    set_config(1'b1, 128, 3, 0);
    for (int k = 2; k <= 4; k++) begin
      next_expected($sformatf("lock_good_raised, marker %0d", k), state);
      expect_step($sformatf("lock_good_raised, marker %0d", k), state, (k == 4) ? LOCKED : VERIFY, last);
      last = expected_edge;
    end
    wait_locked_output(40, "lock_good_raised");
  endtask

  // Two misses counted with LOCK_BAD 3, then LOCK_BAD lowered to 1 and the
  // next marker missing: lock is lost at that miss.
  task automatic lock_bad_lowered();
    int     state;
    longint last;
    case_name("lock_bad_lowered");
    after_marker(20);
    set_config(1'b1, 128, 0, 3);
    lane_wait(TRANSFER_CYCLES + 10);
    after_marker(20);
    last = expected_edge;
    grid_remove = 3;
    for (int k = 1; k <= 2; k++) begin
      next_expected($sformatf("lock_bad_lowered, miss %0d", k), state);
      expect_step($sformatf("lock_bad_lowered, miss %0d", k), state, LOCKED, last);
      expect_true(fsm.miss == k, $sformatf("lock_bad_lowered: %0d misses counted", k));
      last = expected_edge;
    end
    set_config(1'b1, 128, 0, 1);
    next_expected("lock_bad_lowered, miss 3", state);
    expect_step("lock_bad_lowered, miss 3", state, SEARCH, last);
    expect_true(status_locked === 1'b1, "lock_bad_lowered: status_locked high until the loss reaches the read side");
    last = expected_edge;
    next_expected("lock_bad_lowered, relock", state);
    expect_step("lock_bad_lowered, relock", state, LOCKED, last);
    wait_locked_output(40, "lock_bad_lowered");
  endtask

  // The same two misses and lowered LOCK_BAD, then a hit: the count starts
  // again, so one more miss keeps lock and the second loses it.
  task automatic lock_bad_cleared();
    int     state;
    longint last;
    case_name("lock_bad_cleared");
    after_marker(20);
    set_config(1'b1, 128, 0, 3);
    lane_wait(TRANSFER_CYCLES + 10);
    after_marker(20);
    last = expected_edge;
    grid_remove = 2;
    for (int k = 1; k <= 2; k++) begin
      next_expected($sformatf("lock_bad_cleared, miss %0d", k), state);
      expect_step($sformatf("lock_bad_cleared, miss %0d", k), state, LOCKED, last);
      expect_true(fsm.miss == k, $sformatf("lock_bad_cleared: %0d misses counted", k));
      last = expected_edge;
    end
    set_config(1'b1, 128, 0, 1);
    next_expected("lock_bad_cleared, hit", state);
    expect_step("lock_bad_cleared, hit", state, LOCKED, last);
    expect_true(fsm.miss == 0, "lock_bad_cleared: a hit clears the miss count");
    last = expected_edge;
    grid_remove = 1;
    next_expected("lock_bad_cleared, miss after the hit", state);
    expect_step("lock_bad_cleared, miss after the hit", state, LOCKED, last);
    last = expected_edge;
    grid_remove = 1;
    next_expected("lock_bad_cleared, second miss after the hit", state);
    expect_step("lock_bad_cleared, second miss after the hit", state, SEARCH, last);
    last = expected_edge;
    next_expected("lock_bad_cleared, relock", state);
    expect_step("lock_bad_cleared, relock", state, LOCKED, last);
    wait_locked_output(40, "lock_bad_cleared");
  endtask

  // ==========================================================================
  // Run: slip
  // ==========================================================================

  task automatic test_slip();
    int slips_before;

    bring_up(128, 1, 2, 11);
    set_aligned(1'b1);
    core_wait(100);

    // wander one cycle each way at a few picoseconds a cycle: no slip
    wander_rate_ps   = 3;
    wander_target_ps = period_ps;
    core_wait(period_ps / 3 + 40);
    wander_target_ps = -period_ps;
    core_wait(2 * period_ps / 3 + 40);
    wander_target_ps = 0;
    core_wait(period_ps / 3 + 40);
    expect_true(slips == 0, "wander of one cycle slips nothing");

    // pauses of one and two lane edges, bursts of extra edges
    for (int k = 1; k <= 4; k++) begin
      slips_before = slips;
      pause_edges = k;
      core_wait(60);
      if (k >= 2) expect_true(slips > slips_before, "a pause of two edges or more slips");
      wait_locked_output(6 * 128, "after a pause");
      core_wait(random_range(30, 120));
    end
    for (int k = 1; k <= 3; k++) begin
      slips_before = slips;
      wander_rate_ps   = period_ps / 3;
      wander_target_ps = wander_ps - k * period_ps;
      core_wait(60);
      if (k >= 2) expect_true(slips > slips_before, "a burst of two edges or more slips");
      wait_state(LOCKED, 6 * 128, "lock after a burst");
      wait_locked_output(6 * 128, "after a burst");
      core_wait(random_range(30, 120));
    end

    // a slow lane clock slips over and over, then recovers
    for (int k = 0; k < 40; k++) begin
      pause_edges = 1;
      lane_wait(3);
    end
    wait_state(LOCKED, 8 * 128, "after the slow clock");
    wait_locked_output(6 * 128, "after the slow clock");
    expect_true(recentres > 0, "read side re-centred");
    core_wait(300);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic test_resets();
    bring_up(128, 1, 1, 5);
    set_aligned(1'b1);
    core_wait(100);

    // Lane resets stepped through the write pointer states, config_aligned
    // high. The reset falls within one lane cycle of the state named.
    for (int step = 0; step < 12; step++) begin
      after_marker(10);
      while (write_pointer != step) @(lane_tick);
      pulse_reset(1'b1, 1'b0, 4 + step % 3);
      set_remainder(step % 4, 1'b1);
      wait_state(LOCKED, 4 * 128, "after a lane reset");
      wait_locked_output(3 * 128, "after a lane reset");
      core_wait(random_range(5, 60));
    end

    // core resets through the read pointer states, config_aligned held high
    for (int step = 0; step < 12; step++) begin
      if (step % 3 == 0) set_remainder(random_range(0, 3), 1'b1);
      core_wait(random_range(0, 40));
      while (read_pointer != step) @(core_tick);
      pulse_reset(1'b0, 1'b1, 4 + step % 5);
      wait_locked_output(128, "after a core reset");
      core_wait(random_range(20, 100));
    end

    // The remainder steps up by one right after the last reset edge, so
    // that stage 1 passes one delay register at two edges running. Every
    // flag in the delay line must have been cleared by the reset.
    for (int m = 0; m < 3; m++) begin
      set_remainder(m, 1'b1);
      core_wait(random_range(40, 80));
      pulse_reset(1'b0, 1'b1, 4);
      while (core_in_core.view) @(core_tick);
      #0.1;
      config_remainder = 2'(m + 1);
      wait_locked_output(128, "after a core reset with the remainder stepped");
      core_wait(40);
    end

    // both together, and a long lane reset around a core reset
    after_marker(10);
    pulse_reset(1'b1, 1'b1, 4);
    wait_state(LOCKED, 4 * 128, "after both resets");
    wait_locked_output(4 * 128, "after both resets");
    step_clear();
    rst_lane_n = 1'b0;
    core_wait(10);
    pulse_reset(1'b0, 1'b1, 20);
    core_wait(30);
    after_marker(10);
    step_clear();
    rst_lane_n = 1'b1;
    wait_state(LOCKED, 4 * 128, "after nested resets");
    wait_locked_output(4 * 128, "after nested resets");
    core_wait(200);
  endtask

  // ==========================================================================
  // Run: branches
  // ==========================================================================

  // Random frame phases put every branch into every word, and relocks
  // walk the marker through every symbol offset.
  task automatic test_branches();
    longint double_at;

    bring_up(128, 0, 0, 0);
    set_aligned(1'b1);
    phase_random = 1'b1;
    metric_mode  = 1;
    core_wait(200);
    for (int o = 1; o < SYMBOLS; o++) begin
      after_marker(20);
      move_grid(random_range(-3, 3), o);
      wait_state(SEARCH, 2 * 128, "grid moved");
      wait_state(LOCKED, 3 * 128, $sformatf("lock at offset %0d", o));
      if (o % 5 == 0) set_remainder(o % 4, 1'b1);
      core_wait(random_range(60, 140));
      metric_mode = o % 2;
    end

    // A marker with one wrong bit never hits. Of two whole markers in one
    // window the lower offset is taken.
    after_marker(20);
    grid_on = 1'b0;
    wait_state(SEARCH, 2 * 128, "grid stopped");
    double_at = emitted + 30;
    place_marker((emitted + 10) * SYMBOLS + 1, 33);
    place_marker(double_at * SYMBOLS + 3, -1);
    place_marker(double_at * SYMBOLS + 14, -1);
    wait_state(LOCKED, 60, "two markers in one window");
    expect_true(fsm.offset == 3, "lowest offset taken");
    grid_next = (double_at + 128) * SYMBOLS + 3;
    grid_on   = 1'b1;
    lane_wait(3 * 128);
    expect_true(fsm.state == LOCKED, "grid continues the double marker");
    phase_random = 1'b0;
    core_wait(400);
  endtask

  // ==========================================================================
  // Run: scan
  // ==========================================================================

  // With test_mode high both domains take clk_scan, the synchronised resets
  // stay inactive, and scan_out stays zero.
  task automatic enter_test_mode();
    core_run = 1'b0;
    lane_run = 1'b0;
    #5.0;
    @(negedge clk_scan);
    #1.0;
    test_mode = 1'b1;
  endtask

  task automatic leave_test_mode();
    @(negedge clk_scan);
    #1.0;
    test_mode = 1'b0;
    #2.0;
    core_run = 1'b1;
    lane_run = 1'b1;
  endtask

  task automatic scan_wait(input int cycles);
    repeat (cycles) @(posedge clk_scan);
  endtask

  task automatic test_scan();
    int running_cycles;

    bring_up(128, 1, 2, 9);
    set_aligned(1'b1);
    core_wait(300);

    enter_test_mode();
    scan_wait(300);
    running_cycles = 0;
    repeat (200) begin
      @(posedge clk_scan);
      if (exp_running) running_cycles++;
    end
    expect_true(running_cycles > 100, "partition runs on clk_scan");

    // resets held inactive by test_mode
    @(negedge clk_scan);
    #2.0;
    rst_core_n = 1'b0;
    rst_lane_n = 1'b0;
    scan_wait(12);
    @(negedge clk_scan);
    #2.0;
    rst_core_n = 1'b1;
    rst_lane_n = 1'b1;
    scan_wait(20);
    expect_true(exp_running, "test_mode keeps the resets off");

    // markers removed in test mode lose lock, which returns
    grid_remove = 3;
    wait_state(SEARCH, 4 * 128 + 10, "lock lost in test mode");
    wait_state(LOCKED, 3 * 128, "lock regained in test mode");
    scan_wait(100);

    leave_test_mode();
    core_wait(100);
    wait_state(LOCKED, 6 * 128, "lock after test mode");
    wait_locked_output(6 * 128, "running after test mode");
    core_wait(300);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    realtime limit;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps  = int'(period_ns * 1000.0);
    high_ps    = period_ps / 2;
    rng_state  = mix64(64'h5244_494C_0000_0000 ^ longint'(seed));
    stream_key = random64();
    lane_phase_ps = random_range(60, period_ps - 60);
    fsm = '{SEARCH, 0, 0, 1024, 0, 0, 1'b0, 1'b0};
    symbol_entry = '{'0, 1'b0, 1'b0, 0, 1'b0, 1'b0, 1'b0};
    for (int k = 0; k < DEPTH; k++) eb[k] = symbol_entry;
    read_entry = symbol_entry;
    for (int k = 0; k < 3; k++) delay[k] = '{'0, 1'b0, 1'b0, 0, 1'b0, 1'b0, 1'b0};
    current  = delay[0];
    previous = delay[0];
    rotated  = delay[0];
    aligned  = delay[0];
    for (int b = 0; b < BRANCHES; b++) for (int k = 0; k < 3; k++) history[b][k] = '{'0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    for (int w = 0; w < 2; w++) for (int k = 0; k < 4; k++) exp_dknown[w][k] = 1'b0;
    $display("run %s seed %0d period %0d ps lane phase %0d ps", test_name, seed, period_ps, lane_phase_ps);

    limit = 2000000.0;
    fork
      begin
        #(limit);
        fail("watchdog expired");
      end
    join_none

    case (test_name)
      "lock":     test_lock();
      "config":   test_config();
      "slip":     test_slip();
      "resets":   test_resets();
      "branches": test_branches();
      "scan":     test_scan();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    core_wait(8);
    $display("lane cycles %0d, core cycles %0d, slips %0d, starts %0d, recentres %0d",
             lane_edges, core_edges, slips, starts, recentres);
    $display("judged: %0d slices of words, %0d flag bits, %0d valid slices, %0d markers",
             words_judged, flags_judged, valid_slices, markers_seen);
    $display("FIGURE cycles %0d", core_edges);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

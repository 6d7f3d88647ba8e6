// ============================================================================
// rdi_lane.sv : lane partition top
// ============================================================================

module rdi_lane
  import rdi_pkg::*;
(
  input  logic                      clk_lane,
  input  logic                      rst_lane_n,
  input  logic                      lane_valid,
  input  logic [HARD_BITS-1:0]      lane_hard,
  input  logic [MDIFF_BITS-1:0]     lane_mdiff,
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic [1:0]                frame_phase,
  input  logic                      config_valid,
  input  logic [PERIOD_BITS-1:0]    config_marker_period,
  input  logic [1:0]                config_lock_good,
  input  logic [1:0]                config_lock_bad,
  input  logic [1:0]                config_remainder,
  input  logic                      config_aligned,
  output logic [2*WORD_BITS-1:0]    pack_word,
  output logic [PACK_FLAG_BITS-1:0] pack_flags,
  output logic                      pack_marker,
  output logic                      status_running,
  output logic                      status_locked,
  output logic                      status_slip,
  input  logic                      clk_scan,
  input  logic                      test_mode,
  // Scan ports are connected by the scan insertion step.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                scan_out
);

  logic                   lane_clock;
  logic                   core_clock;

  logic                   lane_reset_in_lane;
  logic                   lane_reset_in_core;
  logic                   core_reset_in_lane;
  logic                   core_reset_in_core;
  logic                   write_reset;
  logic                   read_reset;

  logic                   capture_valid;
  logic [HARD_BITS-1:0]   capture_hard;
  logic [MDIFF_BITS-1:0]  capture_mdiff;
  logic                   partial_valid;
  logic [HARD_BITS-1:0]   partial_hard;
  logic                   symbol_valid;
  logic [CYCLE_BITS-1:0]  symbol_data;

  logic                   lane_config_valid;
  logic [PERIOD_BITS-1:0] lane_marker_period;
  logic [1:0]             lane_lock_good;
  logic [1:0]             lane_lock_bad;

  logic [4:0]             entry_offset;
  logic                   entry_marker;
  logic                   entry_lock;
  logic [ENTRY_BITS-1:0]  write_entry;
  logic [ENTRY_BITS-1:0]  read_entry;
  logic                   read_running;

  logic [CYCLE_BITS-1:0]  align_data;
  logic                   align_valid;
  logic                   align_marker;

  // ---- clocks ----------------------------------------------------------------
  rdi_clock_mux u_clock_mux_lane (
    .clk_func  (clk_lane),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (lane_clock)
  );

  rdi_clock_mux u_clock_mux_core (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  // ---- resets ----------------------------------------------------------------
  // Both resets reach both domains because the elastic buffer holds both
  // pointers at zero while either is asserted.
  rdi_reset_sync u_lane_reset_in_lane (
    .clk       (lane_clock),
    .rst_n     (rst_lane_n),
    .test_mode (test_mode),
    .reset     (lane_reset_in_lane)
  );

  rdi_reset_sync u_lane_reset_in_core (
    .clk       (core_clock),
    .rst_n     (rst_lane_n),
    .test_mode (test_mode),
    .reset     (lane_reset_in_core)
  );

  rdi_reset_sync u_core_reset_in_lane (
    .clk       (lane_clock),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_in_lane)
  );

  rdi_reset_sync u_core_reset_in_core (
    .clk       (core_clock),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_in_core)
  );

  assign write_reset = lane_reset_in_lane || core_reset_in_lane;
  assign read_reset  = lane_reset_in_core || core_reset_in_core;

  // ---- lane domain -----------------------------------------------------------
  rdi_capture u_capture (
    .clk           (lane_clock),
    .reset         (lane_reset_in_lane),
    .lane_valid    (lane_valid),
    .lane_hard     (lane_hard),
    .lane_mdiff    (lane_mdiff),
    .capture_valid (capture_valid),
    .capture_hard  (capture_hard),
    .capture_mdiff (capture_mdiff)
  );

  rdi_reliability u_reliability (
    .clk           (lane_clock),
    .reset         (lane_reset_in_lane),
    .capture_valid (capture_valid),
    .capture_hard  (capture_hard),
    .capture_mdiff (capture_mdiff),
    .partial_valid (partial_valid),
    .partial_hard  (partial_hard),
    .symbol_valid  (symbol_valid),
    .symbol_data   (symbol_data)
  );

  rdi_marker_lock u_marker_lock (
    .clk                  (lane_clock),
    .reset                (lane_reset_in_lane),
    .capture_valid        (capture_valid),
    .capture_hard         (capture_hard),
    .partial_valid        (partial_valid),
    .partial_hard         (partial_hard),
    .config_valid         (lane_config_valid),
    .config_marker_period (lane_marker_period),
    .config_lock_good     (lane_lock_good),
    .config_lock_bad      (lane_lock_bad),
    .entry_offset         (entry_offset),
    .entry_marker         (entry_marker),
    .entry_lock           (entry_lock)
  );

  // ---- configuration crossing ------------------------------------------------
  rdi_lane_config u_config (
    .clk_core             (core_clock),
    .core_reset           (core_reset_in_core),
    .config_valid         (config_valid),
    .config_marker_period (config_marker_period),
    .config_lock_good     (config_lock_good),
    .config_lock_bad      (config_lock_bad),
    .clk_lane             (lane_clock),
    .lane_reset           (lane_reset_in_lane),
    .lane_config_valid    (lane_config_valid),
    .lane_marker_period   (lane_marker_period),
    .lane_lock_good       (lane_lock_good),
    .lane_lock_bad        (lane_lock_bad)
  );

  // ---- elastic buffer --------------------------------------------------------
  assign write_entry = {symbol_valid, entry_lock, entry_marker, entry_offset, symbol_data};

  rdi_elastic_buffer u_eb (
    .clk_lane     (lane_clock),
    .write_reset  (write_reset),
    .write_entry  (write_entry),
    .clk_core     (core_clock),
    .read_reset   (read_reset),
    .read_entry   (read_entry),
    .read_running (read_running),
    .read_locked  (status_locked),
    .read_slip    (status_slip)
  );

  assign status_running = read_running;

  // ---- core domain -----------------------------------------------------------
  rdi_aligner u_aligner (
    .clk              (core_clock),
    .reset            (core_reset_in_core),
    .config_remainder (config_remainder),
    .read_entry       (read_entry),
    .read_running     (read_running),
    .align_data       (align_data),
    .align_valid      (align_valid),
    .align_marker     (align_marker)
  );

  rdi_packer u_packer (
    .clk            (core_clock),
    .reset          (core_reset_in_core),
    .frame_phase    (frame_phase),
    .config_aligned (config_aligned),
    .align_data     (align_data),
    .align_valid    (align_valid),
    .align_marker   (align_marker),
    .read_running   (read_running),
    .read_valid     (read_entry[ENTRY_VALID]),
    .read_lock      (read_entry[ENTRY_LOCK]),
    .read_marker    (read_entry[ENTRY_MARKER]),
    .pack_word      (pack_word),
    .pack_flags     (pack_flags),
    .pack_marker    (pack_marker)
  );

  // ---- scan ------------------------------------------------------------------
  assign scan_out = '0;

endmodule

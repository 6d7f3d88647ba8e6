// ============================================================================
// rdi_pkg.sv : shared sizes and constants
// ============================================================================

package rdi_pkg;

  // ---- lane format ----------------------------------------------------------
  localparam int SYMBOLS        = 20;
  localparam int SYMBOL_BITS    = 10;
  localparam int REL_BITS       = 3;
  localparam int SYM_WIDTH      = SYMBOL_BITS + REL_BITS;
  localparam int HARD_BITS      = SYMBOLS * SYMBOL_BITS;
  localparam int MDIFF_BITS     = HARD_BITS * REL_BITS;
  localparam int CYCLE_BITS     = SYMBOLS * SYM_WIDTH;

  // ---- branches, slices and words -------------------------------------------
  localparam int BRANCHES       = 5;
  localparam int SLICE_SYMBOLS  = 4;
  localparam int SLICE_BITS     = SLICE_SYMBOLS * SYM_WIDTH;
  localparam int WORD_SLICES    = 4;
  localparam int WORD_BITS      = WORD_SLICES * SLICE_BITS;
  localparam int FLAG_BITS      = 2 * WORD_SLICES;
  localparam int PACK_FLAG_BITS = 3 * WORD_SLICES;
  localparam int BANK_BITS      = 256;
  localparam int LINE_WORDS     = 32;

  // ---- elastic buffer -------------------------------------------------------
  // Depth 6 is the only depth from 4 to 6 that holds one lane cycle of phase
  // wander each way; the derivation is in the specification.
  localparam int EB_DEPTH       = 6;
  localparam int EB_STATES      = 2 * EB_DEPTH;
  localparam int EB_PTR_BITS    = 4;
  localparam int EB_START_FILL  = 1;
  localparam int ENTRY_BITS     = CYCLE_BITS + 8;

  // entry fields
  localparam int ENTRY_OFFSET   = CYCLE_BITS;
  localparam int ENTRY_MARKER   = CYCLE_BITS + 5;
  localparam int ENTRY_LOCK     = CYCLE_BITS + 6;
  localparam int ENTRY_VALID    = CYCLE_BITS + 7;

  // ---- alignment marker -----------------------------------------------------
  localparam int MARKER_SYMBOLS = 8;
  localparam logic [MARKER_SYMBOLS*SYMBOL_BITS-1:0] MARKER_PATTERN = {
    10'h1B2, 10'h36D, 10'h098, 10'h2E7,
    10'h15A, 10'h3C1, 10'h0F3, 10'h2A5
  };

  // ---- configuration --------------------------------------------------------
  localparam int PERIOD_BITS        = 12;
  localparam logic [11:0] PERIOD_DEFAULT  = 12'd1024;
  localparam logic [11:0] PERIOD_MINIMUM  = 12'd128;
  localparam logic [1:0]  LOCK_GOOD_DEFAULT = 2'd1;
  localparam logic [1:0]  LOCK_BAD_DEFAULT  = 2'd2;

  // ---- deskew ---------------------------------------------------------------
  // SKEW_MAX is the largest lead at deskew control that lanes within 32
  // cycles of each other at the west ports can show: one cycle of crossing
  // quantization and one of wander since a buffer restart. DESKEW_MAX adds
  // the two cycles that one restart of a lane can move its marker.
  localparam int DESKEW_BITS        = 6;
  localparam int DESKEW_LATEST      = 2;
  localparam int SKEW_MAX           = 34;
  localparam int DESKEW_MAX         = DESKEW_LATEST + SKEW_MAX + 2;
  localparam int HOLDOFF_CYCLES     = 128;
  localparam int ALIGN_DELAY        = 8;

  // ---- lanes and banks ------------------------------------------------------
  localparam int LANES              = 4;
  localparam int BANKS_PER_LANE     = 3;

endpackage

// ============================================================================
// four_state_unreset.sv : rdi_top with rs_frame from a register never reset
// ============================================================================

// Bad input for scripts/four_state.sh, which must fail on it.
module rdi_top_unreset
  import rdi_pkg::*;
(
  input  logic                        clk_lane0,
  input  logic                        rst_lane0_n,
  input  logic                        lane0_valid,
  input  logic [HARD_BITS-1:0]        lane0_hard,
  input  logic [MDIFF_BITS-1:0]       lane0_mdiff,
  input  logic                        clk_lane1,
  input  logic                        rst_lane1_n,
  input  logic                        lane1_valid,
  input  logic [HARD_BITS-1:0]        lane1_hard,
  input  logic [MDIFF_BITS-1:0]       lane1_mdiff,
  input  logic                        clk_lane2,
  input  logic                        rst_lane2_n,
  input  logic                        lane2_valid,
  input  logic [HARD_BITS-1:0]        lane2_hard,
  input  logic [MDIFF_BITS-1:0]       lane2_mdiff,
  input  logic                        clk_lane3,
  input  logic                        rst_lane3_n,
  input  logic                        lane3_valid,
  input  logic [HARD_BITS-1:0]        lane3_hard,
  input  logic [MDIFF_BITS-1:0]       lane3_mdiff,
  output logic [HARD_BITS-1:0]        rs0_sym,
  output logic [SYMBOLS*REL_BITS-1:0] rs0_rel,
  output logic [HARD_BITS-1:0]        rs1_sym,
  output logic [SYMBOLS*REL_BITS-1:0] rs1_rel,
  output logic [HARD_BITS-1:0]        rs2_sym,
  output logic [SYMBOLS*REL_BITS-1:0] rs2_rel,
  output logic [HARD_BITS-1:0]        rs3_sym,
  output logic [SYMBOLS*REL_BITS-1:0] rs3_rel,
  output logic [LANES-1:0]            rs_valid,
  output logic                        rs_frame,
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  input  logic                        clk_core,
  input  logic                        clk_mgmt,
  input  logic                        clk_scan,
  input  logic                        rst_core_n,
  input  logic                        rst_mgmt_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [19:0]                 scan_in,
  output logic [19:0]                 scan_out
);

  logic frame;

  rdi_top u_top (.*, .rs_frame (frame));

  // The flag is held once set and has no reset, so it starts unknown and
  // stays unknown.
  always_ff @(posedge clk_core) begin
    rs_frame <= rs_frame | frame;
  end

endmodule

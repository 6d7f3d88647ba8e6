# ============================================================================
# config.mk : ORFS and stage settings for rdi_top
# ============================================================================

export DESIGN_NAME     = rdi_top
export DESIGN_NICKNAME = rdi_top
export PLATFORM        = asap7

# ---- sources ---------------------------------------------------------------
# The partition and the banks are black boxes taken from their Liberty views.
# The lane RTL is still read, because the front end resolves a black box's
# body before it drops it.
export VERILOG_FILES = rtl/common/rdi_pkg.sv \
                       $(filter-out %/rdi_pkg.sv %/rdi_clock_gate.sv %/rdi_clock_mux.sv,$(sort $(wildcard rtl/common/*.sv))) \
                       flow/common/rdi_clock_gate_asap7.v flow/common/rdi_clock_mux_asap7.v \
                       $(sort $(wildcard rtl/lane/*.sv)) \
                       $(sort $(wildcard rtl/top/*.sv))

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = flow/common/synth.tcl

export SDC_FILE = constraints/rdi_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# ---- macros ----------------------------------------------------------------
# The banks ship a typical view only, which stands in at both corners.
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(LANE_LEF)
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(LANE_LIB_SLOW)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(LANE_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(LANE_LIB_FAST)

# ---- corner and cells ------------------------------------------------------
# The first Vt gives the flops and the tie cells.
export CORNER         = WC
export ASAP7_USE_VT   = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ---- clock gates -----------------------------------------------------------
export CLOCK_GATE_CELL      = ICGx2_ASAP7_75t_SL
export CLOCK_GATE_MIN_FLOPS = 8

# ---- floorplan (um) --------------------------------------------------------
# The die is frozen. The logic region takes what the blocks leave.
export TOP_DIE_WIDTH     = 191.484
export TOP_DIE_HEIGHT    = 569.160
export TOP_WEST_STRIP    = 15.0
export TOP_LOGIC_WIDTH   = 70.0
export TOP_CORE_MARGIN   = 1.08
export TOP_BANK_GAP      = 0.432
export TOP_CHANNEL       = 10.0
export TOP_MACRO_HALO    = 2.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---- scan ------------------------------------------------------------------
# Chains 19:16 are the top's own. Each holds the flops of one clock, so no
# chain crosses between trees. Reset synchroniser flops stay out of the chains.
export SCAN_EXCLUDE_MODULES = rdi_reset_sync
export SCAN_CHAIN_CLOCKS    = clk_core clk_core clk_core clk_mgmt

# ---- spare cells -------------------------------------------------------------
# Twelve cells a cluster and 22 clusters, about 1% of the top's own cells,
# denser at the register block, the deskew control and the bank controllers.
# AO22 stands in for a two-input mux, which the kit lacks.
export SPARE_MASTERS  = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
                        AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R \
                        DFFASRHQNx1_ASAP7_75t_R
export SPARE_CLUSTERS = 4:u_regs 4:u_deskew 6:u_lines*.u_ctrl* 8:*

# ---- partition pin drivers ---------------------------------------------------
# One fixed driver beside each partition control input (flow/top/pin_drivers.tcl),
# so that the four partitions see the same transition there as the one view.
# test_mode is left to the top's own repair: it is held constant in both
# modes, so it has no arc to agree on, and one BUFx4 gave 75 ps at its pin
# against the partition's 40 ps budget (top-14, sign-off's slew check).
export TOP_PIN_DRIVER_CELL  = BUFx4_ASAP7_75t_R
export TOP_PIN_DRIVER_PORTS = A Y
export TOP_PIN_DRIVER_PINS  = config_* frame_phase* rst_core_n scan_en scan_in*

# ---- placement -------------------------------------------------------------
export TOP_PLACE_DENSITY     = 0.55
export TOP_CHANNEL_BLOCKAGES = 0

# ---- power grid (um) -------------------------------------------------------
# Offsets count from the core edge. The east pins leave the M6 tracks of the
# strap pairs free, so the bus crosses the bank column between them.
export PDN_M5_WIDTH   = 0.120
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH   = 5.4
export PDN_M5_OFFSET  = 0.300
export PDN_M6_WIDTH   = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH   = 5.4
export PDN_M6_OFFSET  = 0.513
# Every fourth M7 pair is fed, and the offset puts a fed pair on the
# partitions' pin strap centre, where the partition current enters the grid.
export PDN_M7_WIDTH   = 0.544
export PDN_M7_SPACING = 0.256
export PDN_M7_PITCH   = 5.4
export PDN_M7_OFFSET  = 1.58

# ---- clock tree --------------------------------------------------------------
# Trunk and leaf cells are SLVT, as the core insertion budget needs. Trunk
# columns and the pitch of trunk buffers are in um.
export CTS_BUFFERS             = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER         = BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE        = 20
export CTS_CLUSTER_DIAMETER    = 40
export CLOCK_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_PITCH       = 120
export CLOCK_PARTITION_TRUNK_X = 96
export CLOCK_REGISTER_TRUNK_X  = 122

# Taps are balanced to the latest one within the tolerance (ps) by pad
# buffers of about the given delay (ps), measured again after each round.
export CLOCK_PAD_BUFFER        = BUFx4_ASAP7_75t_SL
export CLOCK_PAD_DELAY         = 21
export CLOCK_BALANCE_TOLERANCE = 8

# Hold is repaired with 10 ps in hand, as in the partition.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ---- routing -----------------------------------------------------------------
export PLACE_DONT_USE_CELLS         = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
export ROUTING_LAYER_ADJUSTMENT     = 0.25
export DETAILED_ROUTE_END_ITERATION = 64

# ---- layout ------------------------------------------------------------------
# The banks have an abstract only, so their outlines stay empty in the GDS.
export ADDITIONAL_GDS  = build/rdi_lane/final/rdi_lane.gds
export GDS_ALLOW_EMPTY = fakeram7_64x256

# ============================================================================
# config.mk : rdi_lane flow settings by stage
# ============================================================================

export DESIGN_NAME     = rdi_lane
export DESIGN_NICKNAME = rdi_lane
export PLATFORM        = asap7

# ---- sources ---------------------------------------------------------------
# The clock gate is read as its cell-level view, never the latch model.
export VERILOG_FILES = rtl/common/rdi_pkg.sv \
                       $(filter-out %/rdi_pkg.sv %/rdi_clock_gate.sv %/rdi_clock_mux.sv,$(sort $(wildcard rtl/common/*.sv))) \
                       flow/common/rdi_clock_gate_asap7.v flow/common/rdi_clock_mux_asap7.v \
                       $(sort $(wildcard rtl/lane/*.sv))

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = flow/common/synth.tcl

export SDC_FILE = constraints/rdi_lane_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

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

# ---- floorplan -------------------------------------------------------------
# The outline was derived at 54% utilization and 1.4:1, counting every
# swappable flop at its scan twin's area, and is frozen since (um).
export PARTITION_DIE_WIDTH  = 71.064
export PARTITION_DIE_HEIGHT = 98.820
export CORE_UTILIZATION     = 54
export CORE_ASPECT_RATIO    = 1.4
export CORE_MARGIN          = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ---- power grid ------------------------------------------------------------
# Offsets count from the core edge. The M6 straps are the supply pins.
export PDN_M5_WIDTH  = 0.120
export PDN_M5_PITCH  = 5.4
export PDN_M5_OFFSET = 0.300
export PDN_M6_WIDTH  = 0.288
export PDN_M6_PITCH  = 5.4
export PDN_M6_OFFSET = 0.513

# ---- placement -------------------------------------------------------------
# Scan flops and clock gates may be resized, so only the platform's pin-access
# bars and the flop without a scan twin stay out of repair.
export PLACE_DENSITY        = 0.65
export PLACE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# ---- scan ------------------------------------------------------------------
# Reset synchroniser flops, which clear asynchronously, stay out of the chains.
# Each chain holds the flops of one clock, named in the order of scan_in[3:0].
export SCAN_EXCLUDE_MODULES = rdi_reset_sync
export SCAN_CHAIN_CLOCKS    = clk_lane clk_lane clk_core clk_core

# ---- spare cells -------------------------------------------------------------
# Twelve cells a cluster and 22 clusters, about 1% of the partition's cells,
# denser at the marker lock and the lane configuration. AO22 stands in for a
# two-input mux, which the kit lacks.
export SPARE_MASTERS  = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
                        AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R \
                        DFFASRHQNx1_ASAP7_75t_R
export SPARE_CLUSTERS = 4:u_marker_lock 3:u_config 15:*

# ---- clock tree --------------------------------------------------------------
export CTS_BUFFERS          = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40

# Hold is repaired with 10 ps in hand, because flat timing reads hold inside
# a partition a few ps worse than the partition alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ---- routing -----------------------------------------------------------------
export ROUTING_LAYER_ADJUSTMENT    = 0.25
export DETAILED_ROUTE_END_ITERATION = 64

# ============================================================================
# top.mk : rdi_top synthesis, floorplan and placement rules
# ============================================================================

TOP_FLOW     := flow/top
TOP_BUILD    := build/rdi_top
TOP_LOGS     := $(TOP_BUILD)/logs
TOP_REPORTS  := $(TOP_BUILD)/reports
TOP_ABSTRACT := $(TOP_BUILD)/abstract
# The top's thread count is fixed, because routing repeats exactly only at one
# count. 13 leaves two cores for the partition's sign-off runs beside it in
# make signoff. (At 8 threads the top's routing and ECO rounds took 3 h on
# the cores of lane-12's build, which routed the partition in half the time
# of 2.0 GHz cores.)
TOP_THREADS  := 13

# ---- partition views ---------------------------------------------------------
# The routed partition's views win once they exist. Until then only synthesis
# can run, on a provisional abstract made from the partition's ports.
LANE_VIEWS    ?= build/rdi_lane/views
LANE_LEF      ?= $(firstword $(wildcard $(LANE_VIEWS)/rdi_lane.lef) $(TOP_ABSTRACT)/rdi_lane.lef)
LANE_LIB_SLOW ?= $(firstword $(wildcard $(LANE_VIEWS)/rdi_lane_slow.lib) $(TOP_ABSTRACT)/rdi_lane_slow.lib)
LANE_LIB_FAST ?= $(firstword $(wildcard $(LANE_VIEWS)/rdi_lane_fast.lib) $(TOP_ABSTRACT)/rdi_lane_fast.lib)
LANE_VIEW_FILES = $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)

$(TOP_ABSTRACT)/rdi_lane.lef: $(TOP_FLOW)/lane_abstract.py rtl/lane/rdi_lane.sv rtl/common/rdi_pkg.sv
	python3 $(TOP_FLOW)/lane_abstract.py --rtl rtl --out $(TOP_ABSTRACT)

$(TOP_ABSTRACT)/rdi_lane_slow.lib $(TOP_ABSTRACT)/rdi_lane_fast.lib: $(TOP_ABSTRACT)/rdi_lane.lef

# The partition's least and most core insertion, pin to register, as its
# views give them (ps). The top's tree aims each clk_core pin that much early.
LANE_INSERTION = LANE_CORE_INSERTION_SLOW="$(shell python3 $(TOP_FLOW)/lane_insertion.py $(LANE_LIB_SLOW))" \
                 LANE_CORE_INSERTION_FAST="$(shell python3 $(TOP_FLOW)/lane_insertion.py $(LANE_LIB_FAST))"

# ---- synthesis ---------------------------------------------------------------
# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so the
# list is given on the command line.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
           NUM_CORES=$(TOP_THREADS) LANE_LEF=$(LANE_LEF) \
           LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) \
           DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/rdi_top/base
TOP_VARS    := $(TOP_BUILD)/orfs/objects/asap7/rdi_top/base/vars.tcl
TOP_SDC     := constraints/rdi_top_func.sdc

TOP_RTL = $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/lane/*.sv) \
          flow/common/synth.tcl flow/common/rdi_clock_gate_asap7.v flow/common/rdi_clock_mux_asap7.v

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_SDC) $(LANE_VIEW_FILES)
	mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	/usr/bin/time -f '%e s elapsed' sh -c "$(TOP_ORFS) do-yosys-canonicalize do-yosys" \
	  > $(TOP_LOGS)/1_synth.log 2>&1
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	mkdir -p $(TOP_BUILD)/synth && cp $@ $(TOP_BUILD)/synth/rdi_top.v
	cp $(TOP_RESULTS)/1_2_registers.txt $(TOP_BUILD)/1_registers.txt
	cp $(TOP_BUILD)/orfs/reports/asap7/rdi_top/base/synth_stat.txt $(TOP_REPORTS)/1_synth_stat.txt

$(TOP_VARS): $(TOP_FLOW)/config.mk $(LANE_VIEW_FILES)
	$(TOP_ORFS) vars > /dev/null

# ---- stages in openroad --------------------------------------------------------
# Each stage reads the database of the stage before and writes its own.
TOP_ENV = ORFS_VARS=$(TOP_VARS) FLOW_SDC=$(TOP_FLOW)/flow_func.sdc $(LANE_INSERTION) \
          LEVEL_BUILD=$(TOP_BUILD) LEVEL_REPORTS=$(TOP_REPORTS) \
          SCAN_REGISTERS=$(TOP_BUILD)/1_registers.txt

TOP_OPENROAD = mkdir -p $(TOP_LOGS) $(TOP_REPORTS) && \
               $(TOP_ENV) $(STAGE_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ /usr/bin/time -f '%e s elapsed' \
               openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

TOP_COMMON = $(TOP_VARS) $(TOP_FLOW)/flow_func.sdc $(TOP_SDC) flow/common/open_stage.tcl

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan_ports.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_LOGS)/2_1_floorplan.log 2>&1

$(TOP_BUILD)/2_2_scan.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/common/scan_swap.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) flow/common/scan_swap.tcl > $(TOP_LOGS)/2_2_scan.log 2>&1

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_scan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_LOGS)/2_3_pdn.log 2>&1

$(TOP_BUILD)/3_1_gpl.odb: $(TOP_BUILD)/2_3_pdn.odb $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/scan_ports.tcl $(TOP_FLOW)/pin_drivers.tcl \
                          flow/common/scan_stitch.tcl flow/common/spare_cells.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/global_place.tcl > $(TOP_LOGS)/3_1_gpl.log 2>&1

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_1_gpl.odb $(TOP_FLOW)/place.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_LOGS)/3_place.log 2>&1

# The picture is drawn by KLayout from instance outlines, because the
# OpenROAD image writer needs a display.
$(TOP_REPORTS)/3_place.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/image.tcl $(TOP_FLOW)/layout_image.py
	STAGE_INPUT=$< STAGE_OUTPUT=$(TOP_BUILD)/3_place_outlines.txt \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/3_place_image.log 2>&1
	$(PYTHON_EXE) $(TOP_FLOW)/layout_image.py $(TOP_BUILD)/3_place_outlines.txt $@ >> $(TOP_LOGS)/3_place_image.log 2>&1

.PHONY: top-abstract top-synth top-floorplan top-scan top-pdn top-gpl top-place top-image top-route-probe top-check

top-abstract: $(TOP_ABSTRACT)/rdi_lane.lef
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-scan: $(TOP_BUILD)/2_2_scan.odb
top-pdn: $(TOP_BUILD)/2_3_pdn.odb
top-gpl: $(TOP_BUILD)/3_1_gpl.odb
top-place: $(TOP_BUILD)/3_place.odb
top-image: $(TOP_REPORTS)/3_place.png

# Global routing of the placed top, to judge congestion in the channels
top-route-probe: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/route_probe.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/route_probe.tcl > $(TOP_LOGS)/3_route_probe.log 2>&1

# ---- checks --------------------------------------------------------------------
# The stage check and the floorplan targets, both on the placed top
top-check: $(TOP_BUILD)/3_place.odb flow/common/check_stage.tcl scripts/check_floorplan.tcl
	$(TOP_ENV) STAGE_INPUT=$< openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	  flow/common/check_stage.tcl > $(TOP_LOGS)/3_place_check.log 2>&1 \
	  || { grep -E 'FAIL|ERROR' $(TOP_LOGS)/3_place_check.log; exit 1; }
	CHECK_LEVEL=rdi_top CHECK_DESIGN=$< CHECK_SETTINGS=$(TOP_VARS) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $(TOP_LOGS)/3_place_floorplan.log 2>&1 \
	  || { grep FAIL $(TOP_LOGS)/3_place_floorplan.log; exit 1; }

# The floorplan and scan targets alone, on the placed top unless
# TOP_CHECK_STAGE names another stage's database
.PHONY: top-floorplan-check top-floorplan-check-fails top-early-check
TOP_CHECK_STAGE ?= 3_place

top-floorplan-check: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb scripts/check_floorplan.tcl
	CHECK_LEVEL=rdi_top CHECK_DESIGN=$< CHECK_SETTINGS=$(TOP_VARS) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# The check must refuse top settings that name three chains, and a globally
# placed top whose chain 17 is cut after its first flop.
TOP_CUT_CHAIN := $(TOP_BUILD)/cases/floorplan_chain_cut.odb

top-floorplan-check-fails: $(TOP_BUILD)/3_1_gpl.odb scripts/check_floorplan.tcl \
                           tests/cases/floorplan_settings_top_chains.tcl tests/cases/floorplan_chain_cut.tcl
	mkdir -p $(TOP_LOGS) $(dir $(TOP_CUT_CHAIN))
	! CHECK_LEVEL=rdi_top CHECK_DESIGN=$< CHECK_SETTINGS=tests/cases/floorplan_settings_top_chains.tcl \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $(TOP_LOGS)/floorplan_check_fails.log 2>&1
	grep -q 'FAIL: SCAN_CHAIN_CLOCKS names 3 chains, the target is 4' $(TOP_LOGS)/floorplan_check_fails.log
	grep FAIL $(TOP_LOGS)/floorplan_check_fails.log
	STAGE_INPUT=$< STAGE_OUTPUT=$(TOP_CUT_CHAIN) CUT_CHAIN=17 \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/floorplan_chain_cut.tcl > $(TOP_LOGS)/floorplan_chain_cut.log 2>&1 \
	  || { tail -3 $(TOP_LOGS)/floorplan_chain_cut.log; exit 1; }
	! CHECK_LEVEL=rdi_top CHECK_DESIGN=$(TOP_CUT_CHAIN) CHECK_SETTINGS=$(TOP_VARS) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $(TOP_LOGS)/floorplan_check_fails_chain.log 2>&1
	grep -q 'FAIL: chain 17 stops at a dead end after ' $(TOP_LOGS)/floorplan_check_fails_chain.log
	grep FAIL $(TOP_LOGS)/floorplan_check_fails_chain.log

# ---- early placement check -------------------------------------------------------
# Before the partition is routed, the top is taken through global placement
# in a build of its own, on views written from the partition's globally
# placed database. Their outline and pins are those of the routed partition,
# but their arcs hold no clock tree and only estimated wiring, so this build
# serves the floorplan check and nothing downstream, and the views keep
# write_timing_model's own margins and arcs (VIEW_ARCS=model).
TOP_EARLY_BUILD := build/rdi_top_early
TOP_EARLY_VIEWS := $(TOP_EARLY_BUILD)/lane_views

$(TOP_EARLY_VIEWS)/rdi_lane_%.lib: $(LANE_BUILD)/3_1_gpl.odb $(LANE_VIEW_INPUTS)
	mkdir -p $(TOP_EARLY_BUILD)/logs
	ORFS_VARS=$(LANE_VARS) STAGE_INPUT=$< VIEW_SDC=$(LANE_VIEW_SDC) VIEW_DIR=$(TOP_EARLY_VIEWS) VIEW_CORNER=$* VIEW_ARCS=model \
	  /usr/bin/time -f '%e s elapsed' openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(LANE_FLOW)/views.tcl \
	  > $(TOP_EARLY_BUILD)/logs/lane_views_$*.log 2>&1

$(TOP_EARLY_VIEWS)/rdi_lane.lef: $(TOP_EARLY_VIEWS)/rdi_lane_slow.lib

top-early-check: $(TOP_EARLY_VIEWS)/rdi_lane.lef $(TOP_EARLY_VIEWS)/rdi_lane_slow.lib $(TOP_EARLY_VIEWS)/rdi_lane_fast.lib
	$(MAKE) --no-print-directory TOP_BUILD=$(TOP_EARLY_BUILD) LANE_LEF=$(TOP_EARLY_VIEWS)/rdi_lane.lef \
	  LANE_LIB_SLOW=$(TOP_EARLY_VIEWS)/rdi_lane_slow.lib LANE_LIB_FAST=$(TOP_EARLY_VIEWS)/rdi_lane_fast.lib \
	  TOP_CHECK_STAGE=3_1_gpl top-floorplan-check top-floorplan-check-fails

# ---- clock tree ----------------------------------------------------------------
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_trunk.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_LOGS)/4_cts.log 2>&1

.PHONY: top-cts
top-cts: $(TOP_BUILD)/4_cts.odb

# ---- routing and outputs -------------------------------------------------------
$(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_4_eco_shift.odb \
  $(TOP_BUILD)/5_5_eco_close.odb $(TOP_BUILD)/5_6_drc.odb $(TOP_BUILD)/6_final.odb: \
  private STAGE_ENV = CLOCK_TREE_BUILT=1 LEVEL_RESULTS=$(TOP_RESULTS)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb flow/common/global_route.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) flow/common/global_route.tcl > $(TOP_LOGS)/5_1_grt.log 2>&1

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/common/detail_route.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) flow/common/detail_route.tcl > $(TOP_LOGS)/5_2_route.log 2>&1

# Slew and hold repaired on extracted wiring, the functional mode first
$(TOP_BUILD)/%.spef: $(TOP_BUILD)/%.odb flow/common/extract.tcl
	ORFS_VARS=$(TOP_VARS) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/common/extract.tcl > $(TOP_LOGS)/$*_extract.log 2>&1

# Pins that lose their access points in one round are rerouted up front in
# the later rounds (eco.tcl).
TOP_ACCESS_PINS := $(TOP_BUILD)/eco_access_pins.txt

# The first round also gives a bank clock pin a buffer of its own where the
# registers on its leaf read more than 60 ps of clock slew at SS (top-15:
# 68.1 ps at SS, 60.3 ps at TT against sign-off's 60 ps, where a bank's
# 25 fF loaded the far end of a register leaf; flow/common/eco.tcl). It does
# so in the first round, so that the two rounds after it repair hold at the
# bank's inputs, whose clock comes later, on routed wiring: done in the
# closing round, the new clock nets were judged on their global routes, and
# two of u_lines1.u_bank0's inputs missed hold by 2.5 and 2.1 ps once routed
# (top-16, the flow's final report).
$(TOP_BUILD)/5_3_eco.odb: private STAGE_ENV += ECO_MODE=func STAGE_SPEF=$(TOP_BUILD)/5_2_route.spef \
                                       ECO_ACCESS_PINS=$(TOP_ACCESS_PINS) ECO_INPUT_DRC=$(TOP_REPORTS)/5_2_route_drc.rpt \
                                       ECO_MACRO_CLOCK_SLEW=60 ECO_MACRO_CLOCK_BUFFER=BUFx8_ASAP7_75t_SL \
                                       ECO_MACRO_CLOCK_MASTERS=fakeram7_64x256
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef flow/common/eco.tcl $(TOP_COMMON)
	rm -f $(TOP_ACCESS_PINS)
	$(TOP_OPENROAD) flow/common/eco.tcl > $(TOP_LOGS)/5_3_eco.log 2>&1

# The shift round also moves the clk_mgmt reset synchroniser beside the
# other sinks of its clock leaf (top-6: 109 ps of clock slew at TT there),
# and lane 3's bank A chip-enable register, which sat 9 um past its leaf's
# bank clock pin (top-10: 61.9 ps at TT against 60),
# and holds the scan inputs with 20 ps more margin (top-6: scan_in[0] was
# 4.6 ps short at sign-off after a 5 ps margin on the flow's extraction).
# Its margin is 10 ps, since the closing round's routing moved a repaired
# shift path by 5.3 ps, to -0.3 ps at u_lane1/frame_phase[1] (top-7).
$(TOP_BUILD)/5_4_eco_shift.odb: private STAGE_ENV += ECO_MODE=shift FLOW_SDC=constraints/rdi_top_shift.sdc \
                                            STAGE_SPEF=$(TOP_BUILD)/5_3_eco.spef ECO_MAX_SLEW=320 \
                                            ECO_ACCESS_PINS=$(TOP_ACCESS_PINS) ECO_INPUT_DRC=$(TOP_REPORTS)/5_3_eco_drc.rpt \
                                            ECO_NEAR_CLOCK_SINKS='u_reset_sync_mgmt.meta_reg u_reset_sync_mgmt.hold_reg u_lines3.u_ctrl0.ce_reg' \
                                            ECO_INPUT_HOLD_MARGIN='clk_scan 20 scan_in*' ECO_HOLD_MARGIN=10
$(TOP_BUILD)/5_4_eco_shift.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef flow/common/eco.tcl \
                                constraints/rdi_top_shift.sdc $(TOP_COMMON)
	$(TOP_OPENROAD) flow/common/eco.tcl > $(TOP_LOGS)/5_4_eco_shift.log 2>&1

# A closing functional round after the shift round, on sign-off's own
# functional constraints: the shift round's rerouting took scan_out[13]
# from +33.2 ps to -14.5 ps of setup in func (top-6). With scan_en held by
# case analysis as in sign-off, setup repair leaves alone the scan_en paths
# that the flow's functional constraints time for hold repair only. Its hold
# margin is 10 ps, as the shift round's, since a round judges the rewired
# nets on their global routes before they are routed (doc/constraints.rst,
# section 7).
$(TOP_BUILD)/5_5_eco_close.odb: private STAGE_ENV += ECO_MODE=func FLOW_SDC=constraints/rdi_top_func.sdc \
                                            STAGE_SPEF=$(TOP_BUILD)/5_4_eco_shift.spef \
                                            ECO_ACCESS_PINS=$(TOP_ACCESS_PINS) ECO_HOLD_MARGIN=10 \
                                            ECO_INPUT_DRC=$(TOP_REPORTS)/5_4_eco_shift_drc.rpt
$(TOP_BUILD)/5_5_eco_close.odb: $(TOP_BUILD)/5_4_eco_shift.odb $(TOP_BUILD)/5_4_eco_shift.spef flow/common/eco.tcl \
                                constraints/rdi_top_func.sdc $(TOP_COMMON)
	$(TOP_OPENROAD) flow/common/eco.tcl > $(TOP_LOGS)/5_5_eco_close.log 2>&1

# Nets that the closing round left with routing violations are routed again.
$(TOP_BUILD)/5_6_drc.odb: private STAGE_ENV += DRC_REPORT=$(TOP_REPORTS)/5_5_eco_close_drc.rpt
$(TOP_BUILD)/5_6_drc.odb: $(TOP_BUILD)/5_5_eco_close.odb flow/common/drc_repair.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) flow/common/drc_repair.tcl > $(TOP_LOGS)/5_6_drc.log 2>&1

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_6_drc.odb flow/common/finish.tcl $(TOP_COMMON)
	mkdir -p $(TOP_RESULTS)
	$(TOP_OPENROAD) flow/common/finish.tcl > $(TOP_LOGS)/6_final.log 2>&1

# The flow's own stream-out merges the cell, bank and partition layouts.
$(TOP_BUILD)/final/rdi_top.gds: $(TOP_BUILD)/6_final.odb build/rdi_lane/final/rdi_lane.gds
	$(TOP_ORFS) do-gds > $(TOP_LOGS)/6_gds.log 2>&1
	mkdir -p $(dir $@)
	cp $(TOP_RESULTS)/6_final.gds $@
	cp $< $(TOP_BUILD)/final/rdi_top.odb
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final/rdi_top.v

.PHONY: top-grt top-route top-eco top-final top-gds
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_5_eco_close.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/final/rdi_top.gds

# ---- routed layout picture -----------------------------------------------------
$(TOP_REPORTS)/6_final.png: $(TOP_BUILD)/final/rdi_top.gds flow/common/gds_image.py
	$(PYTHON_EXE) flow/common/gds_image.py $< $@ --width 700 \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(TOP_LOGS)/6_final_image.log 2>&1

.PHONY: top-routed-image
top-routed-image: $(TOP_REPORTS)/6_final.png

# ---- global-route demand picture -----------------------------------------------
$(TOP_REPORTS)/5_1_congestion.png: $(TOP_BUILD)/5_1_grt.odb flow/common/congestion_image.py
	$(PYTHON_EXE) flow/common/congestion_image.py $(TOP_BUILD)/5_1_grt.guide $@ \
	  --die $(shell awk '/^export TOP_DIE_(WIDTH|HEIGHT) /{print $$4}' $(TOP_FLOW)/config.mk) \
	  > $(TOP_LOGS)/5_1_congestion.log 2>&1

.PHONY: top-congestion-image
top-congestion-image: $(TOP_REPORTS)/5_1_congestion.png

# ---- spare-cell table ----------------------------------------------------------
$(TOP_BUILD)/final/spare_cells.txt: $(TOP_BUILD)/6_final.odb flow/common/spare_table.tcl
	mkdir -p $(dir $@)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ openroad -no_init -no_splash -threads 1 -exit flow/common/spare_table.tcl \
	  > $(TOP_LOGS)/6_spare_table.log 2>&1 || { tail -3 $(TOP_LOGS)/6_spare_table.log; exit 1; }

.PHONY: top-spare-table
top-spare-table: $(TOP_BUILD)/final/spare_cells.txt

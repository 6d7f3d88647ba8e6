# ============================================================================
# lane.mk : rdi_lane synthesis, floorplan and placement rules
# ============================================================================

LANE_FLOW    := flow/lane
LANE_BUILD   := build/rdi_lane
LANE_LOGS    := $(LANE_BUILD)/logs
LANE_REPORTS := $(LANE_BUILD)/reports
# The partition's thread count is fixed, because routing repeats exactly only
# at one count. It is built alone in make signoff, before the top.
LANE_THREADS := 7

# ---- synthesis ---------------------------------------------------------------
# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so the
# list is given on the command line.
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(LANE_FLOW)/config.mk WORK_HOME=$(LANE_BUILD)/orfs \
            NUM_CORES=$(LANE_THREADS) \
            DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

LANE_RESULTS := $(LANE_BUILD)/orfs/results/asap7/rdi_lane/base
LANE_VARS    := $(LANE_BUILD)/orfs/objects/asap7/rdi_lane/base/vars.tcl
LANE_SDC     := constraints/rdi_lane_func.sdc

LANE_RTL = $(wildcard rtl/common/*.sv rtl/lane/*.sv) \
           flow/common/synth.tcl flow/common/rdi_clock_gate_asap7.v flow/common/rdi_clock_mux_asap7.v

$(LANE_BUILD)/1_synth.v: $(LANE_RTL) $(LANE_FLOW)/config.mk
	mkdir -p $(LANE_LOGS) $(LANE_REPORTS)
	/usr/bin/time -f '%e s elapsed' sh -c "$(LANE_ORFS) do-yosys-canonicalize do-yosys" \
	  > $(LANE_LOGS)/1_synth.log 2>&1
	cp $(LANE_RESULTS)/1_2_yosys.v $@
	mkdir -p $(LANE_BUILD)/synth && cp $@ $(LANE_BUILD)/synth/rdi_lane.v
	cp $(LANE_RESULTS)/1_2_registers.txt $(LANE_BUILD)/1_registers.txt
	cp $(LANE_BUILD)/orfs/reports/asap7/rdi_lane/base/synth_stat.txt $(LANE_REPORTS)/1_synth_stat.txt

$(LANE_VARS): $(LANE_FLOW)/config.mk
	$(LANE_ORFS) vars > /dev/null

# ---- stages in openroad --------------------------------------------------------
# Each stage reads the database of the stage before and writes its own.
LANE_ENV = ORFS_VARS=$(LANE_VARS) FLOW_SDC=$(LANE_FLOW)/flow_func.sdc \
           LEVEL_BUILD=$(LANE_BUILD) LEVEL_REPORTS=$(LANE_REPORTS) \
           SCAN_REGISTERS=$(LANE_BUILD)/1_registers.txt

LANE_OPENROAD = mkdir -p $(LANE_LOGS) $(LANE_REPORTS) && \
                $(LANE_ENV) $(STAGE_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ /usr/bin/time -f '%e s elapsed' \
                openroad -no_init -no_splash -threads $(LANE_THREADS) -exit

LANE_COMMON = $(LANE_VARS) $(LANE_FLOW)/flow_func.sdc $(LANE_SDC) flow/common/open_stage.tcl

$(LANE_BUILD)/2_1_floorplan.odb: $(LANE_BUILD)/1_synth.v $(LANE_FLOW)/floorplan.tcl $(LANE_COMMON)
	$(LANE_OPENROAD) $(LANE_FLOW)/floorplan.tcl > $(LANE_LOGS)/2_1_floorplan.log 2>&1

$(LANE_BUILD)/2_2_pdn.odb: $(LANE_BUILD)/2_1_floorplan.odb $(LANE_FLOW)/pdn.tcl $(LANE_COMMON)
	$(LANE_OPENROAD) $(LANE_FLOW)/pdn.tcl > $(LANE_LOGS)/2_2_pdn.log 2>&1

$(LANE_BUILD)/2_3_scan.odb: $(LANE_BUILD)/2_2_pdn.odb flow/common/scan_swap.tcl $(LANE_COMMON)
	$(LANE_OPENROAD) flow/common/scan_swap.tcl > $(LANE_LOGS)/2_3_scan.log 2>&1

$(LANE_BUILD)/3_1_gpl.odb: $(LANE_BUILD)/2_3_scan.odb $(LANE_FLOW)/global_place.tcl flow/common/scan_stitch.tcl \
                          flow/common/spare_cells.tcl $(LANE_COMMON)
	$(LANE_OPENROAD) $(LANE_FLOW)/global_place.tcl > $(LANE_LOGS)/3_1_gpl.log 2>&1

$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/3_1_gpl.odb $(LANE_FLOW)/place.tcl $(LANE_COMMON)
	$(LANE_OPENROAD) $(LANE_FLOW)/place.tcl > $(LANE_LOGS)/3_place.log 2>&1

# After the tree every stage reads the constraints against the built tree.
$(LANE_BUILD)/5_1_grt.odb $(LANE_BUILD)/5_2_route.odb $(LANE_BUILD)/5_3_eco.odb $(LANE_BUILD)/5_4_eco_shift.odb \
  $(LANE_BUILD)/5_5_drc.odb $(LANE_BUILD)/6_final.odb: \
  private STAGE_ENV = CLOCK_TREE_BUILT=1 LEVEL_RESULTS=$(LANE_RESULTS)

$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/3_place.odb $(LANE_FLOW)/cts.tcl $(LANE_COMMON)
	$(LANE_OPENROAD) $(LANE_FLOW)/cts.tcl > $(LANE_LOGS)/4_cts.log 2>&1

$(LANE_BUILD)/5_1_grt.odb: $(LANE_BUILD)/4_cts.odb flow/common/global_route.tcl $(LANE_COMMON)
	$(LANE_OPENROAD) flow/common/global_route.tcl > $(LANE_LOGS)/5_1_grt.log 2>&1

$(LANE_BUILD)/5_2_route.odb: $(LANE_BUILD)/5_1_grt.odb flow/common/detail_route.tcl $(LANE_COMMON)
	$(LANE_OPENROAD) flow/common/detail_route.tcl > $(LANE_LOGS)/5_2_route.log 2>&1

# Slew and hold repaired on extracted wiring, the functional mode first
LANE_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
$(LANE_BUILD)/%.spef: $(LANE_BUILD)/%.odb flow/common/extract.tcl
	ORFS_VARS=$(LANE_VARS) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  openroad -no_init -no_splash -threads $(LANE_THREADS) -exit flow/common/extract.tcl > $(LANE_LOGS)/$*_extract.log 2>&1

# The ECO rounds stop routing after 12 iterations, because the routing repair
# stage after the shift round reroutes each net that is left with a violation
# (flow/common/eco.tcl, ECO_ROUTE_END_ITERATION).
LANE_ECO_ROUTE_END_ITERATION := 12

# Pins that lost their access points in the ECO rounds of earlier builds are
# rerouted up front (eco.tcl, ECO_ACCESS_PINS): at lane-7 and lane-8,
# u_aligner.previous_data[10]_reg/D stopped the router in each round that
# routed (DRT-1231), and the retry rerouted the whole partition. The list
# starts from flow/lane/eco_access_pins.txt, and a round appends to the
# build's copy.
LANE_ACCESS_PINS := $(LANE_BUILD)/eco_access_pins.txt

$(LANE_BUILD)/5_3_eco.odb: private STAGE_ENV += ECO_MODE=func STAGE_SPEF=$(LANE_BUILD)/5_2_route.spef \
                           ECO_DELAY_CELLS='$(LANE_DELAY_CELLS)' ECO_INPUT_DRC=$(LANE_REPORTS)/5_2_route_drc.rpt \
                           ECO_ROUTE_END_ITERATION=$(LANE_ECO_ROUTE_END_ITERATION) ECO_ACCESS_PINS=$(LANE_ACCESS_PINS)
$(LANE_BUILD)/5_3_eco.odb: $(LANE_BUILD)/5_2_route.odb $(LANE_BUILD)/5_2_route.spef flow/common/eco.tcl \
                           $(LANE_FLOW)/eco_access_pins.txt $(LANE_COMMON)
	cp $(LANE_FLOW)/eco_access_pins.txt $(LANE_ACCESS_PINS)
	$(LANE_OPENROAD) flow/common/eco.tcl > $(LANE_LOGS)/5_3_eco.log 2>&1

$(LANE_BUILD)/5_4_eco_shift.odb: private STAGE_ENV += ECO_MODE=shift FLOW_SDC=constraints/rdi_lane_shift.sdc \
                                             STAGE_SPEF=$(LANE_BUILD)/5_3_eco.spef ECO_DELAY_CELLS='$(LANE_DELAY_CELLS)' \
                                             ECO_INPUT_DRC=$(LANE_REPORTS)/5_3_eco_drc.rpt \
                                             ECO_ROUTE_END_ITERATION=$(LANE_ECO_ROUTE_END_ITERATION) \
                                             ECO_ACCESS_PINS=$(LANE_ACCESS_PINS)
$(LANE_BUILD)/5_4_eco_shift.odb: $(LANE_BUILD)/5_3_eco.odb $(LANE_BUILD)/5_3_eco.spef flow/common/eco.tcl \
                                 constraints/rdi_lane_shift.sdc $(LANE_COMMON)
	$(LANE_OPENROAD) flow/common/eco.tcl > $(LANE_LOGS)/5_4_eco_shift.log 2>&1

# Nets that the shift round left with routing violations are routed again.
$(LANE_BUILD)/5_5_drc.odb: private STAGE_ENV += DRC_REPORT=$(LANE_REPORTS)/5_4_eco_shift_drc.rpt
$(LANE_BUILD)/5_5_drc.odb: $(LANE_BUILD)/5_4_eco_shift.odb flow/common/drc_repair.tcl $(LANE_COMMON)
	$(LANE_OPENROAD) flow/common/drc_repair.tcl > $(LANE_LOGS)/5_5_drc.log 2>&1

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/5_5_drc.odb flow/common/finish.tcl $(LANE_COMMON)
	mkdir -p $(LANE_RESULTS)
	$(LANE_OPENROAD) flow/common/finish.tcl > $(LANE_LOGS)/6_final.log 2>&1

# The flow's own stream-out merges the cell layouts into the final DEF.
$(LANE_BUILD)/final/rdi_lane.gds: $(LANE_BUILD)/6_final.odb
	$(LANE_ORFS) do-gds > $(LANE_LOGS)/6_gds.log 2>&1
	mkdir -p $(dir $@)
	cp $(LANE_RESULTS)/6_final.gds $@
	cp $< $(LANE_BUILD)/final/rdi_lane.odb
	cp $(LANE_RESULTS)/6_final.v $(LANE_BUILD)/final/rdi_lane.v

.PHONY: lane-synth lane-floorplan lane-pdn lane-scan lane-gpl lane-place
.PHONY: lane-cts lane-grt lane-route lane-eco lane-final lane-gds

lane-cts: $(LANE_BUILD)/4_cts.odb
lane-grt: $(LANE_BUILD)/5_1_grt.odb
lane-route: $(LANE_BUILD)/5_2_route.odb
lane-eco: $(LANE_BUILD)/5_4_eco_shift.odb
lane-final: $(LANE_BUILD)/6_final.odb
lane-gds: $(LANE_BUILD)/final/rdi_lane.gds

lane-synth: $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_1_floorplan.odb
lane-pdn: $(LANE_BUILD)/2_2_pdn.odb
lane-scan: $(LANE_BUILD)/2_3_scan.odb
lane-gpl: $(LANE_BUILD)/3_1_gpl.odb
lane-place: $(LANE_BUILD)/3_place.odb

# ---- checks --------------------------------------------------------------------
# lane-gpl-check runs the flow through global placement and fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an open supply pin, and on any floorplan or scan target missed.
LANE_CHECK = $(LANE_ENV) STAGE_INPUT=$< /usr/bin/time -f '%e s elapsed' \
             openroad -no_init -no_splash -threads $(LANE_THREADS) -exit

.PHONY: lane-gpl-check lane-gpl-check-fails lane-floorplan-check lane-floorplan-check-fails

lane-gpl-check: $(LANE_BUILD)/3_1_gpl.odb flow/common/check_stage.tcl scripts/check_floorplan.tcl
	$(LANE_CHECK) flow/common/check_stage.tcl > $(LANE_LOGS)/3_1_gpl_check.log 2>&1 \
	  || { grep -E 'FAIL|ERROR' $(LANE_LOGS)/3_1_gpl_check.log; exit 1; }
	CHECK_LEVEL=rdi_lane CHECK_DESIGN=$< CHECK_SETTINGS=$(LANE_VARS) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $(LANE_LOGS)/3_1_gpl_floorplan.log 2>&1 \
	  || { grep FAIL $(LANE_LOGS)/3_1_gpl_floorplan.log; exit 1; }

# The stage check must stop on a constraint that names no register.
lane-gpl-check-fails: $(LANE_BUILD)/3_1_gpl.odb flow/common/check_stage.tcl tests/cases/stage_check_unmatched.sdc
	! $(LANE_ENV) FLOW_SDC=tests/cases/stage_check_unmatched.sdc STAGE_INPUT=$< \
	  openroad -no_init -no_splash -threads $(LANE_THREADS) -exit flow/common/check_stage.tcl \
	  > $(LANE_LOGS)/stage_check_fails.log 2>&1
	grep -A2 'FLW-0110' $(LANE_LOGS)/stage_check_fails.log

lane-floorplan-check: $(LANE_BUILD)/3_place.odb scripts/check_floorplan.tcl
	CHECK_LEVEL=rdi_lane CHECK_DESIGN=$< CHECK_SETTINGS=$(LANE_VARS) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# The check must refuse lane settings that route on M7.
lane-floorplan-check-fails: $(LANE_BUILD)/3_1_gpl.odb scripts/check_floorplan.tcl tests/cases/floorplan_settings_m7.tcl
	! CHECK_LEVEL=rdi_lane CHECK_DESIGN=$< CHECK_SETTINGS=tests/cases/floorplan_settings_m7.tcl \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $(LANE_LOGS)/floorplan_check_fails.log 2>&1
	grep -q 'FAIL: MAX_ROUTING_LAYER is M7, the target is M6' $(LANE_LOGS)/floorplan_check_fails.log
	grep FAIL $(LANE_LOGS)/floorplan_check_fails.log

# ---- hand-off views ------------------------------------------------------------
# Written from the routed partition with its extracted wiring, one corner a
# session, because with several corners loaded the fast view takes the slow
# clock-to-output.
LANE_VIEW_DIR := $(LANE_BUILD)/views
LANE_VIEW_SDC := constraints/rdi_lane_views.sdc

LANE_VIEW_INPUTS := $(LANE_FLOW)/views.tcl flow/common/view_arcs.tcl $(LANE_VIEW_SDC) constraints/rdi_view_transitions.tsv

$(LANE_VIEW_DIR)/rdi_lane_%.lib: $(LANE_BUILD)/6_final.odb $(LANE_VIEW_INPUTS)
	mkdir -p $(LANE_LOGS)
	ORFS_VARS=$(LANE_VARS) STAGE_INPUT=$< VIEW_SDC=$(LANE_VIEW_SDC) VIEW_DIR=$(LANE_VIEW_DIR) VIEW_CORNER=$* \
	  VIEW_SPEF=$(LANE_RESULTS)/6_final.spef \
	  openroad -no_init -no_splash -threads $(LANE_THREADS) -exit $(LANE_FLOW)/views.tcl \
	  > $(LANE_LOGS)/6_views_$*.log 2>&1

$(LANE_VIEW_DIR)/rdi_lane.lef: $(LANE_VIEW_DIR)/rdi_lane_slow.lib

.PHONY: lane-views
lane-views: $(LANE_VIEW_DIR)/rdi_lane.lef $(LANE_VIEW_DIR)/rdi_lane_typical.lib $(LANE_VIEW_DIR)/rdi_lane_fast.lib

# ---- layout picture ------------------------------------------------------------
$(LANE_REPORTS)/3_place.png: $(LANE_BUILD)/3_place.odb flow/top/image.tcl flow/top/layout_image.py
	STAGE_INPUT=$< STAGE_OUTPUT=$(LANE_BUILD)/3_place_outlines.txt \
	  openroad -no_init -no_splash -exit flow/top/image.tcl > $(LANE_LOGS)/3_place_image.log 2>&1
	$(PYTHON_EXE) flow/top/layout_image.py --width 500 $(LANE_BUILD)/3_place_outlines.txt $@ >> $(LANE_LOGS)/3_place_image.log 2>&1

.PHONY: lane-image
lane-image: $(LANE_REPORTS)/3_place.png

# ---- routed layout picture -----------------------------------------------------
$(LANE_REPORTS)/6_final.png: $(LANE_BUILD)/final/rdi_lane.gds flow/common/gds_image.py
	$(PYTHON_EXE) flow/common/gds_image.py $< $@ --width 500 \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(LANE_LOGS)/6_final_image.log 2>&1

.PHONY: lane-routed-image
lane-routed-image: $(LANE_REPORTS)/6_final.png

# ---- spare-cell table ----------------------------------------------------------
$(LANE_BUILD)/final/spare_cells.txt: $(LANE_BUILD)/6_final.odb flow/common/spare_table.tcl
	mkdir -p $(dir $@)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ openroad -no_init -no_splash -threads 1 -exit flow/common/spare_table.tcl \
	  > $(LANE_LOGS)/6_spare_table.log 2>&1 || { tail -3 $(LANE_LOGS)/6_spare_table.log; exit 1; }

# The table must refuse a database that has no spare cells.
$(LANE_BUILD)/spare_table_fails.log: $(LANE_BUILD)/2_3_scan.odb flow/common/spare_table.tcl
	! STAGE_INPUT=$< STAGE_OUTPUT=$(LANE_BUILD)/spare_table_fails.txt \
	  openroad -no_init -no_splash -threads 1 -exit flow/common/spare_table.tcl > $@.tmp 2>&1
	grep 'FLW-0156' $@.tmp && mv $@.tmp $@

# ---- view writer's own checks, seen to fail -------------------------------------
# On the globally placed partition with estimated wiring: a transitions table
# that lacks the partition's pins, and a two-cycle setup path from one input,
# whose margin the clock-wide slack misreads by a period, so that the
# comparison with the model's own margins stops the view.
LANE_VIEW_FAILS := $(LANE_BUILD)/view_arcs_fails

.PHONY: lane-view-arcs-fails
lane-view-arcs-fails: $(LANE_BUILD)/3_1_gpl.odb $(LANE_VIEW_INPUTS) tests/cases/view_transitions_partial.tsv \
                      tests/cases/view_arcs_multicycle.sdc
	mkdir -p $(LANE_VIEW_FAILS)
	! ORFS_VARS=$(LANE_VARS) STAGE_INPUT=$< VIEW_SDC=$(LANE_VIEW_SDC) VIEW_DIR=$(LANE_VIEW_FAILS) VIEW_CORNER=fast \
	  VIEW_TRANSITIONS=tests/cases/view_transitions_partial.tsv \
	  openroad -no_init -no_splash -threads $(LANE_THREADS) -exit $(LANE_FLOW)/views.tcl > $(LANE_VIEW_FAILS)/partial.log 2>&1
	grep -q 'Error: view_arcs: no input transition for ' $(LANE_VIEW_FAILS)/partial.log
	grep 'Error: view_arcs' $(LANE_VIEW_FAILS)/partial.log
	! ORFS_VARS=$(LANE_VARS) STAGE_INPUT=$< VIEW_SDC=$(LANE_VIEW_SDC) VIEW_DIR=$(LANE_VIEW_FAILS) VIEW_CORNER=fast \
	  VIEW_EXTRA_SDC=tests/cases/view_arcs_multicycle.sdc \
	  openroad -no_init -no_splash -threads $(LANE_THREADS) -exit $(LANE_FLOW)/views.tcl > $(LANE_VIEW_FAILS)/multicycle.log 2>&1
	grep -q 'Error: view_arcs: a .*margin.* differs from the' $(LANE_VIEW_FAILS)/multicycle.log
	grep 'Error: view_arcs' $(LANE_VIEW_FAILS)/multicycle.log

.PHONY: lane-spare-table lane-spare-table-fails
lane-spare-table: $(LANE_BUILD)/final/spare_cells.txt
lane-spare-table-fails: $(LANE_BUILD)/spare_table_fails.log

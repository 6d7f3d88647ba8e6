# ============================================================================
# scripts.mk : the project's own physical checks
# ============================================================================

CHECKS_DIR    := build/checks
CHECKS_LOGS   := $(CHECKS_DIR)/logs
CHECKS_PLACED := $(CHECKS_DIR)/placed
CHECK_THREADS ?= 4

# ---- inputs --------------------------------------------------------------------
# CHECK_SOURCE=signoff takes the netlists and SPEF that a whole sign-off run
# writes. The default takes netlists and estimated SPEF written from the
# placed databases, so every figure from it is a placed estimate.
CHECK_SOURCE ?= placed

ifeq ($(CHECK_SOURCE),signoff)
CHECK_TOP_NETLIST    ?= build/signoff/rdi_top/layout/final.v
CHECK_LANE_NETLIST   ?= build/signoff/rdi_lane/layout/final.v
CHECK_TOP_SPEF_SLOW  ?= build/signoff/rdi_top/parasitics/SS.spef
CHECK_TOP_SPEF_FAST  ?= build/signoff/rdi_top/parasitics/FF.spef
CHECK_LANE_SPEF_SLOW ?= build/signoff/rdi_lane/parasitics/SS.spef
CHECK_LANE_SPEF_FAST ?= build/signoff/rdi_lane/parasitics/FF.spef
CHECK_INPUTS :=
else
CHECK_TOP_NETLIST    ?= $(CHECKS_PLACED)/rdi_top.v
CHECK_LANE_NETLIST   ?= $(CHECKS_PLACED)/rdi_lane.v
CHECK_TOP_SPEF_SLOW  ?= $(CHECKS_PLACED)/rdi_top.spef
CHECK_TOP_SPEF_FAST  ?= $(CHECKS_PLACED)/rdi_top.spef
CHECK_LANE_SPEF_SLOW ?= $(CHECKS_PLACED)/rdi_lane.spef
CHECK_LANE_SPEF_FAST ?= $(CHECKS_PLACED)/rdi_lane.spef
CHECK_INPUTS := $(CHECKS_PLACED)/rdi_top.spef $(CHECKS_PLACED)/rdi_lane.spef
endif

# The platform's library lists come from the partition's ORFS settings. The
# banks' Liberty is the macro view that both flows read.
CHECK_ORFS_VARS  ?= build/rdi_lane/orfs/objects/asap7/rdi_lane/base/vars.tcl
CHECK_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
CHECK_CLOCKS     ?= propagated

# Runs with ideal clocks keep logs and reports of their own
CHECK_RUN := $(if $(filter ideal,$(CHECK_CLOCKS)),_ideal)

CHECK_ENV = CHECK_ORFS_VARS=$(CHECK_ORFS_VARS) CHECK_MACRO_LIBS='$(CHECK_MACRO_LIBS)' \
            CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
            CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_REPORT_DIR=$(CHECKS_DIR)

# SPEF of a corner, by its name in the targets
CORNER_KEY_slow := SLOW
CORNER_KEY_fast := FAST
check_spef = CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(CORNER_KEY_$(1))) CHECK_LANE_SPEF=$(CHECK_LANE_SPEF_$(CORNER_KEY_$(1)))
comma := ,

CHECK_STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

# A check passes only on exit 0 with a PASS line. Its log is kept, and its
# verdict line printed, so a crash or a silent exit reads as FAIL.
define run_check
	@mkdir -p $(CHECKS_LOGS)
	@$(2) > $(CHECKS_LOGS)/$(1).log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^(PASS|FAIL)' $(CHECKS_LOGS)/$(1).log | tail -1); \
	  if [ $$status -eq 0 ] && [[ $$verdict == PASS* ]]; then echo "$$verdict"; exit 0; fi; \
	  if [[ $$verdict == FAIL* ]]; then echo "$$verdict"; \
	  else echo "FAIL $(1): exit $$status with no FAIL line, see $(CHECKS_LOGS)/$(1).log"; fi; \
	  exit 1
endef

# A failing case passes only on a non-zero exit with the expected FAIL line.
define expect_fail
	@mkdir -p $(CHECKS_LOGS)
	@$(2) > $(CHECKS_LOGS)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -E '$(3)' $(CHECKS_LOGS)/$(1).log; then \
	    echo "PASS $(1): the check failed as it must"; exit 0; fi; \
	  echo "FAIL $(1): exit $$status, expected a line matching '$(3)', see $(CHECKS_LOGS)/$(1).log"; \
	  exit 1
endef

.PHONY: project-checks checks-placed clock-report gray-bus flat-timing cell-mix bank-read-check \
        clock-report-fails gray-bus-fails flat-timing-fails cell-mix-fails bank-read-check-fails

project-checks: clock-report gray-bus flat-timing cell-mix bank-read-check

.PHONY: project-checks-fails
project-checks-fails: clock-report-fails gray-bus-fails flat-timing-fails cell-mix-fails bank-read-check-fails

# ============================================================================
# Placed stand-ins
# ============================================================================

# The databases are named by absolute path, so that these rules never start
# the flow that builds them.
PLACED_VARS_LANE := $(abspath build/rdi_lane/orfs/objects/asap7/rdi_lane/base/vars.tcl)
PLACED_VARS_TOP  := $(abspath build/rdi_top/orfs/objects/asap7/rdi_top/base/vars.tcl)

$(CHECKS_PLACED)/rdi_lane.spef: $(abspath build/rdi_lane/3_place.odb) scripts/flat_timing.placed.tcl
	mkdir -p $(CHECKS_LOGS) $(CHECKS_PLACED)
	ORFS_VARS=$(PLACED_VARS_LANE) PLACED_DB=$< PLACED_VERILOG=$(CHECKS_PLACED)/rdi_lane.v PLACED_SPEF=$@ \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.placed.tcl \
	  > $(CHECKS_LOGS)/placed_rdi_lane.log 2>&1 || { tail -3 $(CHECKS_LOGS)/placed_rdi_lane.log; exit 1; }

$(CHECKS_PLACED)/rdi_top.spef: $(abspath build/rdi_top/3_place.odb) scripts/flat_timing.placed.tcl
	mkdir -p $(CHECKS_LOGS) $(CHECKS_PLACED)
	ORFS_VARS=$(PLACED_VARS_TOP) PLACED_DB=$< PLACED_VERILOG=$(CHECKS_PLACED)/rdi_top.v PLACED_SPEF=$@ \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.placed.tcl \
	  > $(CHECKS_LOGS)/placed_rdi_top.log 2>&1 || { tail -3 $(CHECKS_LOGS)/placed_rdi_top.log; exit 1; }

checks-placed: $(CHECKS_PLACED)/rdi_lane.spef $(CHECKS_PLACED)/rdi_top.spef

# ============================================================================
# Clock report, slow and fast
# ============================================================================

# Insertion has no meaning with ideal clocks, so this report always
# propagates them.
.PHONY: clock-report-slow clock-report-fast
clock-report: clock-report-slow clock-report-fast

clock-report-slow clock-report-fast: clock-report-%: scripts/clock_report.tcl scripts/flat_timing.session.tcl $(CHECK_INPUTS)
	$(call run_check,clock_report_$*,$(CHECK_ENV) $(call check_spef,$*) \
	  CHECK_CORNER=$* CHECK_MODE=func CHECK_CLOCKS=propagated $(CHECK_STA) scripts/clock_report.tcl)

# A bank cut off from the core tree, and one core sink behind the rest of
# the tree by more than the skew limit while still within the insertion cap
clock-report-fails: scripts/clock_report.tcl tests/cases/clock_report_bank_off.sdc \
                    tests/cases/clock_report_late_sink.sdc $(CHECK_INPUTS)
	$(call expect_fail,clock_report_fails,$(CHECK_ENV) $(call check_spef,slow) CHECK_CORNER=slow \
	  CHECK_MODE=func CHECK_CLOCKS=propagated CHECK_REPORT_DIR=$(CHECKS_DIR)/cases/clock_report_bank_off \
	  CHECK_EXTRA_SDC=tests/cases/clock_report_bank_off.sdc \
	  $(CHECK_STA) scripts/clock_report.tcl,^FAIL clock_report func slow: clk_core does not reach u_lines1.u_bank2.u_ram/clk)
	$(call expect_fail,clock_report_fails_skew,$(CHECK_ENV) $(call check_spef,slow) CHECK_CORNER=slow \
	  CHECK_MODE=func CHECK_CLOCKS=propagated CHECK_REPORT_DIR=$(CHECKS_DIR)/cases/clock_report_late_sink \
	  CHECK_EXTRA_SDC=tests/cases/clock_report_late_sink.sdc \
	  $(CHECK_STA) scripts/clock_report.tcl,^FAIL clock_report func slow: missed clk_core skew;)

# ============================================================================
# Gray buses, slow and fast
# ============================================================================

.PHONY: gray-bus-slow gray-bus-fast
gray-bus: gray-bus-slow gray-bus-fast

gray-bus-slow gray-bus-fast: gray-bus-%: scripts/gray_bus.tcl scripts/flat_timing.session.tcl $(CHECK_INPUTS)
	$(call run_check,gray_bus_$*$(CHECK_RUN),$(CHECK_ENV) $(call check_spef,$*) \
	  CHECK_CORNER=$* CHECK_MODE=func $(CHECK_STA) scripts/gray_bus.tcl)

# One pointer bit launched from a slow register in lane 2, which on a bus
# bounded at 250 ps breaks the delay as well as the skew, and every pointer
# bit of lane 1 slowed alike, which breaks the delay alone
gray-bus-fails: scripts/gray_bus.tcl tests/cases/gray_bus_slow_bit.sdc tests/cases/gray_bus_slow_bus.sdc $(CHECK_INPUTS)
	$(call expect_fail,gray_bus_fails$(CHECK_RUN),$(CHECK_ENV) $(call check_spef,slow) CHECK_CORNER=slow \
	  CHECK_MODE=func CHECK_REPORT_DIR=$(CHECKS_DIR)/cases/gray_bus_slow_bit CHECK_EXTRA_SDC=tests/cases/gray_bus_slow_bit.sdc \
	  $(CHECK_STA) scripts/gray_bus.tcl,^FAIL gray_bus func slow: missed u_lane2/u_eb.u_wptr_sync delay$(comma) u_lane2/u_eb.u_wptr_sync skew;)
	$(call expect_fail,gray_bus_fails_delay$(CHECK_RUN),$(CHECK_ENV) $(call check_spef,slow) CHECK_CORNER=slow \
	  CHECK_MODE=func CHECK_REPORT_DIR=$(CHECKS_DIR)/cases/gray_bus_slow_bus CHECK_EXTRA_SDC=tests/cases/gray_bus_slow_bus.sdc \
	  $(CHECK_STA) scripts/gray_bus.tcl,^FAIL gray_bus func slow: missed u_lane1/u_eb.u_wptr_sync delay;)

# ============================================================================
# Flat timing, two modes at two corners
# ============================================================================

FLAT_RUNS := func-slow func-fast shift-slow shift-fast
FLAT_SDC_func  := constraints/rdi_top_func.sdc scripts/flat_timing.func.sdc
FLAT_SDC_shift := constraints/rdi_top_shift.sdc

# From a sign-off run, output delays count from the references that the top's
# sign-off resolved for the mode and corner (scripts/flat_timing.session.tcl).
# Placed estimates have no such run, and keep the flat references.
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_fast := FF
ifeq ($(CHECK_SOURCE),signoff)
port_references = CHECK_PORT_REFERENCES=build/signoff/rdi_top/timing/$(1)/$(SIGNOFF_CORNER_$(2))/effective.sdc
else
port_references =
endif

.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: scripts/flat_timing.tcl scripts/flat_timing.session.tcl \
                                                        scripts/flat_timing.func.sdc $(CHECK_INPUTS)
	$(call run_check,flat_timing_$*$(CHECK_RUN),$(CHECK_ENV) \
	  $(call check_spef,$(word 2,$(subst -, ,$*))) \
	  CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(call port_references,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  CHECK_SDC='$(FLAT_SDC_$(word 1,$(subst -, ,$*)))' $(CHECK_STA) scripts/flat_timing.tcl)

# Constraints that no design can meet, in setup and in hold, port references
# that cannot be read, an output cut off from its register and a clock held
# constant
FLAT_CASES := tests/cases/flat_timing_uncertainty.sdc tests/cases/flat_timing_bad_reference.sdc \
              tests/cases/flat_timing_cut_output.sdc tests/cases/flat_timing_clock_off.sdc

flat-timing-fails: scripts/flat_timing.tcl $(FLAT_CASES) $(CHECK_INPUTS)
	$(call expect_fail,flat_timing_fails$(CHECK_RUN),$(CHECK_ENV) $(call check_spef,slow) CHECK_CORNER=slow \
	  CHECK_MODE=func CHECK_SDC='$(FLAT_SDC_func)' CHECK_REPORT_DIR=$(CHECKS_DIR)/cases \
	  CHECK_EXTRA_SDC=tests/cases/flat_timing_uncertainty.sdc $(CHECK_STA) scripts/flat_timing.tcl,^FAIL flat_timing func slow: setup worst -[0-9.]+ ps.*hold worst -[0-9.]+ ps)
	$(call expect_fail,flat_timing_fails_references$(CHECK_RUN),$(CHECK_ENV) $(call check_spef,slow) CHECK_CORNER=slow \
	  CHECK_MODE=func CHECK_SDC='$(FLAT_SDC_func)' CHECK_REPORT_DIR=$(CHECKS_DIR)/cases \
	  CHECK_PORT_REFERENCES=tests/cases/flat_timing_bad_reference.sdc $(CHECK_STA) scripts/flat_timing.tcl,^FAIL flat_timing func slow: unparsed line)
	$(call expect_fail,flat_timing_fails_cut_output$(CHECK_RUN),$(CHECK_ENV) $(call check_spef,slow) CHECK_CORNER=slow \
	  CHECK_MODE=func CHECK_SDC='$(FLAT_SDC_func)' CHECK_REPORT_DIR=$(CHECKS_DIR)/cases/flat_timing_cut_output \
	  CHECK_EXTRA_SDC=tests/cases/flat_timing_cut_output.sdc $(CHECK_STA) scripts/flat_timing.tcl,^FAIL flat_timing func slow: .*; 1 unconstrained endpoint: rs_frame \(no clocked path reaches it\)$$)
	$(call expect_fail,flat_timing_fails_clock_off$(CHECK_RUN),$(CHECK_ENV) $(call check_spef,slow) CHECK_CORNER=slow \
	  CHECK_MODE=func CHECK_SDC='$(FLAT_SDC_func)' CHECK_REPORT_DIR=$(CHECKS_DIR)/cases/flat_timing_clock_off \
	  CHECK_EXTRA_SDC=tests/cases/flat_timing_clock_off.sdc $(CHECK_STA) scripts/flat_timing.tcl,^FAIL flat_timing func slow: .*; [0-9]+ unconstrained endpoints: reg_ack \(no clocked path reaches it\))
	@grep -q '/D  *no clocked setup check$$' $(CHECKS_DIR)/cases/flat_timing_clock_off/flat_timing_func_slow$(CHECK_RUN).txt \
	  || { echo "FAIL flat_timing_fails_clock_off: no register pin reported without a clocked check"; exit 1; }

# ============================================================================
# Cell mix
# ============================================================================

CELL_MIX = $(PYTHON) scripts/cell_mix.py --limit 28

cell-mix: scripts/cell_mix.py $(CHECK_INPUTS)
	$(call run_check,cell_mix,$(CELL_MIX) --top $(CHECK_TOP_NETLIST) --partition $(CHECK_LANE_NETLIST) \
	  --report $(CHECKS_DIR)/cell_mix.txt)

# The partition with every cell swapped to SLVT, and a netlist holding
# behavioural code
cell-mix-fails: scripts/cell_mix.py tests/cases/cell_mix_all_slvt.sed tests/cases/cell_mix_behavioural.sed $(CHECK_INPUTS)
	@mkdir -p $(CHECKS_DIR)/cases
	sed -f tests/cases/cell_mix_all_slvt.sed $(CHECK_LANE_NETLIST) > $(CHECKS_DIR)/cases/rdi_lane_all_slvt.v
	sed -f tests/cases/cell_mix_behavioural.sed $(CHECK_LANE_NETLIST) > $(CHECKS_DIR)/cases/rdi_lane_behavioural.v
	$(call expect_fail,cell_mix_fails_slvt,$(CELL_MIX) --top $(CHECK_TOP_NETLIST) \
	  --partition $(CHECKS_DIR)/cases/rdi_lane_all_slvt.v --report $(CHECKS_DIR)/cases/cell_mix_all_slvt.txt,^FAIL cell_mix: SLVT)
	$(call expect_fail,cell_mix_fails_behavioural,$(CELL_MIX) --top $(CHECK_TOP_NETLIST) \
	  --partition $(CHECKS_DIR)/cases/rdi_lane_behavioural.v --report $(CHECKS_DIR)/cases/cell_mix_behavioural.txt,^FAIL cell_mix: .*unparsed statement)

# ============================================================================
# Bank read data
# ============================================================================

bank-read-check: scripts/bank_read_check.tcl $(CHECK_INPUTS)
	$(call run_check,bank_read_check,$(CHECK_ENV) $(CHECK_STA) scripts/bank_read_check.tcl)

# A buffer hung on bit 0 of the first bank in the netlist
bank-read-check-fails: scripts/bank_read_check.tcl tests/cases/bank_read_tap.awk $(CHECK_INPUTS)
	@mkdir -p $(CHECKS_DIR)/cases
	awk -f tests/cases/bank_read_tap.awk $(CHECK_TOP_NETLIST) > $(CHECKS_DIR)/cases/rdi_top_bank_tap.v
	$(call expect_fail,bank_read_check_fails,$(CHECK_ENV) CHECK_TOP_NETLIST=$(CHECKS_DIR)/cases/rdi_top_bank_tap.v \
	  CHECK_REPORT_DIR=$(CHECKS_DIR)/cases $(CHECK_STA) scripts/bank_read_check.tcl,^FAIL bank_read_check: 12 banks$(comma) 1 of 2592)

# ============================================================================
# Transitions for the views
# ============================================================================

# The views of both levels are written at the transitions that the routed top
# presents at each input's loads (flow/common/view_arcs.tcl). make view-slews
# measures them flat on the netlists and extraction of a whole sign-off run
# of both levels, at three corners, and writes the committed table
# constraints/rdi_view_transitions.tsv. It is run by hand after a top has
# been routed on the previous table, and the views follow the new table on
# the next build.
VIEW_SLEWS_SIGNOFF ?= build/signoff
VIEW_SLEWS_TABLE   := constraints/rdi_view_transitions.tsv
VIEW_SLEWS_DIR     := $(CHECKS_DIR)/view_slews
SIGNOFF_CORNER_typical := TT
VIEW_SLEWS_CORNERS := slow typical fast

.PHONY: view-slews $(addprefix view-slews-,$(VIEW_SLEWS_CORNERS))
$(addprefix view-slews-,$(VIEW_SLEWS_CORNERS)): view-slews-%: scripts/view_slews.tcl scripts/flat_timing.session.tcl
	$(call run_check,view_slews_$*,CHECK_ORFS_VARS=$(CHECK_ORFS_VARS) CHECK_MACRO_LIBS='$(CHECK_MACRO_LIBS)' \
	  CHECK_CLOCKS=propagated CHECK_MODE=func CHECK_CORNER=$* CHECK_SDC='$(FLAT_SDC_func)' \
	  CHECK_TOP_NETLIST=$(VIEW_SLEWS_SIGNOFF)/rdi_top/layout/final.v \
	  CHECK_LANE_NETLIST=$(VIEW_SLEWS_SIGNOFF)/rdi_lane/layout/final.v \
	  CHECK_TOP_SPEF=$(VIEW_SLEWS_SIGNOFF)/rdi_top/parasitics/$(SIGNOFF_CORNER_$*).spef \
	  CHECK_LANE_SPEF=$(VIEW_SLEWS_SIGNOFF)/rdi_lane/parasitics/$(SIGNOFF_CORNER_$*).spef \
	  CHECK_REPORT_DIR=$(VIEW_SLEWS_DIR) CHECK_SLEW_FILE=$(VIEW_SLEWS_DIR)/$*.tsv $(CHECK_STA) scripts/view_slews.tcl)

view-slews: $(addprefix view-slews-,$(VIEW_SLEWS_CORNERS))
	@{ echo "# Generated by scripts/view_slews.tcl (make view-slews); do not edit."; \
	  for corner in $(VIEW_SLEWS_CORNERS); do grep '^# Corner' $(VIEW_SLEWS_DIR)/$$corner.tsv; done; \
	  grep -h '^# level' $(VIEW_SLEWS_DIR)/slow.tsv; \
	  for corner in $(VIEW_SLEWS_CORNERS); do grep -v '^#' $(VIEW_SLEWS_DIR)/$$corner.tsv; done; } > $(VIEW_SLEWS_TABLE)
	@echo "PASS view_slews: $$(grep -vc '^#' $(VIEW_SLEWS_TABLE)) rows in $(VIEW_SLEWS_TABLE)"

# The partition inputs that the top drives from its fixed pin drivers
# (flow/top/pin_drivers.tcl) take their transition from the driver, not
# from the rest of the top, so make view-slews-driven gives it from the
# partition alone (scripts/view_slews_driven.tcl, on the partition's run
# under VIEW_SLEWS_SIGNOFF) and writes those rows over the measured ones in
# the table, spread 0.0. The driver's input transition changes the figures
# by at most 0.2 ps between 10 and 40 ps (SS, lane-11), so one figure
# serves; the load is the top's wire of about 2.5 um from driver to pin.
pin_driver_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/top/config.mk)
VIEW_DRIVEN_TRANSITION ?= 20
VIEW_DRIVEN_LOAD       ?= 0.5

.PHONY: view-slews-driven $(addprefix view-slews-driven-,$(VIEW_SLEWS_CORNERS))
$(addprefix view-slews-driven-,$(VIEW_SLEWS_CORNERS)): view-slews-driven-%: scripts/view_slews_driven.tcl flow/top/config.mk
	$(call run_check,view_slews_driven_$*,CHECK_ORFS_VARS=$(CHECK_ORFS_VARS) CHECK_CORNER=$* \
	  CHECK_LANE_NETLIST=$(VIEW_SLEWS_SIGNOFF)/rdi_lane/layout/final.v \
	  CHECK_LANE_SPEF=$(VIEW_SLEWS_SIGNOFF)/rdi_lane/parasitics/$(SIGNOFF_CORNER_$*).spef \
	  CHECK_DRIVER_CELL='$(call pin_driver_setting,TOP_PIN_DRIVER_CELL)' \
	  CHECK_DRIVER_PORTS='$(call pin_driver_setting,TOP_PIN_DRIVER_PORTS)' \
	  CHECK_DRIVER_PINS='$(call pin_driver_setting,TOP_PIN_DRIVER_PINS)' \
	  CHECK_DRIVER_TRANSITION=$(VIEW_DRIVEN_TRANSITION) CHECK_DRIVER_LOAD=$(VIEW_DRIVEN_LOAD) \
	  CHECK_REPORT_DIR=$(VIEW_SLEWS_DIR) CHECK_SLEW_FILE=$(VIEW_SLEWS_DIR)/driven_$*.tsv $(CHECK_STA) scripts/view_slews_driven.tcl)

view-slews-driven: $(addprefix view-slews-driven-,$(VIEW_SLEWS_CORNERS))
	$(PYTHON) scripts/view_slews_merge.py $(VIEW_SLEWS_TABLE) $(addprefix $(VIEW_SLEWS_DIR)/driven_,$(addsuffix .tsv,$(VIEW_SLEWS_CORNERS)))

# ============================================================================
# Partition pin hold, views against flat
# ============================================================================

# The view session is built from the top's sign-off script of each mode and
# corner, and the flat session counts the ports from the registers that
# sign-off chose, so both always read a sign-off run. VIEW_FLAT_LANE_VIEWS
# names another view folder when the one that sign-off read has moved.
VIEW_FLAT_SIGNOFF    ?= build/signoff
VIEW_FLAT_LANE_VIEWS ?=
VIEW_FLAT_DIR        := $(CHECKS_DIR)/view_flat_hold

view_flat_mode   = $(word 1,$(subst -, ,$(1)))
view_flat_corner = $(word 2,$(subst -, ,$(1)))
view_flat_timing = $(VIEW_FLAT_SIGNOFF)/rdi_top/timing/$(call view_flat_mode,$(1))/$(SIGNOFF_CORNER_$(call view_flat_corner,$(1)))

# Settings of one mode and corner, for both sessions
view_flat_env = CHECK_MODE=$(call view_flat_mode,$(1)) CHECK_CORNER=$(call view_flat_corner,$(1)) \
  CHECK_SIGNOFF_TIMING=$(call view_flat_timing,$(1)) CHECK_REPORT_DIR=$(2) \
  CHECK_SDC='$(FLAT_SDC_$(call view_flat_mode,$(1)))' \
  CHECK_LANE_VIEW=$(if $(VIEW_FLAT_LANE_VIEWS),$(VIEW_FLAT_LANE_VIEWS)/rdi_lane_$(call view_flat_corner,$(1)).lib) \
  CHECK_ORFS_VARS=$(CHECK_ORFS_VARS) CHECK_MACRO_LIBS='$(CHECK_MACRO_LIBS)' CHECK_CLOCKS=propagated \
  CHECK_TOP_NETLIST=$(VIEW_FLAT_SIGNOFF)/rdi_top/layout/final.v \
  CHECK_LANE_NETLIST=$(VIEW_FLAT_SIGNOFF)/rdi_lane/layout/final.v \
  CHECK_TOP_SPEF=$(VIEW_FLAT_SIGNOFF)/rdi_top/parasitics/$(SIGNOFF_CORNER_$(call view_flat_corner,$(1))).spef \
  CHECK_LANE_SPEF=$(VIEW_FLAT_SIGNOFF)/rdi_lane/parasitics/$(SIGNOFF_CORNER_$(call view_flat_corner,$(1))).spef

VIEW_FLAT_SESSION = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/view_flat_hold.view.tcl

.PHONY: view-flat-hold view-flat-hold-fails $(addprefix view-flat-hold-,$(FLAT_RUNS))
view-flat-hold: $(addprefix view-flat-hold-,$(FLAT_RUNS))

$(addprefix view-flat-hold-,$(FLAT_RUNS)): view-flat-hold-%: scripts/view_flat_hold.tcl scripts/view_flat_hold.view.tcl \
                                                              scripts/flat_timing.session.tcl scripts/flat_timing.func.sdc
	$(call run_check,view_flat_hold_view_$*,$(call view_flat_env,$*,$(VIEW_FLAT_DIR)) $(VIEW_FLAT_SESSION))
	$(call run_check,view_flat_hold_$*,$(call view_flat_env,$*,$(VIEW_FLAT_DIR)) $(CHECK_STA) scripts/view_flat_hold.tcl)

# The view session alone with 10 ps more hold uncertainty at the scan clock
# pin of u_lane1
view-flat-hold-fails: scripts/view_flat_hold.tcl scripts/view_flat_hold.view.tcl tests/cases/view_flat_hold_pin_uncertainty.sdc
	$(call run_check,view_flat_hold_fails_view,$(call view_flat_env,shift-slow,$(CHECKS_DIR)/cases/view_flat_hold) \
	  CHECK_EXTRA_SDC=tests/cases/view_flat_hold_pin_uncertainty.sdc $(VIEW_FLAT_SESSION))
	$(call expect_fail,view_flat_hold_fails,$(call view_flat_env,shift-slow,$(CHECKS_DIR)/cases/view_flat_hold) \
	  $(CHECK_STA) scripts/view_flat_hold.tcl,^FAIL view_flat_hold shift slow: .*beyond 3.0 ps)

# ============================================================================
# handoff.mk : integration views of the partition and the top
# ============================================================================

HANDOFF_DIR      ?= build/handoff
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_RUN_LANE ?= unnamed
HANDOFF_RUN_TOP  ?= unnamed
HANDOFF_THREADS  ?= 2

# ---- inputs --------------------------------------------------------------------
# The final layouts and the last sign-off exports. Every input is named by
# absolute path, so that no rule here can start the layout flow.
HANDOFF_LANE_GDS     ?= build/rdi_lane/final/rdi_lane.gds
HANDOFF_LANE_ODB     ?= build/rdi_lane/final/rdi_lane.odb
HANDOFF_LANE_VIEWS   ?= build/rdi_lane/views
HANDOFF_LANE_NETLIST ?= build/signoff/rdi_lane/layout/final.v
HANDOFF_LANE_SPEF    ?= build/signoff/rdi_lane/parasitics
HANDOFF_LANE_SIGNED  ?= build/signoff/rdi_lane/layout/final.odb
HANDOFF_TOP_GDS      ?= build/rdi_top/final/rdi_top.gds
HANDOFF_TOP_ODB      ?= build/rdi_top/final/rdi_top.odb
HANDOFF_TOP_VARS     ?= build/rdi_top/orfs/objects/asap7/rdi_top/base/vars.tcl
HANDOFF_TOP_NETLIST  ?= build/signoff/rdi_top/layout/final.v
HANDOFF_TOP_SPEF     ?= build/signoff/rdi_top/parasitics
HANDOFF_TOP_SIGNED   ?= build/signoff/rdi_top/layout/final.odb
HANDOFF_BANK_LIB     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
HANDOFF_LANE_TIMING  ?= build/signoff/rdi_lane/timing
HANDOFF_TOP_TIMING   ?= build/signoff/rdi_top/timing
HANDOFF_ORFS_VARS    ?= build/rdi_lane/orfs/objects/asap7/rdi_lane/base/vars.tcl
HANDOFF_HELPER       ?= /opt/signoff/sdc.tcl

# ---- tables ----------------------------------------------------------------------
# Each entry is the hand-off file, its source and the target that writes the
# source. The targets are not run from here, so a missing table stops the run.
HANDOFF_SCAN_FILE          ?= rdi_top/rdi_top_scan_chains.rst
HANDOFF_SCAN_TABLE         ?= build/scan/chain_table.rst
HANDOFF_SCAN_TARGET        ?= scan-chain-table
HANDOFF_LANE_SPARE_FILE    ?= rdi_lane/rdi_lane_spare_cells.txt
HANDOFF_LANE_SPARE_TABLE   ?= build/rdi_lane/final/spare_cells.txt
HANDOFF_LANE_SPARE_TARGET  ?= lane-spare-table
HANDOFF_TOP_SPARE_FILE     ?= rdi_top/rdi_top_spare_cells.txt
HANDOFF_TOP_SPARE_TABLE    ?= build/rdi_top/final/spare_cells.txt
HANDOFF_TOP_SPARE_TARGET   ?= top-spare-table

HANDOFF_TABLES := \
  $(HANDOFF_SCAN_FILE)=$(HANDOFF_SCAN_TABLE)=$(HANDOFF_SCAN_TARGET) \
  $(HANDOFF_LANE_SPARE_FILE)=$(HANDOFF_LANE_SPARE_TABLE)=$(HANDOFF_LANE_SPARE_TARGET) \
  $(HANDOFF_TOP_SPARE_FILE)=$(HANDOFF_TOP_SPARE_TABLE)=$(HANDOFF_TOP_SPARE_TARGET)

HANDOFF_CORNERS := slow typical fast
HANDOFF_RC_slow    := SS
HANDOFF_RC_typical := TT
HANDOFF_RC_fast    := FF

# ---- copied files ----------------------------------------------------------------
# Each entry is the hand-off file and the input it is copied from.
HANDOFF_COPIES := \
  rdi_lane/rdi_lane.gds=$(HANDOFF_LANE_GDS) \
  rdi_lane/rdi_lane.lef=$(HANDOFF_LANE_VIEWS)/rdi_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),rdi_lane/rdi_lane_$(corner).lib=$(HANDOFF_LANE_VIEWS)/rdi_lane_$(corner).lib) \
  rdi_lane/rdi_lane.v=$(HANDOFF_LANE_NETLIST) \
  $(foreach rc,SS TT FF,rdi_lane/rdi_lane_$(rc).spef=$(HANDOFF_LANE_SPEF)/$(rc).spef) \
  rdi_top/rdi_top.gds=$(HANDOFF_TOP_GDS) \
  rdi_top/rdi_top.v=$(HANDOFF_TOP_NETLIST) \
  $(foreach rc,SS TT FF,rdi_top/rdi_top_$(rc).spef=$(HANDOFF_TOP_SPEF)/$(rc).spef) \
  $(HANDOFF_TABLES)

# ---- one layout per level -----------------------------------------------------------
# The netlist and SPEF come from the sign-off run's copy of the database, the
# GDS and the views from the final folder. A rebuild between the two would
# hand off views of one layout with parasitics of another, so the databases
# are compared before any file is copied.
HANDOFF_MATCH := $(HANDOFF_LOGS)/layout_match.log

$(HANDOFF_MATCH): $(abspath $(HANDOFF_LANE_ODB) $(HANDOFF_LANE_SIGNED) $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SIGNED))
	@mkdir -p $(@D) && rm -f $@
	@cmp -s $(HANDOFF_LANE_ODB) $(HANDOFF_LANE_SIGNED) \
	  || { echo "FAIL handoff: $(HANDOFF_LANE_ODB) differs from $(HANDOFF_LANE_SIGNED)"; exit 1; }
	@cmp -s $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SIGNED) \
	  || { echo "FAIL handoff: $(HANDOFF_TOP_ODB) differs from $(HANDOFF_TOP_SIGNED)"; exit 1; }
	@echo "$(HANDOFF_LANE_ODB) matches $(HANDOFF_LANE_SIGNED)" > $@
	@echo "$(HANDOFF_TOP_ODB) matches $(HANDOFF_TOP_SIGNED)" >> $@

handoff_file   = $(firstword $(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

define handoff_copy
$(HANDOFF_DIR)/$(call handoff_file,$(1)): $(abspath $(call handoff_source,$(1))) | $(HANDOFF_MATCH)
	@mkdir -p $$(@D)
	@test -s $$< || { echo "FAIL handoff: $$< is empty"; exit 1; }
	cp $$< $$@
endef

$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(entry))))

# ---- top views, one corner a session ------------------------------------------------
# With several corners loaded the fast view takes the slow clock-to-output,
# so each corner has its own openroad session.
HANDOFF_VIEW_SDC    := constraints/rdi_top_views.sdc
HANDOFF_VIEW_INPUTS := $(abspath $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_VARS) $(HANDOFF_BANK_LIB) \
                         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/rdi_lane_$(corner).lib) \
                         $(foreach rc,SS TT FF,$(HANDOFF_TOP_SPEF)/$(rc).spef))

$(HANDOFF_DIR)/rdi_top/rdi_top_%.lib: $(HANDOFF_VIEW_INPUTS) flow/top/views.tcl flow/common/view_arcs.tcl \
                                      constraints/rdi_view_transitions.tsv $(HANDOFF_VIEW_SDC) | $(HANDOFF_MATCH)
	@mkdir -p $(HANDOFF_LOGS) $(@D)
	rm -rf $(HANDOFF_WORK)/$* && mkdir -p $(HANDOFF_WORK)/$*
	ORFS_VARS=$(abspath $(HANDOFF_TOP_VARS)) STAGE_INPUT=$(abspath $(HANDOFF_TOP_ODB)) \
	  VIEW_SDC=$(HANDOFF_VIEW_SDC) VIEW_DIR=$(HANDOFF_WORK)/$* VIEW_CORNER=$* \
	  VIEW_LANE_DIR=$(abspath $(HANDOFF_LANE_VIEWS)) VIEW_BANK_LIB=$(abspath $(HANDOFF_BANK_LIB)) \
	  VIEW_SPEF=$(abspath $(HANDOFF_TOP_SPEF))/$(HANDOFF_RC_$*).spef \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/top/views.tcl \
	  > $(HANDOFF_LOGS)/rdi_top_views_$*.log 2>&1 \
	  || { echo "FAIL handoff: rdi_top $* view session, see $(HANDOFF_LOGS)/rdi_top_views_$*.log"; exit 1; }
	@! grep -E '^(\[ERROR|Error)' $(HANDOFF_LOGS)/rdi_top_views_$*.log \
	  || { echo "FAIL handoff: errors in $(HANDOFF_LOGS)/rdi_top_views_$*.log"; exit 1; }
	@test -s $(HANDOFF_WORK)/$*/rdi_top_$*.lib \
	  || { echo "FAIL handoff: the $* session wrote no rdi_top_$*.lib"; exit 1; }
	if [ -f $(HANDOFF_WORK)/$*/rdi_top.lef ]; then mv $(HANDOFF_WORK)/$*/rdi_top.lef $(@D)/; fi
	mv $(HANDOFF_WORK)/$*/rdi_top_$*.lib $@
	rm -rf $(HANDOFF_WORK)/$* && rmdir --ignore-fail-on-non-empty $(HANDOFF_WORK)

# The abstract is written by the slow session
$(HANDOFF_DIR)/rdi_top/rdi_top.lef: $(HANDOFF_DIR)/rdi_top/rdi_top_slow.lib
	@test -s $@ || { echo "FAIL handoff: $@ was not written, remove $< and run again"; exit 1; }

HANDOFF_VIEWS := $(HANDOFF_DIR)/rdi_top/rdi_top.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rdi_top/rdi_top_$(corner).lib)

# ---- constraints, one file a mode and corner ----------------------------------------
# The mode SDCs take their port references from the sign-off helper on the
# built tree, which no one outside can run. scripts/handoff_sdc.tcl reads
# each level as its sign-off does and writes the references as numbers.
# Timers load one corner a session, and an input or output delay cannot vary
# by corner within one, so each corner has its own file.
HANDOFF_MODES           := func shift
HANDOFF_LEVELS          := rdi_lane rdi_top
HANDOFF_ODB_rdi_lane    := $(HANDOFF_LANE_SIGNED)
HANDOFF_ODB_rdi_top     := $(HANDOFF_TOP_SIGNED)
HANDOFF_PARA_rdi_lane   := $(HANDOFF_LANE_SPEF)
HANDOFF_PARA_rdi_top    := $(HANDOFF_TOP_SPEF)
HANDOFF_TIMING_rdi_lane := $(HANDOFF_LANE_TIMING)
HANDOFF_TIMING_rdi_top  := $(HANDOFF_TOP_TIMING)

# The top reads the banks through their typical view and the partition
# through its view of the same corner, as in its sign-off run
handoff_macros_rdi_lane =
handoff_macros_rdi_top  = $(HANDOFF_BANK_LIB) $(HANDOFF_LANE_VIEWS)/rdi_lane_$(1).lib
handoff_handed_rdi_lane =
handoff_handed_rdi_top  = $(HANDOFF_BANK_LIB) $(HANDOFF_DIR)/rdi_lane/rdi_lane_$(1).lib

HANDOFF_SDC_WORK := $(HANDOFF_WORK)/sdc

define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(abspath $(HANDOFF_ODB_$(1)) $(HANDOFF_PARA_$(1))/$(HANDOFF_RC_$(3)).spef \
    $(call handoff_macros_$(1),$(3)) $(HANDOFF_ORFS_VARS)) constraints/$(1)_$(2).sdc scripts/handoff_sdc.tcl | $(HANDOFF_MATCH)
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_SDC_WORK) $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	  HANDOFF_ORFS_VARS=$(abspath $(HANDOFF_ORFS_VARS)) HANDOFF_HELPER=$(HANDOFF_HELPER) \
	  HANDOFF_ODB=$(abspath $(HANDOFF_ODB_$(1))) HANDOFF_SHOWN_ODB=$(HANDOFF_ODB_$(1)) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_PARA_$(1))/$(HANDOFF_RC_$(3)).spef) \
	  HANDOFF_SHOWN_SPEF=$(HANDOFF_PARA_$(1))/$(HANDOFF_RC_$(3)).spef \
	  HANDOFF_MACRO_LIBS='$(abspath $(call handoff_macros_$(1),$(3)))' \
	  HANDOFF_SHOWN_MACROS='$(call handoff_macros_$(1),$(3))' \
	  HANDOFF_OUTPUT=$(abspath $(HANDOFF_SDC_WORK))/$$(@F) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log 2>&1 \
	  || { echo "FAIL handoff: $(1) $(2) $(3) constraints, see $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log"; exit 1; }
	@grep '^PASS handoff_sdc ' $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log \
	  || { echo "FAIL handoff: no PASS line in $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log"; exit 1; }
	mv $(HANDOFF_SDC_WORK)/$$(@F) $$@
endef

# Each file is read in a clean sta session with the handed netlist, SPEF and
# views and the kit's Liberty, and compared with the figures of sign-off's
# session of the same mode and corner. Sign-off audits the slow corner of
# each mode, which lists the endpoints that it leaves unconstrained.
define handoff_sdc_check
$(HANDOFF_LOGS)/$(1)_$(2)_$(3)_check.txt: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
    $(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_RC_$(3)).spef $(call handoff_handed_$(1),$(3)) scripts/handoff_sdc_check.tcl \
    $(abspath $(HANDOFF_TIMING_$(1))/$(2)/$(HANDOFF_RC_$(3))/sta.tsv $(HANDOFF_TIMING_$(1))/$(2)/$(HANDOFF_RC_slow)/audit.tsv)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
	  HANDOFF_ORFS_VARS=$(abspath $(HANDOFF_ORFS_VARS)) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_RC_$(3)).spef \
	  HANDOFF_MACRO_LIBS='$(call handoff_handed_$(1),$(3))' \
	  HANDOFF_SIGNOFF_FACTS=$(abspath $(HANDOFF_TIMING_$(1))/$(2)/$(HANDOFF_RC_$(3))/sta.tsv) \
	  HANDOFF_SIGNOFF_AUDIT=$(abspath $(HANDOFF_TIMING_$(1))/$(2)/$(HANDOFF_RC_slow)/audit.tsv) \
	  HANDOFF_REPORT=$$@.part \
	  sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl \
	  > $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_check.log 2>&1 \
	  || { echo "FAIL handoff: $(1) $(2) $(3) constraints against sign-off, see $$@.part"; exit 1; }
	@grep '^PASS handoff_sdc_check ' $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_check.log \
	  || { echo "FAIL handoff: no PASS line in $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_check.log"; exit 1; }
	mv $$@.part $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))) \
  $(eval $(call handoff_sdc_check,$(level),$(mode),$(corner))))))

HANDOFF_SDCS   := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                    $(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                    $(HANDOFF_LOGS)/$(level)_$(mode)_$(corner)_check.txt)))
HANDOFF_SDC_INPUTS := $(abspath $(HANDOFF_ORFS_VARS) $(HANDOFF_HELPER) \
                        $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
                          $(foreach rc,SS TT FF,$(HANDOFF_TIMING_$(level))/$(mode)/$(rc)/sta.tsv) \
                          $(HANDOFF_TIMING_$(level))/$(mode)/$(HANDOFF_RC_slow)/audit.tsv)))

# ---- input check -------------------------------------------------------------------
# Any missing input stops the run before a file is copied. A missing table
# is named with the target that writes it.
HANDOFF_INPUTS := $(sort $(abspath $(foreach entry,$(HANDOFF_COPIES),$(call handoff_source,$(entry))) \
                    $(HANDOFF_LANE_ODB) $(HANDOFF_LANE_SIGNED) $(HANDOFF_TOP_SIGNED)) $(HANDOFF_VIEW_INPUTS) \
                    $(HANDOFF_SDC_INPUTS))

handoff_writer = $(foreach entry,$(HANDOFF_TABLES),$(if $(filter $(1),$(abspath $(call handoff_source,$(entry)))), \
                   (make $(word 3,$(subst =, ,$(entry))))))

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
HANDOFF_MISSING := $(strip $(foreach input,$(HANDOFF_INPUTS),$(if $(wildcard $(input)),,$(input)$(call handoff_writer,$(input)))))
ifneq ($(HANDOFF_MISSING),)
$(error handoff: missing input $(HANDOFF_MISSING))
endif
endif

# ---- manifest ------------------------------------------------------------------------
HANDOFF_ORIGINS := \
  $(foreach entry,$(HANDOFF_COPIES),'--origin=$(call handoff_file,$(entry))=$(call handoff_source,$(entry))') \
  $(foreach entry,$(HANDOFF_TABLES),'--table=$(call handoff_file,$(entry))') \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    '--origin=$(level)/$(level)_$(mode)_$(corner).sdc=scripts/handoff_sdc.tcl on constraints/$(level)_$(mode).sdc \
    with $(HANDOFF_ODB_$(level)) and $(HANDOFF_PARA_$(level))/$(HANDOFF_RC_$(corner)).spef'))) \
  '--origin=rdi_top/rdi_top.lef=flow/top/views.tcl on $(HANDOFF_TOP_ODB)' \
  $(foreach corner,$(HANDOFF_CORNERS),'--origin=rdi_top/rdi_top_$(corner).lib=flow/top/views.tcl on \
    $(HANDOFF_TOP_ODB) with $(HANDOFF_TOP_SPEF)/$(HANDOFF_RC_$(corner)).spef')

HANDOFF_FILES := $(foreach entry,$(HANDOFF_COPIES),$(HANDOFF_DIR)/$(call handoff_file,$(entry))) $(HANDOFF_VIEWS) \
                 $(HANDOFF_SDCS)

.PHONY: handoff handoff-fails handoff-fails-make handoff-fails-sdc
handoff: $(HANDOFF_FILES) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) \
	  '--run=rdi_lane=$(HANDOFF_RUN_LANE)' '--run=rdi_top=$(HANDOFF_RUN_TOP)' $(HANDOFF_ORIGINS)

# ---- failing cases -------------------------------------------------------------------
# Each description lists the files of a stand-in hand-off folder, one of them
# absent, empty or of the wrong design, and the failure the check must give.
HANDOFF_CASES    := $(sort $(wildcard tests/cases/handoff_*.txt))
HANDOFF_CASE_DIR := build/handoff_dev/cases

handoff-fails: handoff-fails-make handoff-fails-sdc scripts/handoff_manifest.py $(HANDOFF_CASES)
	@status=0; \
	for description in $(HANDOFF_CASES); do \
	  name=$$(basename $$description .txt); folder=$(HANDOFF_CASE_DIR)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder/rdi_lane $$folder/rdi_top; \
	  expected=$$(sed -n 's/^# expect //p' $$description); \
	  grep -v '^#' $$description | while read -r state file content; do \
	    case $$state in \
	      good)   printf '%b\n' "$$content" > $$folder/$$file ;; \
	      empty)  : > $$folder/$$file ;; \
	    esac; \
	  done; \
	  $(PYTHON) scripts/handoff_manifest.py --dir $$folder --run=rdi_lane=$$name --run=rdi_top=$$name \
	    > $$folder.log 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && [ ! -e $$folder/manifest.txt ] && grep -E "$$expected" $$folder.log \
	     && grep -q '^FAIL handoff: 1 problem(s)' $$folder.log; then \
	    echo "PASS $$name: the check failed as it must"; \
	  else \
	    echo "FAIL $$name: exit $$result, expected one problem matching '$$expected', see $$folder.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# A missing input or a rebuilt database must stop the run before any file is
# copied. Each description holds the make variables of one bad run.
HANDOFF_RUN_CASES := $(sort $(wildcard tests/cases/handoff_*.vars))

handoff-fails-make: $(HANDOFF_RUN_CASES)
	@mkdir -p $(HANDOFF_CASE_DIR); status=0; \
	for description in $(HANDOFF_RUN_CASES); do \
	  name=$$(basename $$description .vars); log=$(HANDOFF_CASE_DIR)/$$name.log; \
	  expected=$$(sed -n 's/^# expect //p' $$description); \
	  settings=$$(grep -v '^#' $$description | tr '\n' ' '); \
	  folder=$$(sed -n 's/^HANDOFF_DIR=//p' $$description); \
	  case $$folder in $(HANDOFF_CASE_DIR)/*) ;; \
	    *) echo "FAIL $$name: HANDOFF_DIR must lie under $(HANDOFF_CASE_DIR)"; status=1; continue ;; esac; \
	  rm -rf $$folder; \
	  $(MAKE) --no-print-directory handoff $$settings > $$log 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && [ ! -e $$folder/rdi_lane ] && [ ! -e $$folder/rdi_top ] \
	     && grep -E "$$expected" $$log; then \
	    echo "PASS $$name: the run stopped as it must"; \
	  else \
	    echo "FAIL $$name: exit $$result, expected '$$expected' and no hand-off files, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each sed script spoils one hand-off SDC of the partition, or a '# with'
# line spoils one input of its check, which must then fail as expected.
HANDOFF_SDC_CASES  := $(sort $(wildcard tests/cases/handoff_sdc_*.sed))
HANDOFF_LANE_FILES := $(HANDOFF_DIR)/rdi_lane/rdi_lane.v $(filter $(HANDOFF_DIR)/rdi_lane/%,$(HANDOFF_SDCS)) \
                      $(foreach rc,SS TT FF,$(HANDOFF_DIR)/rdi_lane/rdi_lane_$(rc).spef)

handoff-fails-sdc: $(HANDOFF_SDC_CASES) $(HANDOFF_LANE_FILES) scripts/handoff_sdc_check.tcl \
                   $(abspath $(foreach mode,$(HANDOFF_MODES),$(foreach rc,SS TT FF,$(HANDOFF_LANE_TIMING)/$(mode)/$(rc)/sta.tsv)))
	@mkdir -p $(HANDOFF_CASE_DIR); status=0; \
	for description in $(HANDOFF_SDC_CASES); do \
	  name=$$(basename $$description .sed); log=$(HANDOFF_CASE_DIR)/$$name.log; \
	  read -r mode corner <<< "$$(sed -n 's/^# case //p' $$description)"; \
	  expected=$$(sed -n 's/^# expect //p' $$description); \
	  settings=$$(sed -n 's/^# with //p' $$description | tr '\n' ' '); \
	  case $$corner in slow) rc=SS ;; typical) rc=TT ;; fast) rc=FF ;; *) rc= ;; esac; \
	  if [ -z "$$rc" ] || [ -z "$$expected" ]; then \
	    echo "FAIL $$name: the case needs '# case MODE CORNER' and '# expect'"; status=1; continue; fi; \
	  sed -f $$description $(HANDOFF_DIR)/rdi_lane/rdi_lane_$${mode}_$${corner}.sdc > $(HANDOFF_CASE_DIR)/$$name.sdc; \
	  env HANDOFF_LEVEL=rdi_lane HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=$(HANDOFF_CASE_DIR)/$$name.sdc HANDOFF_ORFS_VARS=$(abspath $(HANDOFF_ORFS_VARS)) \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/rdi_lane/rdi_lane.v HANDOFF_SPEF=$(HANDOFF_DIR)/rdi_lane/rdi_lane_$$rc.spef \
	    HANDOFF_SIGNOFF_FACTS=$(abspath $(HANDOFF_LANE_TIMING))/$$mode/$$rc/sta.tsv \
	    HANDOFF_SIGNOFF_AUDIT=$(abspath $(HANDOFF_LANE_TIMING))/$$mode/$(HANDOFF_RC_slow)/audit.tsv \
	    HANDOFF_REPORT=$(HANDOFF_CASE_DIR)/$$name.txt $$settings \
	    sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl > $$log 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -E "$$expected" $$log; then \
	    echo "PASS $$name: the check failed as it must"; \
	  else \
	    echo "FAIL $$name: exit $$result, expected '$$expected', see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

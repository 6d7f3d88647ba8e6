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
  rdi_lane/rdi_lane_func.sdc=constraints/rdi_lane_func.sdc \
  rdi_lane/rdi_lane_shift.sdc=constraints/rdi_lane_shift.sdc \
  rdi_top/rdi_top.gds=$(HANDOFF_TOP_GDS) \
  rdi_top/rdi_top.v=$(HANDOFF_TOP_NETLIST) \
  $(foreach rc,SS TT FF,rdi_top/rdi_top_$(rc).spef=$(HANDOFF_TOP_SPEF)/$(rc).spef) \
  rdi_top/rdi_top_func.sdc=constraints/rdi_top_func.sdc \
  rdi_top/rdi_top_shift.sdc=constraints/rdi_top_shift.sdc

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

$(HANDOFF_DIR)/rdi_top/rdi_top_%.lib: $(HANDOFF_VIEW_INPUTS) flow/top/views.tcl $(HANDOFF_VIEW_SDC) | $(HANDOFF_MATCH)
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

# ---- input check -------------------------------------------------------------------
# Any missing input stops the run before a file is copied.
HANDOFF_INPUTS := $(sort $(abspath $(foreach entry,$(HANDOFF_COPIES),$(call handoff_source,$(entry))) \
                    $(HANDOFF_LANE_ODB) $(HANDOFF_LANE_SIGNED) $(HANDOFF_TOP_SIGNED)) $(HANDOFF_VIEW_INPUTS))

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
HANDOFF_MISSING := $(strip $(foreach input,$(HANDOFF_INPUTS),$(if $(wildcard $(input)),,$(input))))
ifneq ($(HANDOFF_MISSING),)
$(error handoff: missing input $(HANDOFF_MISSING))
endif
endif

# ---- manifest ------------------------------------------------------------------------
HANDOFF_ORIGINS := \
  $(foreach entry,$(HANDOFF_COPIES),'--origin=$(call handoff_file,$(entry))=$(call handoff_source,$(entry))') \
  '--origin=rdi_top/rdi_top.lef=flow/top/views.tcl on $(HANDOFF_TOP_ODB)' \
  $(foreach corner,$(HANDOFF_CORNERS),'--origin=rdi_top/rdi_top_$(corner).lib=flow/top/views.tcl on \
    $(HANDOFF_TOP_ODB) with $(HANDOFF_TOP_SPEF)/$(HANDOFF_RC_$(corner)).spef')

HANDOFF_FILES := $(foreach entry,$(HANDOFF_COPIES),$(HANDOFF_DIR)/$(call handoff_file,$(entry))) $(HANDOFF_VIEWS)

.PHONY: handoff handoff-fails handoff-fails-make
handoff: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) \
	  '--run=rdi_lane=$(HANDOFF_RUN_LANE)' '--run=rdi_top=$(HANDOFF_RUN_TOP)' $(HANDOFF_ORIGINS)

# ---- failing cases -------------------------------------------------------------------
# Each description lists the files of a stand-in hand-off folder, one of them
# absent, empty or of the wrong design, and the failure the check must give.
HANDOFF_CASES    := $(sort $(wildcard tests/cases/handoff_*.txt))
HANDOFF_CASE_DIR := build/handoff_dev/cases

handoff-fails: handoff-fails-make scripts/handoff_manifest.py $(HANDOFF_CASES)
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

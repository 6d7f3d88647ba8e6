# ============================================================================
# bench.mk : coverage, four-state and latency targets
# ============================================================================

VERIFY_OUT ?= build/verify

.PHONY: coverage four-state four-state-fails latency latency-fails

# ---- coverage of both levels by the sign-off command -------------------------
coverage:
	signoff run signoff/rdi_lane.toml --only lock,design,bench,coverage --out $(VERIFY_OUT)/lane
	signoff run signoff/rdi_top.toml --only lock,design,bench,coverage --out $(VERIFY_OUT)/top

# ---- unknown start, control outputs after reset ------------------------------
four-state:
	bash scripts/four_state.sh $(VERIFY_OUT)/fourstate

four-state-fails:
	@if bash scripts/four_state.sh $(VERIFY_OUT)/fourstate_bad -- tests/cases/four_state_unreset.sv \
	     -DFOUR_STATE_TOP=rdi_top_unreset; then \
	  echo "four-state passed a top whose rs_frame is never reset"; exit 1; \
	else \
	  echo "four-state failed on tests/cases/four_state_unreset.sv, as it must"; \
	fi

# ---- fixed latency from the elastic-buffer read -------------------------------
# LATENCY_BENCH may name the bench folder of an earlier sign-off run of the top.
LATENCY_BENCH ?=

latency:
ifeq ($(LATENCY_BENCH),)
	signoff run signoff/rdi_top.toml --only lock,design,bench --out $(VERIFY_OUT)/latency
	$(PYTHON) scripts/latency.py --all $(VERIFY_OUT)/latency/bench/run.*.log
else
	$(PYTHON) scripts/latency.py --all $(LATENCY_BENCH)/run.*.log
endif

latency-fails:
	@if $(PYTHON) scripts/latency.py tests/cases/latency_late_branch.log; then \
	  echo "latency passed a log with a fixed part of 13"; exit 1; \
	else \
	  echo "latency failed on tests/cases/latency_late_branch.log, as it must"; \
	fi

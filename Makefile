# ============================================================================
# Makefile : Purleywood-RDI build, check and sign-off targets
# ============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
THREADS     ?= 4
FLOW_HOME   ?= /opt/orfs/flow
export THREADS FLOW_HOME

.PHONY: all ci test model bench bench-lane early floorplan-check place signoff clean

all: place

# ---- continuous integration -------------------------------------------------
ci: test

test:
	bash scripts/ci_checks.sh

# ---- reference model --------------------------------------------------------
model:
	$(PYTHON) model/rdi_model.py --self-test
	$(PYTHON) model/eb_depth.py
	$(PYTHON) model/make_vectors.py --check

# ---- function checks by the sign-off command --------------------------------
bench:
	signoff run signoff/rdi_top.toml --only lock,design,bench

bench-lane:
	signoff run signoff/rdi_lane.toml --only lock,design,bench

# ---- implementation ---------------------------------------------------------
-include flow/lane/lane.mk
-include flow/top/top.mk
-include tb/bench.mk
-include scripts/scripts.mk
-include scripts/scan.mk
-include scripts/handoff.mk

place: lane-place top-place

# Every level to GDS, the sign-off command on each, then the own checks
signoff:
	bash scripts/signoff_all.sh

clean:
	rm -rf build/*

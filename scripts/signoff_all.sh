#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : rebuild every level, sign off, run own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
LOGS=build/runs
mkdir -p "$LOGS"
status=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "   pass"
  else
    echo "   FAIL (see $LOGS/$name.log)"
    status=1
  fi
}

# ---- layouts -------------------------------------------------------------------
# The partition comes first, because the top is placed on its routed views.
step build_rdi_lane make --no-print-directory lane-gds lane-views || true
step build_rdi_top  make --no-print-directory top-gds
[ -f build/rdi_top/final/rdi_top.gds ] || { echo "no top GDS, stopping"; exit 1; }

# ---- sign-off ------------------------------------------------------------------
for level in rdi_lane rdi_top; do
  step "signoff_$level" signoff run "signoff/$level.toml"
  tail -n 1 "$LOGS/signoff_$level.log"
done

# ---- own checks on the signed-off outputs --------------------------------------
step project_checks make --no-print-directory -k CHECK_SOURCE=signoff project-checks
step scan_flush make --no-print-directory -k \
  SCAN_LANE_NETLIST=build/signoff/rdi_lane/layout/final.v \
  SCAN_TOP_NETLIST=build/signoff/rdi_top/layout/final.v scan-flush-lane scan-flush-top
step four_state make --no-print-directory four-state
step latency make --no-print-directory latency LATENCY_BENCH=build/signoff/rdi_top/bench
step floorplan make --no-print-directory lane-floorplan-check

exit $status

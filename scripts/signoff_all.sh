#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : rebuild every level, sign off, run own checks
#
# Order and overlap:
#   1. the partition to GDS and its timing views (the top is placed on them);
#   2. the top to GDS, while the partition's sign-off runs beside it
#      (the top's levels check reads the partition's run under build/signoff);
#   3. the top's sign-off, with the scan flush of both final netlists beside it;
#   4. the project's own checks on the signed-off outputs, hold at every
#      partition pin through the views against flat timing, the four-state run,
#      the latency read-out, the floorplan check of each level on its placed
#      database, the scan-chain and spare-cell tables and the integration views.
# Each level gets a plain run (build/signoff_plain/NAME) and a release run
# (--release, build/signoff/NAME, the one later steps read). A step's verdict
# goes to build/runs/summary.txt. Any FAIL there, or a step with no verdict,
# fails the whole target.
#
# RUN_NAME names the run in the integration views' manifest. Cores: the
# partition's two sign-off runs take 1 each beside the top's 13-thread build,
# which lasts longer than they do; the top's two runs take 7 each, with the
# scan flush on the last core. (At 3 each, the partition's runs took 51 and
# 53 min beside the top's build at 8 threads; one top run at 10 took 42 min
# with 296 min of CPU, so 3 each would not do for the top.)
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
LOGS=build/runs
RUN_NAME=${RUN_NAME:-local}
LANE_SIGNOFF_JOBS=${LANE_SIGNOFF_JOBS:-1}
TOP_SIGNOFF_JOBS=${TOP_SIGNOFF_JOBS:-7}
mkdir -p "$LOGS"
: > "$LOGS/summary.txt"

step() {
  local name=$1
  shift
  local start end verdict
  start=$(date -u +%s)
  echo "== $name (started $(date -u +%H:%M:%S))"
  if "$@" > "$LOGS/$name.log" 2>&1; then verdict=pass; else verdict=FAIL; fi
  end=$(date -u +%s)
  echo "   $name: $verdict in $(( (end - start) / 60 )) min (log $LOGS/$name.log)"
  echo "$name $verdict $(( end - start ))" >> "$LOGS/summary.txt"
}

# Plain run and release run of one level, side by side. Only these two jobs
# are waited for, because the top's runs share the shell with the scan flush.
signoff_level() {
  local level=$1 jobs=$2
  step "signoff_$level" signoff run "signoff/$level.toml" -j "$jobs" \
       --out "build/signoff_plain/$level" &
  local plain=$!
  step "release_$level" signoff run "signoff/$level.toml" -j "$jobs" --release &
  local release=$!
  wait "$plain" "$release"
  tail -n 1 "$LOGS/signoff_$level.log" "$LOGS/release_$level.log"
}

# ---- 1. partition ----------------------------------------------------------------
step build_rdi_lane make --no-print-directory lane-gds lane-views
[ -f build/rdi_lane/final/rdi_lane.gds ] || { echo "no partition GDS, stopping"; exit 1; }

# ---- 2. top, with the partition's sign-off beside it ------------------------------
signoff_level rdi_lane "$LANE_SIGNOFF_JOBS" &
lane_job=$!
step build_rdi_top make --no-print-directory top-gds
wait "$lane_job"
[ -f build/rdi_top/final/rdi_top.gds ] || { echo "no top GDS, stopping"; exit 1; }

# ---- 3. top sign-off, scan flush of the final netlists beside it -----------------
step scan_flush make --no-print-directory -k \
  SCAN_LANE_NETLIST=build/rdi_lane/final/rdi_lane.v \
  SCAN_TOP_NETLIST=build/rdi_top/final/rdi_top.v scan-flush-lane scan-flush-top &
scan_job=$!
signoff_level rdi_top "$TOP_SIGNOFF_JOBS"
wait "$scan_job"

# ---- 4. own checks on the signed-off outputs ---------------------------------------
step project_checks make --no-print-directory -k -j 4 CHECK_SOURCE=signoff project-checks
step view_flat_hold make --no-print-directory -k -j 4 view-flat-hold
step four_state make --no-print-directory four-state
step latency make --no-print-directory latency LATENCY_BENCH=build/signoff/rdi_top/bench
step floorplan_rdi_lane make --no-print-directory lane-floorplan-check
step floorplan_rdi_top make --no-print-directory top-floorplan-check
step tables make --no-print-directory scan-chain-table lane-spare-table top-spare-table
step handoff make --no-print-directory -j 3 handoff \
  HANDOFF_RUN_LANE="$RUN_NAME" HANDOFF_RUN_TOP="$RUN_NAME"

# ---- summary ---------------------------------------------------------------------
for name in build_rdi_lane signoff_rdi_lane release_rdi_lane build_rdi_top signoff_rdi_top release_rdi_top \
            scan_flush project_checks view_flat_hold four_state latency floorplan_rdi_lane floorplan_rdi_top tables handoff; do
  grep -q "^$name " "$LOGS/summary.txt" || echo "$name MISSING 0" >> "$LOGS/summary.txt"
done
echo "== summary"
cat "$LOGS/summary.txt"
if grep -Eq ' (FAIL|MISSING) ' "$LOGS/summary.txt"; then exit 1; fi
exit 0

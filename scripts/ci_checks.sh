#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
export TMPDIR=/tmp

status=0
pids=()
names=()

start() {
  local name=$1
  shift
  (
    started=$SECONDS
    "$@"
    status=$?
    echo "$(( SECONDS - started ))" > "$LOGS/$name.seconds"
    exit $status
  ) > "$LOGS/$name.log" 2>&1 &
  pids+=($!)
  names+=("$name")
}

verdict() {
  local log=$1
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# ---- function checks --------------------------------------------------------
signoff_function() {
  local level=$1
  signoff run "signoff/$level.toml" --only "$FUNCTION_CHECKS"
  verdict "$LOGS/function_$level.log"
}

FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}
export FUNCTION_CHECKS
start function_rdi_top signoff_function rdi_top
start function_rdi_lane signoff_function rdi_lane

# ---- reference model --------------------------------------------------------
start model make --no-print-directory model

# ---- four-state run and the latency check, each with its failing case -------
start four_state make --no-print-directory four-state four-state-fails latency-fails

# ---- partition through global placement, early sign-off, top placement ------
# The top's early placement check reads the globally placed partition, so it
# starts here, beside the partition's early sign-off, with a log of its own.
top_early() {
  make --no-print-directory THREADS=4 TOP_THREADS=4 top-early-check > "$LOGS/top_early.log" 2>&1
  local status=$?
  grep -H elapsed build/rdi_top_early/logs/*.log
  if [ $status -eq 0 ]; then
    grep '^check_floorplan' "$LOGS/top_early.log"
  else
    tail -15 "$LOGS/top_early.log"
  fi
  return $status
}

lane_flow() {
  make --no-print-directory THREADS=4 lane-gpl-check lane-gpl-check-fails lane-floorplan-check-fails lane-view-arcs-fails \
    lane-spare-table-fails || return 1
  top_early > "$LOGS/top_early.summary" 2>&1 &
  local top=$!
  signoff run signoff/rdi_lane.toml --early build/rdi_lane/3_1_gpl.odb | tee build/ci/early_rdi_lane.out
  tail -1 build/ci/early_rdi_lane.out | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
  local early=$?
  wait "$top"
  local placed=$?
  echo "top-early-check: exit $placed (log $LOGS/top_early.log)"
  cat "$LOGS/top_early.summary"
  [ $early -eq 0 ] && [ $placed -eq 0 ]
}
start lane_flow lane_flow

# ---- top synthesis, then early sign-off on its netlist ----------------------
top_flow() {
  make --no-print-directory THREADS=4 top-synth || return 1
  signoff run signoff/rdi_top.toml --early build/rdi_top/1_synth.v | tee build/ci/early_rdi_top.out
  tail -1 build/ci/early_rdi_top.out | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}
start top_flow top_flow

# ---- collect ----------------------------------------------------------------
for i in "${!pids[@]}"; do
  wait "${pids[$i]}"
  result=$?
  seconds=$(cat "$LOGS/${names[$i]}.seconds" 2>/dev/null || echo "?")
  if [ $result -eq 0 ]; then
    echo "PASS ${names[$i]} in $seconds s"
  else
    echo "FAIL ${names[$i]} in $seconds s (last lines of $LOGS/${names[$i]}.log follow)"
    tail -25 "$LOGS/${names[$i]}.log"
    status=1
  fi
done

exit $status

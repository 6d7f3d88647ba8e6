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
  ( "$@" ) > "$LOGS/$name.log" 2>&1 &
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

# ---- partition through global placement, then early sign-off ----------------
lane_flow() {
  make --no-print-directory THREADS=4 lane-gpl-check lane-gpl-check-fails lane-floorplan-check-fails || return 1
  signoff run signoff/rdi_lane.toml --early build/rdi_lane/3_1_gpl.odb | tee build/ci/early_rdi_lane.out
  tail -1 build/ci/early_rdi_lane.out | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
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
  if wait "${pids[$i]}"; then
    echo "PASS ${names[$i]}"
  else
    echo "FAIL ${names[$i]} (last lines of $LOGS/${names[$i]}.log follow)"
    tail -25 "$LOGS/${names[$i]}.log"
    status=1
  fi
done

exit $status

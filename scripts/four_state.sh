#!/bin/bash
# ============================================================================
# four_state.sh : X and Z on rdi_top control outputs after reset
# ============================================================================
#
# Usage: scripts/four_state.sh [OUT_DIR] [-- EXTRA_FILE... -DFOUR_STATE_TOP=NAME]
#
# Icarus starts every register unknown. The testbench applies the resets of
# the specification and judges rs_valid, rs_frame, scan_out, reg_ack and
# reg_rdata on every edge after the reset has acted; the east data buses are
# left out. A failed compile, a failed run or a missing verdict is a failure.

set -u
cd "$(dirname "$0")/.."

out=${1:-build/verify/fourstate}
shift || true
[ "${1:-}" = "--" ] && shift
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/rdi_top.json'))['files']))") || {
  echo "FOUR-STATE FAIL: designs/rdi_top.json not read"; exit 1; }

# ---- compile ----------------------------------------------------------------
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb $files tb/four_state_tb.sv "$@" \
     > "$out/compile.log" 2>&1; then
  grep -v "cannot be synthesized" "$out/compile.log" | head -20
  echo "FOUR-STATE FAIL: Icarus did not compile the design"
  exit 1
fi

# ---- run --------------------------------------------------------------------
timeout 600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
status=$?
grep -E "FOUR-STATE|judged" "$out/run.log"
if [ $status -ne 0 ]; then
  echo "FOUR-STATE FAIL: vvp ended with status $status"
  exit 1
fi
if [ "$(grep -E '^FOUR-STATE (PASS|FAIL)' "$out/run.log" | tail -1)" != "FOUR-STATE PASS" ]; then
  echo "FOUR-STATE FAIL: see $out/run.log"
  exit 1
fi
exit 0

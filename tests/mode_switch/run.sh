#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# SIM_FOUR_STATE runs a four-state simulation: FILELIST TOP [PLUSARGS...]
sim=${SIM_FOUR_STATE:-$root/tools/sim_four_state.sh}
if [ ! -x "$sim" ] && ! command -v "$sim" > /dev/null; then
  echo "mode_switch: no four-state simulator command ($sim)" >&2
  exit 1
fi

out=${BUILD_DIR:-$root/build}/mode_switch
mkdir -p "$out"
log=$out/run.log

status=0
"$sim" "${MODE_SWITCH_FILES:-tests/mode_switch/files.f}" mode_switch_tb "$@" > "$log" 2>&1 || status=$?

grep -E '^(FIGURE|switch to)' "$log" || true
if [ "$status" -ne 0 ]; then
  echo "mode_switch: FAIL (simulator exit $status, see $log)"
  grep -iE 'error' "$log" | head -20 || true
  exit 1
fi
if ! grep -q '^FIGURE min_pulse_ps ' "$log" || ! grep -q '^FIGURE switch_cycles ' "$log"; then
  echo "mode_switch: FAIL (figures missing, see $log)"
  exit 1
fi
if [ "$(grep -E 'MODE SWITCH (PASS|FAIL)' "$log" | tail -1)" != "MODE SWITCH PASS" ]; then
  echo "mode_switch: FAIL (see $log)"
  exit 1
fi
echo "mode_switch: PASS"

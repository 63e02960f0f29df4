#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# SIM_FOUR_STATE runs a four-state simulation: FILELIST TOP [PLUSARGS...]. With SIM_START_SEED and
# SIM_START_MODULES it draws the start state of those modules from the seed.
sim=${SIM_FOUR_STATE:-$root/tools/sim_four_state.sh}
if [ ! -x "$sim" ] && ! command -v "$sim" > /dev/null; then
  echo "mode_switch: no four-state simulator command ($sim)" >&2
  exit 1
fi

out=${BUILD_DIR:-$root/build}/mode_switch
mkdir -p "$out"
files=${MODE_SWITCH_FILES:-tests/mode_switch/files.f}
source tests/mode_switch/powerup_cases.sh

# judge NAME LOG VERDICT FIGURE...: the simulator's exit status is in sim_status
judge() {
  local name=$1 log=$2 verdict=$3
  shift 3
  if [ "$sim_status" -ne 0 ]; then
    echo "$name: FAIL (simulator exit $sim_status, see $log)"
    grep -iE 'error' "$log" | head -20 || true
    return 1
  fi
  for figure in "$@"; do
    if ! grep -q "^FIGURE $figure " "$log"; then
      echo "$name: FAIL (figure $figure missing, see $log)"
      return 1
    fi
  done
  if [ "$(grep -E "$verdict (PASS|FAIL)" "$log" | tail -1)" != "$verdict PASS" ]; then
    echo "$name: FAIL (see $log)"
    grep -E '^ERROR' "$log" | head -20 || true
    return 1
  fi
  echo "$name: PASS"
}

status=0

# switches, clock unit resets and shift
log=$out/run.log
sim_status=0
"$sim" "$files" mode_switch_tb "$@" > "$log" 2>&1 || sim_status=$?
grep -E '^(FIGURE|switch to)' "$log" || true
judge mode_switch "$log" "MODE SWITCH" min_pulse_ps switch_cycles || status=1

# power-up from drawn states of the legs' flops
for entry in "${powerup_cases[@]}"; do
  read -r name seed select <<< "$entry"
  log=$out/$name.log
  sim_status=0
  SIM_START_SEED=$seed SIM_START_MODULES=cwb_clock_leg \
    "$sim" "$files" mode_switch_tb +powerup +clk_sel="$select" "$@" > "$log" 2>&1 || sim_status=$?
  echo "$name: seed $seed, clk_sel=$select"
  grep -E '^(FIGURE|power-up with)' "$log" || true
  if ! grep -q '^sim_start: ' "$log"; then
    echo "mode_switch $name: FAIL (no start state drawn, see $log)"
    status=1
    continue
  fi
  judge "mode_switch $name" "$log" "POWER-UP" powerup_min_pulse_ps || status=1
done

exit $status

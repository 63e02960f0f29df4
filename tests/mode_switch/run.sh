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

# clk_rst_n around a change of clk_sel, at three phases of clk_red
for red_start in 211 754 1296; do
  name=reset_switch_$red_start
  log=$out/$name.log
  sim_status=0
  "$sim" "$files" reset_switch_tb +red_start="$red_start" "$@" > "$log" 2>&1 || sim_status=$?
  echo "$name: clk_red starts at $red_start ps"
  grep -E '^FIGURE' "$log" || true
  judge "mode_switch $name" "$log" "RESET SWITCH" reset_switch_points fewest_edges_after_fall || status=1
done

# shift entered with clk_ctl high, then the set-up pulse on clk_scan
log=$out/shift_entry.log
sim_status=0
"$sim" "$files" shift_entry_tb "$@" > "$log" 2>&1 || sim_status=$?
grep -E '^(FIGURE|shift entry)' "$log" || true
judge "mode_switch shift_entry" "$log" "SHIFT ENTRY" shift_edges_missed_by_clk_ctl || status=1

# Negative case: without the set-up pulse clk_ctl must miss the first shift edge and nothing else, or
# the check above could not fail.
name="shift_entry_no_pulse (negative case, the bench must fail)"
log=$out/shift_entry_no_pulse.log
sim_status=0
"$sim" "$files" shift_entry_tb +no_setup_pulse "$@" > "$log" 2>&1 || sim_status=$?
grep -E '^(FIGURE|shift entry)' "$log" || true
if [ "$sim_status" -ne 0 ]; then
  echo "mode_switch $name: FAIL (simulator exit $sim_status, see $log)"
  status=1
elif [ "$(grep -E 'SHIFT ENTRY (PASS|FAIL)' "$log" | tail -1)" != "SHIFT ENTRY FAIL 1 errors" ] \
  || ! grep -q '^FIGURE shift_edges_missed_by_clk_ctl 1$' "$log" \
  || ! grep -q '^ERROR clk_ctl missed shift edge 1 ' "$log"; then
  echo "mode_switch $name: FAIL (the bench did not fail on the first shift edge alone, see $log)"
  status=1
else
  echo "mode_switch $name: PASS (it failed on the first shift edge, as it must)"
fi

exit $status

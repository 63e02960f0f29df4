#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# one corner a run, SS with the late delays of its SDF and FF with the early ones
corner=${1:-}
shift || true
case $corner in
  SS) delays=max ;;
  FF) delays=min ;;
  *)
    echo "mode_switch_netlist: corner must be SS or FF" >&2
    exit 1
    ;;
esac

# SIM_SDF runs a gate-level simulation with SDF delays: FILELIST TOP SCOPE SDF min|max [PLUSARGS...]
sim=${SIM_SDF:-$root/tools/sim_sdf.sh}
if [ ! -x "$sim" ] && ! command -v "$sim" > /dev/null; then
  echo "mode_switch_netlist: no simulator command for SDF ($sim)" >&2
  exit 1
fi
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
netlist=${NETLIST:-build/cwb/final/cwb.v}
sdf=${SDF_DIR:-build/cwb/sdf}/cwb_$corner.sdf
for input in "$netlist" "$sdf"; do
  if [ ! -s "$input" ]; then
    echo "mode_switch_netlist $corner: FAIL (missing $input)"
    exit 1
  fi
done

out=${BUILD_DIR:-$root/build}/mode_switch_netlist/$corner
mkdir -p "$out"
source tests/mode_switch/powerup_cases.sh

python3 tests/mode_switch/netlist_setup.py "$netlist" "$out/netlist" --kit "$platform/verilog/stdcell" \
  --rams rtl/models > "$out/setup.log" 2>&1 || {
  cat "$out/setup.log"
  echo "mode_switch_netlist $corner: FAIL (netlist setup)"
  exit 1
}
cp "$out/netlist/files.f" "$out/files.f"
echo "$root/tests/mode_switch/mode_switch_netlist_tb.sv" >> "$out/files.f"

# judge NAME LOG VERDICT FIGURE...: the simulator's exit status is in sim_status
judge() {
  local name=$1 log=$2 verdict=$3
  shift 3
  local stem=${log%.log}

  # The first stages of the synchronizers take asynchronous inputs by design, so their timing checks
  # may fail, and so may the setup and hold checks of a reset synchronizer's second stage, whose first
  # stage the raw reset clears at any time. Any other violation but the one below fails the run. The counts are printed even when the
  # simulation failed for another reason, so that a second cause shows.
  # Recovery and removal on a leg's enable clear: the other leg's latch releases it while D equals Q.
  # A short pulse on a clear comes where both latches open with an enable at one, which only a power-up
  # state makes, with clk_rst_n low; the flop it leaves metastable has its latch open for at least 290 ps
  # before its clock rises. These are counted apart and printed, since the simulator does not model
  # metastability.
  # The kit names removal $hold, so the clear's own edge times tell it from the data pin's hold check.
  grep '^timing violation: ' "$log" > "$stem.violations.txt" || true
  grep '^enable clear: ' "$log" > "$stem.clears.txt" || true
  local kind
  for kind in synchronizers clear_checks clear_runts elsewhere; do
    : > "$stem.$kind.txt"
  done
  awk -v clears="$stem.clears.txt" -v stem="$stem" '
    BEGIN {
      while ((getline line < clears) > 0) {
        split(line, field, " ")
        edge[field[3] " " field[5]] = 1
      }
    }
    {
      instance = $4
      sub(/^.*\.dut\./, "dut.", instance)
      if (instance ~ /^dut\.u_clk\..*first_stage/ \
          || ($3 ~ /^\$(setup|hold)$/ && instance ~ /^dut\.u_clk\.u_(core_reset|ctl_reset|halt_sync|mbist_reset)\.second_stage/)) {
        print > (stem ".synchronizers.txt")
      } else if ($3 ~ /^\$(recovery|removal|hold)$/ && instance ~ /^dut\.u_clk\.u_mux\.u_(full|red)_leg\.enable/ \
                 && ((instance " " $9) in edge || (instance " " $12) in edge)) {
        print > (stem ".clear_checks.txt")
      } else if ($3 == "$width" && instance ~ /^dut\.u_clk\.u_mux\.u_(full|red)_leg\.enable/ \
                 && (instance " " $9) in edge && (instance " " $12) in edge) {
        print > (stem ".clear_runts.txt")
      } else {
        print > (stem ".elsewhere.txt")
      }
    }' "$stem.violations.txt"
  echo "timing violations on synchronizer first stages: $(grep -c . "$stem.synchronizers.txt" || true)"
  echo "timing violations of enable flops against their clear: $(grep -c . "$stem.clear_checks.txt" || true)"
  echo "short pulses on the enable clears: $(grep -c . "$stem.clear_runts.txt" || true)"
  local outside
  outside=$(grep -c . "$stem.elsewhere.txt" || true)
  echo "timing violations elsewhere: $outside"

  if [ "$sim_status" -ne 0 ]; then
    echo "$name: FAIL (simulator exit $sim_status, see $log)"
    grep -iE 'error|incomplete|missing' "$log" | head -20 || true
    return 1
  fi
  for figure in "$@"; do
    if ! grep -q "^FIGURE $figure " "$log"; then
      echo "$name: FAIL (figure $figure missing, see $log)"
      return 1
    fi
  done
  if ! grep -q '^sim_sdf: SDF annotation complete' "$log"; then
    echo "$name: FAIL (SDF annotation not confirmed, see $log)"
    return 1
  fi
  if [ "$outside" -ne 0 ]; then
    head -20 "$stem.elsewhere.txt"
    echo "$name: FAIL (timing violations outside the synchronizers and enable clears, see $log)"
    return 1
  fi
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
"$sim" "$out/files.f" mode_switch_netlist_tb dut "$sdf" "$delays" "$@" > "$log" 2>&1 || sim_status=$?
grep -E "^(FIGURE|shortest|latest|switch to)" "$log" || true
judge "mode_switch_netlist $corner" "$log" "MODE SWITCH" \
  min_pulse_ps switch_min_pulse_ps min_leaf_pulse_ps min_ctl_pulse_ps switch_cycles || status=1

# power-up from drawn states of the legs' flops
for entry in "${powerup_cases[@]}"; do
  read -r name seed select <<< "$entry"
  log=$out/$name.log
  sim_status=0
  "$sim" "$out/files.f" mode_switch_netlist_tb dut "$sdf" "$delays" +powerup +start_seed="$seed" +clk_sel="$select" "$@" \
    > "$log" 2>&1 || sim_status=$?
  echo "$name: seed $seed, clk_sel=$select"
  grep -E "^(FIGURE|shortest|power-up with)" "$log" || true
  judge "mode_switch_netlist $corner $name" "$log" "POWER-UP" powerup_min_pulse_ps powerup_min_leaf_pulse_ps || status=1
done

exit $status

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
log=$out/run.log

python3 tests/mode_switch/netlist_setup.py "$netlist" "$out/netlist" --kit "$platform/verilog/stdcell" \
  --rams rtl/models > "$out/setup.log" 2>&1 || {
  cat "$out/setup.log"
  echo "mode_switch_netlist $corner: FAIL (netlist setup)"
  exit 1
}
cp "$out/netlist/files.f" "$out/files.f"
echo "$root/tests/mode_switch/mode_switch_netlist_tb.sv" >> "$out/files.f"

status=0
"$sim" "$out/files.f" mode_switch_netlist_tb dut "$sdf" "$delays" "$@" > "$log" 2>&1 || status=$?

grep -E "^(FIGURE|shortest|latest|switch to)" "$log" || true

# The first stages of the synchronizers take asynchronous inputs by design, so only their timing
# checks may fail. Any other violation fails the run. Both counts are printed even when the simulation
# failed for another reason, so that a second cause shows.
grep '^timing violation: ' "$log" > "$out/violations.txt" || true
outside=$(grep -cv 'u_clk\..*first_stage' "$out/violations.txt" || true)
echo "timing violations on synchronizer first stages: $(grep -c 'u_clk\..*first_stage' "$out/violations.txt" || true)"
echo "timing violations elsewhere: $outside"
if [ "$status" -ne 0 ]; then
  echo "mode_switch_netlist $corner: FAIL (simulator exit $status, see $log)"
  grep -iE 'error|incomplete|missing' "$log" | head -20 || true
  exit 1
fi
for figure in min_pulse_ps switch_min_pulse_ps min_leaf_pulse_ps min_ctl_pulse_ps switch_cycles; do
  if ! grep -q "^FIGURE $figure " "$log"; then
    echo "mode_switch_netlist $corner: FAIL (figure $figure missing, see $log)"
    exit 1
  fi
done
if ! grep -q '^sim_sdf: SDF annotation complete' "$log"; then
  echo "mode_switch_netlist $corner: FAIL (SDF annotation not confirmed, see $log)"
  exit 1
fi

if [ "$outside" -ne 0 ]; then
  grep -v 'u_clk\..*first_stage' "$out/violations.txt" | head -20 || true
  echo "mode_switch_netlist $corner: FAIL (timing violations outside the synchronizers, see $log)"
  exit 1
fi

if [ "$(grep -E 'MODE SWITCH (PASS|FAIL)' "$log" | tail -1)" != "MODE SWITCH PASS" ]; then
  echo "mode_switch_netlist $corner: FAIL (see $log)"
  exit 1
fi
echo "mode_switch_netlist $corner: PASS"

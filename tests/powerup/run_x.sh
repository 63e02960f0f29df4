#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# LEVEL takes netlist for the routed netlist and rtl for the RTL, which runs without the trace
level=${LEVEL:-netlist}
modes=${MODES:-full reduced}
phase_full=${PHASE_FULL:-0.35}
phase_red=${PHASE_RED:-0.30}
gap=${RELEASE_GAP:-0}
window_ns=${WINDOW_NS:-1000}
netlist=${NETLIST:-build/cwb/final/cwb.v}
limit=${TIME_LIMIT_S:-600}
sim=${SIM_NETLIST:-$root/tools/sim_netlist.sh}
[ "$level" = rtl ] && sim=${SIM_FOUR_STATE:-$root/tools/sim_four_state.sh}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=${BUILD_DIR:-$root/build}/powerup_x
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/*.vcd "$out"/*.trace

fail() {
  echo "powerup_x $1: FAIL ($2)"
  exit 1
}

case $level in
  netlist) [ -s "$netlist" ] || fail "netlist" "missing $netlist" ;;
  rtl) ;;
  *) fail "$level" "level must be netlist or rtl" ;;
esac
for mode in $modes; do
  case $mode in
    full | reduced) ;;
    *) fail "$mode" "mode must be full or reduced" ;;
  esac
done
if [ ! -x "$sim" ] && ! command -v "$sim" > /dev/null; then
  fail "simulator" "no simulator command $sim"
fi

if [ "$level" = rtl ]; then
  python3 - "$out/netlist.f" <<'PY'
import glob
import json
import sys

design = json.load(open("design.json"))["files"]
models = [name for name in sorted(glob.glob("rtl/models/*.v")) if name not in design]
with open(sys.argv[1], "w") as listing:
    listing.write("".join(name + "\n" for name in design + models + ["tests/powerup/powerup_tb.sv"]))
PY
else
  spares=()
  for spare in ${SPARE_POINTS:-}; do
    spares+=(--spare "$spare")
  done
  python3 tests/mode_switch/netlist_setup.py "$netlist" "$out/netlist" --kit "$platform/verilog/stdcell" \
    --rams rtl/models > "$out/setup.log" 2>&1 &&
    python3 tests/powerup/start_points.py "$netlist" "$out/netlist/start_points.svh" \
      --kit "$platform/verilog/stdcell" "${spares[@]}" >> "$out/setup.log" 2>&1 || {
    cat "$out/setup.log"
    fail "netlist" "setup, see $out/setup.log"
  }
  {
    cat "$out/netlist/files.f"
    echo "+define+GATE_LEVEL"
    echo "$root/tests/powerup/powerup_tb.sv"
  } > "$out/netlist.f"
fi

# Every flop starts unknown. The gate latches of the legs are held low at supply-up, as the power-up lock
# brings them up in silicon, and the three resets rise together once both PLLs run.
export SIM_THREADS=${SIM_THREADS:-4} SIM_BUILD_THREADS=${SIM_BUILD_THREADS:-4}
for mode in $modes; do
  select=0
  [ "$mode" = reduced ] && select=1
  dump=()
  [ "$level" = netlist ] && dump=("+vcd=$out/$mode.vcd")
  (
    begin=$SECONDS
    result=0
    timeout -k 30 "$limit" "$sim" "$out/netlist.f" powerup_tb +unknown +clk_sel=$select +phase_full="$phase_full" \
      +phase_red="$phase_red" +window_ns="$window_ns" +release_gap="$gap" "${dump[@]}" > "$out/$mode.log" 2>&1 ||
      result=$?
    echo "$result $((SECONDS - begin))" > "$out/$mode.status"
  ) &
done
wait

status=0
for mode in $modes; do
  log=$out/$mode.log
  read -r result seconds < "$out/$mode.status"
  verdict=$(grep -E '^POWERUP (PASS|FAIL)' "$log" | tail -1 || true)
  if [ "$result" -eq 124 ] || [ "$result" -eq 137 ]; then
    echo "powerup_x $mode: FAIL (time-out after $seconds s, see $log)"
    status=1
    continue
  fi
  if [ -z "$verdict" ]; then
    grep -iE 'error|fatal' "$log" | head -10 || true
    echo "powerup_x $mode: FAIL (simulator exit $result with no verdict, see $log)"
    status=1
    continue
  fi
  if [ "$verdict" = "POWERUP PASS" ] && [ "$result" -eq 0 ]; then
    echo "powerup_x $mode: PASS, no unknown output or read, $seconds s"
    continue
  fi
  status=1
  grep '^ERROR: ' "$log" | sed 's/^ERROR: [^ ]* //' | head -12
  grep -E '^powerup: .* failed on ' "$log" || true
  grep -E '^powerup: (STATUS|CONTROL|MBIST_STATUS|MBIST_FAIL) ' "$log" || true

  # the unknown traced back through the netlist from in_ready and from the core reset synchronizer
  if [ "$level" = netlist ]; then
    release_fs=$(sed -n 's/^powerup: release at \([0-9.]*\) ps.*/\1/p' "$log" | awk '{ printf "%d", $1 * 1000 }')
    for start in in_ready u_clk.u_core_reset.second_stage; do
      python3 tests/powerup/x_trace.py "$out/netlist/cwb.v" "$out/$mode.vcd" --kit "$platform/verilog/stdcell" \
        --start "$start" --release-fs "${release_fs:-0}" --list 12 >> "$out/$mode.trace" 2>&1 || true
    done
    grep -E '^x_trace: (in_ready|u_clk|unknown flops by unit)|^    .*/QN \(' "$out/$mode.trace" | head -20 || true
  fi
  where=$log
  [ "$level" = netlist ] && where="$log and $out/$mode.trace"
  echo "powerup_x $mode: FAIL ($(grep -c '^ERROR: ' "$log") unknown or wrong values after the bounds, simulator exit" \
    "$result, $seconds s, see $where)"
done

if [ "$status" -ne 0 ]; then
  echo "powerup_x: FAIL"
else
  echo "powerup_x: PASS"
fi
exit $status

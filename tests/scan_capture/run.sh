#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${NETLIST:-build/cwb/final/cwb.v}
sdf_dir=${SDF_DIR:-build/cwb/sdf}
corners=${CORNERS:-SS FF}
patterns=${PATTERNS:-8}
seed=${SEED:-1}
zero_sim=${SIM_NETLIST:-$root/tools/sim_netlist.sh}
sdf_sim=${SIM_SDF:-$root/tools/sim_sdf.sh}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=${BUILD_DIR:-$root/build}/scan_capture
mkdir -p "$out"
rm -f "$out"/*.log

failed() {
  echo "scan_capture: FAIL ($1)"
  exit 1
}

# inputs
for corner in $corners; do
  case $corner in
    SS | FF) ;;
    *) failed "corner must be SS or FF, not $corner" ;;
  esac
done
for input in "$netlist" $(for corner in $corners; do echo "$sdf_dir/cwb_$corner.sdf"; done); do
  [ -s "$input" ] || failed "missing $input"
done
for sim in "$zero_sim" "$sdf_sim"; do
  [ -x "$sim" ] || command -v "$sim" > /dev/null || failed "no simulator command $sim"
done

# chains and the two netlist copies
python3 scripts/scan_chains.py "$netlist" --plusargs "$out/plusargs.txt" --order "$out/order.txt" > "$out/chains.log" || {
  cat "$out/chains.log"
  failed "chains not traced"
}
python3 scripts/sim_netlist.py "$netlist" "$out/zero" > "$out/zero_setup.log" 2>&1 || {
  cat "$out/zero_setup.log"
  failed "netlist setup without delays"
}
python3 tests/mode_switch/netlist_setup.py "$netlist" "$out/sdf" --kit "$platform/verilog/stdcell" \
  --rams rtl/models > "$out/sdf_setup.log" 2>&1 || {
  cat "$out/sdf_setup.log"
  failed "netlist setup with delays"
}
for kind in zero sdf; do
  { cat "$out/$kind/files.f"; echo "$root/tests/scan_capture/scan_capture_tb.sv"; } > "$out/$kind.f"
done
plusargs=($(cat "$out/plusargs.txt") "+patterns=$patterns" "+seed=$seed")

reasons=()

# judge NAME LOG STATUS: the bench's own result, then the unload lines
judge() {
  local name=$1 log=$2 status=$3
  if [ "$status" -ne 0 ]; then
    grep -iE 'error|fatal' "$log" | head -10 || true
    reasons+=("$name: simulator exit $status, see $log")
    return
  fi
  if [ "$(grep -E '^SCAN CAPTURE PROTOCOL (PASS|FAIL)' "$log" | tail -1)" != "SCAN CAPTURE PROTOCOL PASS" ]; then
    reasons+=("$name: protocol not confirmed, see $log")
  fi
  local unloads
  unloads=$(grep -c '^unload ' "$log" || true)
  if [ "$unloads" -ne $((8 * patterns)) ]; then
    reasons+=("$name: $unloads unload lines against $((8 * patterns)), see $log")
  fi
}

# timed NAME COMMAND...: one simulation, its wall time in NAME.seconds
timed() {
  local name=$1 begin=$SECONDS status=0
  shift
  "$@" > "$out/$name.log" 2>&1 || status=$?
  echo $((SECONDS - begin)) > "$out/$name.seconds"
  return "$status"
}

# The run without delays and one run a corner go side by side, one simulator thread each, since this
# bench runs no faster on more.
export SIM_THREADS=1
start=$SECONDS
pids=()
timed zero "$zero_sim" "$out/zero.f" scan_capture_tb "${plusargs[@]}" &
pids+=($!)
for corner in $corners; do
  case $corner in
    SS) delays=max ;;
    FF) delays=min ;;
  esac
  timed "$corner" "$sdf_sim" "$out/sdf.f" scan_capture_tb dut "$sdf_dir/cwb_$corner.sdf" "$delays" \
    "${plusargs[@]}" &
  pids+=($!)
done
statuses=()
for pid in "${pids[@]}"; do
  status=0
  wait "$pid" || status=$?
  statuses+=("$status")
done
times="without delays $(cat "$out/zero.seconds") s"
for corner in $corners; do
  times+=", $corner $(cat "$out/$corner.seconds") s"
done
echo "scan_capture: runs took $((SECONDS - start)) s ($times)"
judge "zero delay" "$out/zero.log" "${statuses[0]}"

# SS with the late delays of its SDF and FF with the early ones
logs=()
index=1
for corner in $corners; do
  log=$out/$corner.log
  judge "$corner" "$log" "${statuses[$index]}"
  index=$((index + 1))
  if ! grep -q '^sim_sdf: SDF annotation complete' "$log"; then
    reasons+=("$corner: SDF annotation not confirmed, see $log")
  fi

  # The first stage of each synchronizer in the clock unit takes its reset or input asynchronously by
  # design, so its timing checks may fail. Every other violation fails the run.
  grep '^timing violation: ' "$log" > "$out/$corner.violations.txt" || true
  awk '{ instance = $4; sub(/^.*\.dut\./, "dut.", instance) }
       instance !~ /^dut\.u_clk\..*first_stage/' "$out/$corner.violations.txt" > "$out/$corner.elsewhere.txt"
  exempt=$(($(grep -c . "$out/$corner.violations.txt" || true) - $(grep -c . "$out/$corner.elsewhere.txt" || true)))
  outside=$(grep -c . "$out/$corner.elsewhere.txt" || true)
  echo "scan_capture $corner: timing violations on synchronizer first stages: $exempt, elsewhere: $outside"
  if [ "$outside" -ne 0 ]; then
    head -10 "$out/$corner.elsewhere.txt"
    reasons+=("$corner: $outside timing violations outside the synchronizer first stages")
  fi
  logs+=("$corner=$log")
done

# unloaded bits against the run without delays, and unknown bits in any run
python3 tests/scan_capture/compare.py "$out/zero.log" "${logs[@]}" --patterns "$patterns" --order "$out/order.txt" ||
  reasons+=("unloaded bits differ, are unknown, or are unreadable")

if [ "${#reasons[@]}" -ne 0 ]; then
  for reason in "${reasons[@]}"; do
    echo "scan_capture: $reason"
  done
  echo "scan_capture: FAIL"
  exit 1
fi
echo "scan_capture: PASS"

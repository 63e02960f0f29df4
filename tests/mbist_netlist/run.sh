#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# CORNERS takes SS and FF for the routed netlist with its SDF, and rtl for the RTL without delays
corners=${CORNERS:-SS FF}
modes=${MODES:-full reduced}
cases=${CASES:-none banks ranges single}
jobs=${MBIST_JOBS:-4}
netlist=${NETLIST:-build/cwb/final/cwb.v}
sdf_dir=${SDF_DIR:-build/cwb/sdf}
seed=${SEED:-1}
limit=${TIME_LIMIT_S:-3600}
sdf_sim=${SIM_SDF:-$root/tools/sim_sdf.sh}
rtl_sim=${SIM_FOUR_STATE:-$root/tools/sim_four_state.sh}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=${BUILD_DIR:-$root/build}/mbist_netlist
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/*.seconds

status=0
runs=()

fail() {
  echo "mbist_netlist $1: FAIL ($2)"
  status=1
}

# inputs
for corner in $corners; do
  case $corner in
    SS | FF)
      for input in "$netlist" "$sdf_dir/cwb_$corner.sdf"; do
        if [ ! -s "$input" ]; then
          for mode in $modes; do fail "$corner $mode" "missing $input"; done
          continue 2
        fi
      done
      sim=$sdf_sim
      ;;
    rtl) sim=$rtl_sim ;;
    *)
      fail "$corner" "corner must be SS, FF or rtl"
      continue
      ;;
  esac
  if [ ! -x "$sim" ] && ! command -v "$sim" > /dev/null; then
    for mode in $modes; do fail "$corner $mode" "no simulator command $sim"; done
    continue
  fi
  for mode in $modes; do
    case $mode in
      full | reduced)
        for fault_case in $cases; do
          case $fault_case in
            none | banks | ranges | single) runs+=("$corner $mode $fault_case") ;;
            *) fail "$corner $mode $fault_case" "case must be none, banks, ranges or single" ;;
          esac
        done
        ;;
      *) fail "$corner $mode" "mode must be full or reduced" ;;
    esac
  done
done

if [ "${#runs[@]}" -eq 0 ]; then
  echo "mbist_netlist: FAIL (no run)"
  exit 1
fi

# file lists
if printf '%s\n' "${runs[@]}" | grep -qE '^(SS|FF) '; then
  if python3 tests/mode_switch/netlist_setup.py "$netlist" "$out/netlist" --kit "$platform/verilog/stdcell" \
    --rams rtl/models > "$out/setup.log" 2>&1; then
    {
      echo "+define+CWB_MEMORY_FAULTS"
      echo "$root/tb/cwb_memory_fault.sv"
      cat "$out/netlist/files.f"
      echo "+define+GATE_LEVEL"
      cat tests/mbist_netlist/files.f
    } > "$out/netlist.f"
  else
    cat "$out/setup.log"
    for run in "${runs[@]}"; do
      [[ $run == rtl* ]] || fail "$run" "netlist setup, see $out/setup.log"
    done
    mapfile -t runs < <(printf '%s\n' "${runs[@]}" | grep '^rtl' || true)
  fi
fi
if printf '%s\n' "${runs[@]}" | grep -q '^rtl '; then
  python3 - "$out/rtl.f" <<'PY'
import glob
import json
import os
import sys

design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]
models = [name for name in sorted(glob.glob("rtl/models/*.v")) if name not in design]
bench = open("tests/mbist_netlist/files.f").read().split()
with open(sys.argv[1], "w") as listing:
    listing.write("+define+CWB_MEMORY_FAULTS\ntb/cwb_memory_fault.sv\n")
    listing.write("".join(name + "\n" for name in design + models + bench))
PY
fi

# One run a corner, mode and case, MBIST_JOBS of them side by side on one simulator thread each.
export SIM_THREADS=1
pids=()
for run in "${runs[@]}"; do
  read -r corner mode fault_case <<< "$run"
  select=0
  [ "$mode" = reduced ] && select=1
  name=${corner}_${mode}_$fault_case
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  (
    begin=$SECONDS
    result=0
    case $corner in
      SS | FF)
        delays=max
        [ "$corner" = FF ] && delays=min
        timeout -k 30 "$limit" "$sdf_sim" "$out/netlist.f" mbist_netlist_tb dut "$sdf_dir/cwb_$corner.sdf" "$delays" \
          +clk_sel=$select +fault_case="$fault_case" +start_seed="$seed" > "$out/$name.log" 2>&1 || result=$?
        ;;
      rtl)
        timeout -k 30 "$limit" "$rtl_sim" "$out/rtl.f" mbist_netlist_tb +clk_sel=$select +fault_case="$fault_case" \
          > "$out/$name.log" 2>&1 || result=$?
        ;;
    esac
    echo $((SECONDS - begin)) > "$out/$name.seconds"
    echo "$result" > "$out/$name.status"
  ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

# judge CORNER MODE CASE
judge() {
  local corner=$1 mode=$2 fault_case=$3
  local name=${corner}_${mode}_$fault_case
  local log=$out/$name.log
  local result seconds
  result=$(cat "$out/$name.status" 2> /dev/null || echo 1)
  seconds=$(cat "$out/$name.seconds" 2> /dev/null || echo 0)
  local summary="$corner $mode $fault_case"

  if [ "$result" -eq 124 ] || [ "$result" -eq 137 ]; then
    fail "$summary" "time-out after $seconds s, see $log"
    return
  fi

  # Before the start write, the power-up may violate the checks of the synchronizer first stages, of a
  # reset synchronizer's second stage and of the mux legs' enable flops against their clear, which take
  # asynchronous inputs by design. From the start write on, every violation fails.
  local violations=0 exempt=0
  if [ "$corner" != rtl ]; then
    local window
    window=$(sed -n 's/^mbist window from \([0-9]*\) fs$/\1/p' "$log" | tail -1)
    grep '^timing violation: ' "$log" > "$out/$name.violations.txt" || true
    awk -v window="${window:--1}" '
      {
        instance = $4
        sub(/^.*\.dut\./, "dut.", instance)
        early = window < 0 || ($9 + 0 < window && $12 + 0 < window)
        if (early && (instance ~ /^dut\.u_clk\..*first_stage/ \
                      || instance ~ /^dut\.u_clk\.u_(core_reset|ctl_reset|mbist_reset|halt_sync)\.second_stage/ \
                      || instance ~ /^dut\.u_clk\.u_mux\.u_(full|red)_leg\.enable/)) {
          print > "/dev/stderr"
        } else {
          print
        }
      }' "$out/$name.violations.txt" > "$out/$name.counted.txt" 2> "$out/$name.exempt.txt"
    violations=$(grep -c . "$out/$name.counted.txt" || true)
    exempt=$(grep -c . "$out/$name.exempt.txt" || true)
    echo "mbist_netlist $summary: timing violations from the start write on: $violations, before it on" \
      "synchronizers and the lock: $exempt"
  fi

  local verdict
  verdict=$(grep -E '^MBIST (PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f2 || true)
  if [ -z "$verdict" ]; then
    grep -iE 'error|fatal|missing|incomplete' "$log" | head -10 || true
    fail "$summary" "simulator exit $result after $seconds s with no verdict, see $log"
    return
  fi
  if [ "$verdict" != PASS ]; then
    grep '^ERROR: ' "$log" | head -10 || true
    fail "$summary" "$(grep -m1 '^ERROR: ' "$log" | sed 's/^ERROR: [^ ]* //; s/ at [0-9.]* ps$//'), see $log"
    return
  fi
  if [ "$result" -ne 0 ]; then
    fail "$summary" "simulator exit $result after $seconds s, see $log"
    return
  fi
  if [ "$corner" != rtl ] && ! grep -q '^sim_sdf: SDF annotation complete' "$log"; then
    fail "$summary" "SDF annotation not confirmed, see $log"
    return
  fi
  if [ "$violations" -ne 0 ]; then
    head -10 "$out/$name.counted.txt"
    fail "$summary" "$violations timing violations, see $log"
    return
  fi

  local run_cycles run_us response outcome
  run_cycles=$(sed -n 's/^FIGURE mbist_run_cycles //p' "$log")
  run_us=$(sed -n 's/^FIGURE mbist_run_us //p' "$log")
  response=$(sed -n 's/^FIGURE mbist_response_to_done_cycles //p' "$log")
  outcome=$(sed -n -e 's/^mbist: \(REVISION 0x[0-9a-f]*\) after power-up$/\1/p' \
    -e 's/^mbist: \(MBIST_STATUS 0x[0-9a-f]*\) at the end$/\1/p' \
    -e 's/^mbist: \(MBIST_FAIL 0x[0-9a-f]*\) after the run$/\1/p' "$log" | paste -sd ' ')
  echo "mbist_netlist $summary: PASS, $outcome, run $run_cycles cycles ($run_us us), done read $response cycles" \
    "after the write response, $seconds s"
}

for run in "${runs[@]}"; do
  read -r corner mode fault_case <<< "$run"
  judge "$corner" "$mode" "$fault_case"
done
if [ "$status" -ne 0 ]; then
  echo "mbist_netlist: FAIL"
else
  echo "mbist_netlist: PASS"
fi
exit $status

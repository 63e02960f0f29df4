#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

corners=${CORNERS:-SS FF}
modes=${MODES:-full reduced}
seeds=${SEEDS:-64}
quiet_seeds=${QUIET_SEEDS:-32}
phases_full=(${PHASES_FULL:-0.10 0.35 0.60 0.85})
phases_red=(${PHASES_RED:-0.05 0.30 0.55 0.80})
named=${NAMED:-mbist_start mbist_start_ctl request}
jobs=${POWERUP_JOBS:-4}
threads=${POWERUP_THREADS:-2}
gap=${RELEASE_GAP:-0}
window_ns=${WINDOW_NS:-2000}
netlist=${NETLIST:-build/cwb/final/cwb.v}
sdf_dir=${SDF_DIR:-build/cwb/sdf}
limit=${TIME_LIMIT_S:-600}
sim=${SIM_SDF:-$root/tools/sim_sdf.sh}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=${BUILD_DIR:-$root/build}/powerup
mkdir -p "$out/runs"
rm -f "$out"/runs/* "$out/summary.log"

fail() {
  echo "powerup_netlist $1: FAIL ($2)"
  exit 1
}

# inputs
[ -s "$netlist" ] || fail "netlist" "missing $netlist"
for corner in $corners; do
  case $corner in
    SS | FF) [ -s "$sdf_dir/cwb_$corner.sdf" ] || fail "$corner" "missing $sdf_dir/cwb_$corner.sdf" ;;
    *) fail "$corner" "corner must be SS or FF" ;;
  esac
done
for mode in $modes; do
  case $mode in
    full | reduced) ;;
    *) fail "$mode" "mode must be full or reduced" ;;
  esac
done
[[ $seeds =~ ^[0-9]+$ && $quiet_seeds =~ ^[0-9]+$ ]] || fail "seeds" "SEEDS and QUIET_SEEDS must be numbers"
if [ ! -x "$sim" ] && ! command -v "$sim" > /dev/null; then
  fail "simulator" "no simulator command $sim"
fi

# file list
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

# The drawn runs take the release phases in turn, clk_full fastest, so that 16 seeds meet every pair. The
# quiet runs draw the same way but clear the legs' flops, so that no clock runs while the resets are held,
# as where no leg passes a pulse at power-up. The named starts are quiet too, with the divider's run_delay
# and the halt synchronizer at 0, which gives the latest first clk_ctl edge (E8), and take each phase once.
runs=()
for corner in $corners; do
  for mode in $modes; do
    for ((seed = 1; seed <= seeds + quiet_seeds; seed++)); do
      full=${phases_full[$(((seed - 1) % ${#phases_full[@]}))]}
      red=${phases_red[$((((seed - 1) / ${#phases_full[@]}) % ${#phases_red[@]}))]}
      if ((seed <= seeds)); then
        runs+=("$corner $mode seed_$seed $seed $full $red")
      else
        runs+=("$corner $mode quiet_$((seed - seeds)) $((500 + seed - seeds)) $full $red quiet")
      fi
    done
    for start in $named; do
      for ((index = 0; index < ${#phases_full[@]}; index++)); do
        full=${phases_full[$index]}
        red=${phases_red[$((index % ${#phases_red[@]}))]}
        runs+=("$corner $mode ${start}_$((index + 1)) $((1000 + index)) $full $red $start")
      done
    done
  done
done

named_args() {
  local divider="+quiet_legs +run_delay=00000 +halt_second=0"
  case $1 in
    quiet) echo "+quiet_legs" ;;
    mbist_start) echo "$divider +mbist_start=1 +ctl_second=0 +core_second=0" ;;
    mbist_start_ctl) echo "$divider +mbist_start=1 +ctl_second=1 +core_second=0" ;;
    request) echo "$divider +request=1 +mbist_start=0 +ctl_second=0 +core_second=0" ;;
    '') ;;
    *) return 1 ;;
  esac
}
for start in $named; do
  named_args "$start" > /dev/null || fail "$start" "named start must be mbist_start, mbist_start_ctl or request"
done

# POWERUP_JOBS simulations side by side, POWERUP_THREADS threads each
export SIM_THREADS=$threads SIM_BUILD_THREADS=$threads
begin_all=$SECONDS
for run in "${runs[@]}"; do
  read -r corner mode name seed full red start <<< "$run"
  select=0
  [ "$mode" = reduced ] && select=1
  delays=max
  [ "$corner" = FF ] && delays=min
  stem=$out/runs/${corner}_${mode}_$name
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  (
    begin=$SECONDS
    result=0
    # shellcheck disable=SC2046
    timeout -k 30 "$limit" "$sim" "$out/netlist.f" powerup_tb dut "$sdf_dir/cwb_$corner.sdf" "$delays" \
      +clk_sel=$select +start_seed="$seed" +phase_full="$full" +phase_red="$red" +window_ns="$window_ns" \
      +release_gap="$gap" $(named_args "${start:-}") > "$stem.log" 2>&1 || result=$?
    echo "$result $((SECONDS - begin)) $corner $mode $name $full $red" > "$stem.status"
  ) &
done
wait

python3 tests/powerup/summary.py "$out/runs" --seconds $((SECONDS - begin_all)) | tee "$out/summary.log"

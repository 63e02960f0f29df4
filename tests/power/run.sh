#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${NETLIST:-build/cwb/final/cwb.v}
def_file=${DEF:-build/cwb/final/cwb.def}
sim=${SIM_NETLIST:-$root/tools/sim_netlist.sh}
out=${BUILD_DIR:-$root/build}/power
mkdir -p "$out"

for input in "$netlist" "$def_file"; do
  if [ ! -f "$input" ]; then
    echo "power: missing input $input"
    echo "FAIL"
    exit 1
  fi
done

# gate-level netlist with the cell models
python3 scripts/sim_netlist.py "$netlist" "$out/netlist" > /dev/null || {
  echo "FAIL"
  exit 1
}
cp "$out/netlist/files.f" "$out/files.f"
echo "$root/tb/cwb_memory_fault.sv" >> "$out/files.f"
echo "$root/tb/cwb_tb.sv" >> "$out/files.f"
echo "$root/tests/power/power_top.sv" >> "$out/files.f"

# whole workload, for the bench verdict and the windows
status=0
"$sim" "$out/files.f" cwb_tb +case=workload +figures > "$out/workload.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/workload.log"; then
  echo "power: gate-level workload failed (exit $status), see $out/workload.log"
  echo "FAIL"
  exit 1
fi
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' "$out/workload.log"
}
if ! load_start=$(figure load_start_ns) || ! load_end=$(figure load_end_ns) ||
  ! idle_start=$(figure idle_start_ns) || ! idle_end=$(figure idle_end_ns); then
  echo "power: window figures missing, see $out/workload.log"
  echo "FAIL"
  exit 1
fi
echo "power: activity of the gate-level netlist $netlist, which passed the workload case"

# A cell-level dump of the whole load stretch runs to gigabytes, so each window is cut to
# its middle POWER_WINDOW_NS (0 keeps the whole window).
window_ns=${POWER_WINDOW_NS:-4000}
cut() {
  local start=$1 end=$2
  if [ "$window_ns" -gt 0 ] && [ $((end - start)) -gt "$window_ns" ]; then
    start=$(((start + end - window_ns) / 2))
    end=$((start + window_ns))
  fi
  echo "$start $end"
}
read -r load_start load_end <<< "$(cut "$load_start" "$load_end")"
read -r idle_start idle_end <<< "$(cut "$idle_start" "$idle_end")"
echo "FIGURE load_window_start_ns $load_start"
echo "FIGURE load_window_end_ns $load_end"
echo "FIGURE idle_window_start_ns $idle_start"
echo "FIGURE idle_window_end_ns $idle_end"

# one dump a window, side by side
pids=()
for window in "load $load_start $load_end" "idle $idle_start $idle_end"; do
  read -r name start end <<< "$window"
  SIM_THREADS=2 "$sim" "$out/files.f" power_top +case=workload +figures \
    +dump_start_ns=$start +dump_end_ns=$end +dump_file=$out/$name.vcd > "$out/${name}_dump.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=$?
done
for window in load idle; do
  if [ "$status" -ne 0 ] || ! grep -q '^DUMP DONE' "$out/${window}_dump.log" || [ ! -s "$out/$window.vcd" ]; then
    echo "power: no $window dump, see $out/${window}_dump.log"
    echo "FAIL"
    exit 1
  fi
done

# power of both windows at the typical corner
POWER_DEF=$def_file POWER_VCD_LOAD=$out/load.vcd POWER_VCD_IDLE=$out/idle.vcd POWER_SCOPE=power_top/tb/dut \
  POWER_SPEF=$out/cwb_tt.spef openroad -exit -no_splash -threads 4 tests/power/power.tcl > "$out/power.log" 2>&1 || {
  echo "power: power analysis failed, see $out/power.log"
  echo "FAIL"
  exit 1
}
python3 scripts/power_ratio.py "$out/power.log" "$@"

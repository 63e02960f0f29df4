#!/usr/bin/env bash
set -euo pipefail

# gate-level run of FILELIST TOP with the delays of SDF annotated on the instance TOP.SCOPE:
# FILELIST TOP SCOPE SDF min|max [PLUSARGS...]
files=$1
top=$2
scope=$3
sdf=$4
delays=$5
shift 5

if [ ! -s "$sdf" ]; then
  echo "sim_sdf: missing SDF $sdf"
  exit 1
fi
case $delays in
  min | max) ;;
  *)
    echo "sim_sdf: delays must be min or max, not $delays"
    exit 1
    ;;
esac

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the testbench sets a start state with the simulator's deposit
deposit=(-D 'SIM_DEPOSIT=$deposit')

# SIM_BUILD_THREADS caps the threads of the build, which otherwise takes what it finds
build=()
if [ -n "${SIM_BUILD_THREADS:-}" ]; then
  build=(--build-threads "$SIM_BUILD_THREADS")
fi

status=0
poppy sim -f "$files" --top "$top" -sdf "$delays:$top.$scope=$sdf" -sdf_port_wires \
  -tchk_report "$work/checks.tsv" --threads "${SIM_THREADS:-4}" "${build[@]}" "${deposit[@]}" "$@" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"

# The simulator reads a damaged SDF in part and goes on, so every count of its summary must be whole.
summary=$(grep -m1 '^\[sdf\] ' "$work/sim.log" || true)
complete=1
if [ -z "$summary" ]; then
  complete=0
else
  grep -q '(0 not found, 0 CELLTYPE mismatch)' <<< "$summary" || complete=0
  grep -q 'skipped constructs 0;' <<< "$summary" || complete=0
  grep -q 'parse errors 0;' <<< "$summary" || complete=0
  grep -qE 'INTERCONNECT/PORT ([0-9]+) \(\1 applied, 0 unresolved\)' <<< "$summary" || complete=0
  grep -qE 'IOPATH ([0-9]+) \(\1 applied\)' <<< "$summary" || complete=0
  grep -qE 'TIMINGCHECK ([0-9]+) \(\1 applied\)' <<< "$summary" || complete=0
fi
if [ "$complete" -ne 1 ]; then
  echo "sim_sdf: SDF annotation incomplete"
  exit 1
fi
echo "sim_sdf: SDF annotation complete"

# timing check violations, in ps, with the exact times of the reference and data edges
if [ -f "$work/checks.tsv" ]; then
  awk -F'\t' 'NR > 1 { printf "timing violation: %s %s at %.1f ps, reference %s fs, event %s fs\n", $4, $2, $1 / 1000.0, $5, $6 }' \
    "$work/checks.tsv"
elif [ "$status" -eq 0 ]; then
  echo "sim_sdf: no timing check report"
  exit 1
fi
exit "$status"

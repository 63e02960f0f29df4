#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# one case of the testbench in the four-state simulator: CASE [PLUSARGS...]
case_name=${1:-reset_core}
shift || true

sim=${SIM_FOUR_STATE:-$root/tools/sim_four_state.sh}
if [ ! -x "$sim" ] && ! command -v "$sim" > /dev/null; then
  echo "bench_x: no four-state simulator command ($sim)" >&2
  exit 1
fi
if [ ! -f "tests/cases/$case_name.cmd.memh" ]; then
  echo "bench_x: no case $case_name in tests/cases" >&2
  exit 1
fi

out=${BUILD_DIR:-$root/build}/bench_x
mkdir -p "$out"
log=$out/$case_name.log

# the bench's defines, then the bench, the design's files and the cell and memory models, as design.json
# lists them
top=$(python3 - "$out/files.f" <<'PY'
import json
import sys

design = json.load(open("design.json"))
bench = design["bench"]
models = [name for name in bench["files"] if name.startswith("rtl/")]
benches = [name for name in bench["files"] if name not in models]
defines = [f"+define+{name}" for name in bench.get("defines") or []]
with open(sys.argv[1], "w") as listing:
    listing.write("".join(name + "\n" for name in defines + benches + design["files"] + models))
print(bench["top"])
PY
)

status=0
"$sim" "$out/files.f" "$top" "+case=$case_name" "$@" > "$log" 2>&1 || status=$?

verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  grep -m1 '^BENCH FAIL' "$log" || true
  echo "bench_x $case_name: FAIL (simulator exit $status, see $log)"
  exit 1
fi
echo "bench_x $case_name: PASS"

#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# SIM_FOUR_STATE runs a four-state simulation: FILELIST TOP [PLUSARGS...]
sim=${SIM_FOUR_STATE:-$root/tools/sim_four_state.sh}
if [ ! -x "$sim" ] && ! command -v "$sim" > /dev/null; then
  echo "reset_x: no four-state simulator command ($sim)" >&2
  exit 1
fi
if [ ! -f rtl/cwb.sv ]; then
  echo "reset_x: rtl/cwb.sv is missing" >&2
  exit 1
fi

out=${BUILD_DIR:-$root/build}/reset_x
mkdir -p "$out"
log=$out/run.log

# the design's files as design.json lists them, else every RTL file, then the simulation models
python3 - "$out/files.f" <<'PY'
import glob
import json
import os
import sys

design_file = os.environ.get("DESIGN_JSON", "design.json")
rtl = os.path.join(os.path.dirname(design_file), "rtl")
if os.path.exists(design_file):
    design = json.load(open(design_file))["files"]
else:
    sources = sorted(glob.glob(f"{rtl}/**/*.sv", recursive=True))
    packages = [name for name in sources if name.endswith("_pkg.sv")]
    design = packages + [name for name in sources if name not in packages]
models = [name for name in sorted(glob.glob(f"{rtl}/models/*.v")) if name not in design]
with open(sys.argv[1], "w") as listing:
    for name in ["tests/reset_x/reset_x_tb.sv"] + design + models:
        listing.write(name + "\n")
PY

status=0
"$sim" "$out/files.f" reset_x_tb "$@" > "$log" 2>&1 || status=$?

if [ "$status" -ne 0 ]; then
  echo "reset_x: FAIL (simulator exit $status, see $log)"
  grep -iE 'error' "$log" | head -20 || true
  exit 1
fi
if [ "$(grep -E 'RESET X (PASS|FAIL)' "$log" | tail -1)" != "RESET X PASS" ]; then
  echo "reset_x: FAIL (see $log)"
  exit 1
fi
echo "reset_x: PASS"

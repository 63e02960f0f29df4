#!/bin/sh
# usage: tools/equiv.sh NETLIST STAGES WORK [scan]
# The checker refuses inputs in its own folder and paths through links, so each job runs in a real
# folder below WORK with its inputs one folder below that.
netlist=$1
stages=$2
work=$(realpath -m "$3")
scan=$4
tools=$(dirname "$0")
threads=${EQUIV_THREADS:-8}

fail() {
  echo "equiv: FAIL $netlist: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist"
[ -d "$stages" ] || fail "no stages folder $stages"
rm -rf "$work"
mkdir -p "$work/main/in/stages" "$work/mux/in" "$work/divider/in"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# text macros of the rtl (EQUIV_DEFINES), as the netlist was synthesized
defines=""
for define in $EQUIV_DEFINES; do
  defines="$defines -D$define"
done

# liberty of every cell the netlists may hold, memories last
libs=""
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs="$libs $(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -1)"
  done
done
for macro in fakeram_256x64 fakeram7_256x32 fakeram_256x128; do
  libs="$libs $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
done
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

# forwarded clock
# clk_ctl_out is a clock, which the checker cannot compare as data. It leaves both sides, and the
# netlist must drive it from the root buffer of clk_ctl through buffers and inverter pairs. That
# buffer is proved in the divider job.
python3 - "$netlist" clk_ctl_out u_clk.u_divider.u_ctl_buffer <<'PY' || fail "clk_ctl_out"
import re
import sys

netlist, port, root = sys.argv[1:4]
text = open(netlist).read()

cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
driver = {}
root_net = None
for match in cell.finditer(text):
    kind, name, body = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
    pins = {key: net.strip() for key, net in pin.findall(body)}
    if name == root:
        root_net = pins.get("Y")
    if "Y" in pins:
        driver.setdefault(pins["Y"], []).append((kind, name, pins.get("A")))
if root_net is None:
    sys.exit(f"{root} not found in {netlist}")

net = port
inversions = 0
path = []
while net != root_net:
    drivers = driver.get(net, [])
    if len(drivers) != 1:
        sys.exit(f"{net} has {len(drivers)} drivers between {port} and {root}")
    kind, name, source = drivers[0]
    if re.match(r"INV\w*_ASAP7", kind):
        inversions += 1
    elif not re.match(r"(BUF|HB)\w*_ASAP7", kind):
        sys.exit(f"{port} passes {name} ({kind}), which is no buffer or inverter")
    path.append(name)
    if len(path) > 64 or source is None:
        sys.exit(f"no path of buffers from {port} to {root}")
    net = source
if inversions % 2:
    sys.exit(f"{port} is the complement of the output of {root}")
print(f"{port} follows {root} through {' '.join(path)}")
PY

# lock between the mux legs
# The checker refuses the loop from each gate latch to the other leg's enable clear, so both jobs
# below cut it, and its wiring is checked here.
python3 "$tools/equiv_unit.py" lock "$netlist" || fail "lock between the mux legs"

# ports off both sides
# scan_out is tied low in the rtl and carries the chains in the layout netlist, where scan_en is
# held low instead.
ports="clk_ctl_out"
constants=""
if [ "$scan" = scan ]; then
  ports="$ports scan_out"
  constants="constants: {scan_en: 0}"
fi
python3 - "$netlist" "$work/net.v" $ports <<'PY' || fail "ports"
import re
import sys

source, target = sys.argv[1:3]
ports = sys.argv[3:]
text = open(source).read()

head_end = text.index(";", text.index("module "))
head = text[:head_end]
for port in ports:
    head, count = re.subn(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*\))" % (port, port), "", head, count=1)
    if count != 1:
        sys.exit(f"{port} is not in the port list of {source}")
text = head + text[head_end:]

for port in ports:
    pattern = r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % port
    text, count = re.subn(pattern, r"wire\1%s;" % port, text, count=1)
    if count != 1:
        sys.exit(f"{port} is not declared as an output in {source}")
open(target, "w").write(text)
PY

# spare flops of the metal-only fixes (EQUIV_SPARES, their connection tables)
# The copy gives each used spare flop the name that synthesis gave the register it builds, because the
# hints pair registers by name. Without that pairing the checker searches a relation between all registers
# and runs out of budget.
if [ -n "$EQUIV_SPARES" ]; then
  python3 "$tools/equiv_spares.py" "$work/net.v" "$stages" $EQUIV_SPARES || fail "spare flops"
fi

# references
remove=$(for port in $ports; do printf -- '--remove-port %s ' "$port"; done)
gatesyn ref --top cwb $lib_flags $defines $remove -o "$work/ref.v" --findings "$work/findings.txt" \
  $files > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; fail "reference of cwb"; }
cp "$work/ref.v.boxes" "$work/main/in/ref.v.boxes"
for unit in cwb_glitch_free_mux cwb_clock_divider; do
  gatesyn ref --top $unit $lib_flags $defines -o "$work/$unit.v" $files > "$work/$unit.log" 2>&1 \
    || { tail -5 "$work/$unit.log"; fail "reference of $unit"; }
done

# main job: the clock unit cut at its outputs and at the gate latches
python3 "$tools/equiv_cut.py" "$work/ref.v" "$work/main/in/ref.v" || fail "cut of the reference"
python3 "$tools/equiv_cut.py" --cells "$work/net.v" "$work/main/in/net.v" || fail "cut of the netlist"
cp -r "$stages/." "$work/main/in/stages" || fail "copy of the stages"
(cd "$stages" && find . -type f \( -name '*.v' -o -name '*.v.gz' \)) \
  | xargs -P "$threads" -I FILE python3 "$tools/equiv_cut.py" "$stages/FILE" "$work/main/in/stages/FILE" \
  || fail "cut of the stages"

# mux job: the lock cut at the clears of the enable flops, the gate latches shown at ports
python3 "$tools/equiv_unit.py" reference "$work/cwb_glitch_free_mux.v" "$work/mux/in/ref.v" || fail "cut of the mux"
python3 "$tools/equiv_unit.py" extract "$netlist" cwb_glitch_free_mux "$work/mux/in/ref.v" "$work/mux/in/net.v" \
  || fail "cells of the mux"

# divider job: the flop's clock and halt come from the mux and the halt synchronizer
cp "$work/cwb_clock_divider.v" "$work/divider/in/ref.v"
python3 "$tools/equiv_unit.py" extract "$netlist" cwb_clock_divider "$work/divider/in/ref.v" "$work/divider/in/net.v" \
  || fail "cells of the divider"

library_list=$(echo $libs | sed 's/ /, /g')

# Registers are free and the run starts from the reset. Those without a reset, in the datapath and
# the mux legs, may take any value after it.
cat > "$work/main/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: cwb
verilog_design2_top: cwb
liberty_files: [$library_list]
mode: replace
reset: {clk_rst_n: 0, core_rst_n: 0, ctl_rst_n: 0}
reset_cycles: 16
unset_registers: chosen_after_reset
golden_x: dont_care
coarse_cells: true
clock: [clk_full, clk_red, clk_scan, cut_clk_core, cut_clk_ctl]
control_rule: off
clock_gates: as_enables
hints: ['in/stages']
$constants
budget_wall_s: 600
threads: $threads
report_json: report.json
log_file: eqcheck.log
YAML

# keys that the hints ask for
[ -f "$stages/hints.lec" ] || fail "no hints.lec in $stages"
sed -n 's/^# the job needs //p' "$stages/hints.lec" | while read -r key; do
  grep -qxF "$key" "$work/main/job.yaml" || { echo "equiv: the hints need '$key'"; exit 1; }
done || fail "main job"

# The units have no reset of their own, so each power-up of the netlist must act as one of the rtl.
for unit in mux divider; do
  if [ $unit = mux ]; then
    top=cwb_glitch_free_mux
    clocks="clk_full, clk_red, clk_scan"
  else
    top=cwb_clock_divider
    clocks="clk_core"
  fi
  cat > "$work/$unit/job.yaml" <<YAML
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$library_list]
mode: replace
coarse_cells: true
clock: [$clocks]
control_rule: off
budget_wall_s: 120
threads: $threads
report_json: report.json
log_file: eqcheck.log
YAML
done

# jobs, one at a time
# The checker keeps to its budget; the timeout only catches a job that hangs past it.
failed=""
for job in mux divider main; do
  budget=$(sed -n 's/^budget_wall_s: //p' "$work/$job/job.yaml")
  start=$(date +%s)
  (cd "$work/$job" && timeout -k 30 $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1)
  status=$?
  verdict=$(grep -o 'Verdict: .*' "$work/$job/eqcheck.out" | tail -1 | cut -c 1-240)
  echo "equiv: $job job exit $status after $(( $(date +%s) - start )) s: ${verdict:-no verdict}"
  if [ $status -ne 0 ]; then
    failed="$failed $job"
    grep -E 'Found difference for|points that differ|suspect:' "$work/$job/eqcheck.out" | head -8 | cut -c 1-240
  fi
done

[ -z "$failed" ] || fail "job$failed"
echo "equiv: PASS $netlist"

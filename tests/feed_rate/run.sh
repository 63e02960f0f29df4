#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "feed_rate: FAIL ($1)"
  exit 1
}

# SIM_FOUR_STATE runs a four-state simulation: FILELIST TOP [PLUSARGS...]
sim=${SIM_FOUR_STATE:-$root/tools/sim_four_state.sh}
if [ ! -x "$sim" ] && ! command -v "$sim" > /dev/null; then
  fail "no four-state simulator command $sim"
fi

# RTL_DIR names the rtl folder of another checkout, whose design.json gives the file list
rtl=${RTL_DIR:-rtl}
[ -d "$rtl" ] || fail "no RTL folder $rtl"
rtl=$(cd "$rtl" && pwd)
design=$(dirname "$rtl")/design.json
[ -f "$design" ] || fail "no design.json beside $rtl"

bound=${FEED_RATE_BOUND:-1013}
[[ $bound =~ ^[0-9]+$ ]] || fail "bound $bound is not a number of cycles"
limit=${TIME_LIMIT_S:-600}
[[ $limit =~ ^[1-9][0-9]*$ ]] || fail "time limit $limit is not a number of seconds"
jobs=${FEED_RATE_JOBS:-4}
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "FEED_RATE_JOBS $jobs is not a number of simulations"
out=${BUILD_DIR:-$root/build}/feed_rate
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.log "$out"/*.status "$out"/*.words "$out"/*.check

# cases from the reference model
python3 tests/feed_rate/gen.py "$out" > "$out/gen.log" 2>&1 || {
  cat "$out/gen.log"
  fail "case generator, see $out/gen.log"
}

# The bench's defines and files, the design's files and the cell and memory models, with the RTL and the
# models taken from RTL_DIR. The bench reads its cases from tests/cases, so it runs from the build folder.
python3 - "$root" "$rtl" "$design" "$out/files.f" <<'PY' || fail "file list, see above"
import json
import os
import sys

root, rtl, design_file, listing = sys.argv[1:]
bench = json.load(open(os.path.join(root, "design.json")))["bench"]
design = json.load(open(design_file))
models = [name for name in design["bench"]["files"] if name.startswith("rtl/")]
benches = [os.path.join(root, name) for name in bench["files"] if not name.startswith("rtl/")]
sources = [os.path.join(rtl, name[len("rtl/"):]) for name in design["files"] + models]
missing = [name for name in benches + sources if not os.path.isfile(name)]
if missing:
    sys.exit(f"missing files: {' '.join(missing)}")
defines = [f"+define+{name}" for name in bench.get("defines") or []]
names = defines + benches + sources + [os.path.join(root, "tests/feed_rate/feed_rate_tb.sv")]
with open(listing, "w") as out:
    out.write("".join(name + "\n" for name in names))
PY

# FEED_RATE_CASES takes a subset of the cases in cases.txt
selected=${FEED_RATE_CASES:-$(awk '{ sub(/^feed_/, "", $1); printf "%s ", $1 }' "$out/cases.txt")}
for short in $selected; do
  grep -q "^feed_$short " "$out/cases.txt" || fail "no case $short"
done
[ -n "${selected// /}" ] || fail "no case selected"

# simulations, FEED_RATE_JOBS at a time
for short in $selected; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  (
    status=0
    (cd "$out" && timeout "$limit" "$sim" "$out/files.f" feed_rate_tb "+case=feed_$short" \
      "+words=$out/feed_$short.words") < /dev/null > "$out/feed_$short.log" 2>&1 || status=$?
    echo "$status" > "$out/feed_$short.status"
  ) &
done
wait

# the feed-rate bench's own lines
codeword='codeword channel [0-3] start [0-9]+ words [0-9]+'
frame='frame start channel [0-3] cycle [0-9]+ in_room [01xz]{4}'
lines="^FEED ($codeword|$frame)$"

status=0
failed=()
while read -r name channel expected check; do
  [[ " $selected " == *" ${name#feed_} "* ]] || continue
  log=$out/$name.log
  sim_status=$(cat "$out/$name.status" 2> /dev/null || echo none)
  unparsed=$(grep '^FEED' "$log" | grep -cvE "$lines" || true)
  room=$(grep -c '^FEED frame start' "$log" || true)

  # codewords of 16,200 bits on the measured channel, and the intervals between those that follow each other
  read -r measured intervals largest < <(awk -v channel="$channel" -v full=1013 '
    $1 == "FEED" && $2 == "codeword" {
      measured_now = $4 == channel && $8 == full
      if (measured_now) {
        measured++
        if (previous) {
          intervals++
          if ($6 - start > largest) largest = $6 - start
        }
        start = $6
      }
      previous = measured_now
    }
    END { print measured + 0, intervals + 0, largest + 0 }' "$log")

  verdict=PASS
  reason=""
  if [ "$sim_status" = 124 ]; then
    reason="time limit of $limit s"
  elif grep -q '^BENCH FAIL' "$log"; then
    reason="bench failed"
  elif [ "$sim_status" != 0 ]; then
    reason="simulator exit $sim_status"
  elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
    reason="no BENCH PASS"
  elif [ "$unparsed" -ne 0 ]; then
    reason="$unparsed unparsed FEED lines"
  elif [ "$room" -ne 0 ]; then
    reason="$room frames offered with in_room at 0"
  elif [ "$check" = framed ] &&
    ! python3 tests/feed_rate/check.py "$out/tests/cases/$name.cmd.memh" "$out/$name.words" "$channel" \
      > "$out/$name.check" 2>&1; then
    reason="framing check: $(tail -1 "$out/$name.check")"
  elif [ "$check" != framed ] && [ "$check" != exact ]; then
    reason="unknown check $check"
  elif [ "$measured" -lt "$expected" ]; then
    reason="$measured codewords of 16,200 bits on channel $channel, fewer than $expected"
  elif [ "$intervals" -eq 0 ]; then
    reason="no interval between codewords of 16,200 bits"
  elif [ "$largest" -gt "$bound" ]; then
    reason="interval of $largest cycles over $bound"
  fi
  if [ -n "$reason" ]; then
    verdict="FAIL ($reason, see $log)"
    failed+=("${name#feed_} $reason")
    status=1
  fi
  counted="$intervals intervals"
  [ "$intervals" -eq 1 ] && counted="1 interval"
  echo "feed_rate ${name#feed_}: $measured codewords of 16,200 bits on channel $channel, $counted measured," \
    "largest $largest cycles, $verdict"
  grep -m1 '^BENCH FAIL' "$log" || true
done < "$out/cases.txt"

if [ "$status" -ne 0 ]; then
  summary=$(printf '%s, ' "${failed[@]}")
  fail "${summary%, }"
fi
echo "feed_rate: PASS"

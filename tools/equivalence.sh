#!/usr/bin/env bash
# usage: equivalence.sh LEVEL WORK [OLD:NEW]
# with OLD:NEW one gate is changed in function, and only a difference passes
set -uo pipefail

level="$1"
work="$2"
edit="${3:-}"
expect=0
[ -n "$edit" ] && expect=1
flow="build/$level"
results="$EQUIVALENCE_RESULTS"
inputs="$work/inputs"

fail() {
  echo "equivalence $level: FAIL: $*"
  exit 2
}

# last stage that the flow finished
last=$(ls -t "$flow/route/done" "$flow/cts/done" "$flow/place/done" 2>/dev/null | head -1)
case "$last" in
  */route/done) stage=route; layout="$results/6_final.v" ;;
  */cts/done) stage=cts; layout="$results/4_cts.odb" ;;
  */place/done) stage=place; layout="$results/3_place.odb" ;;
  *) fail "the flow has not placed $level: run its place or route target first" ;;
esac
[ -s "$layout" ] || fail "$layout from the $stage stage is missing"
[ -d "$flow/synth/stages" ] || fail "$flow/synth/stages is missing: the netlist was not synthesized here"
[ -s "$flow/synth/flavours.txt" ] || fail "$flow/synth/flavours.txt is missing"

rm -rf "$work"
mkdir -p "$inputs"

# netlist of that stage, without the scan outputs
netlist="$layout"
if [ "$stage" != route ]; then
  netlist="$inputs/layout.v"
  EQUIVALENCE_ODB="$layout" EQUIVALENCE_NETLIST="$netlist" \
    $LAYPNR -exit -no_init -threads 1 tools/equivalence_export.tcl > "$work/export.log" 2>&1 \
    || fail "no netlist from $layout (see $work/export.log)"
fi
$EQUIVALENCE_PYTHON tools/equivalence_netlist.py --input "$netlist" --output "$inputs/netlist.v" --top "$level" \
  --remove-port "$EQUIVALENCE_SCAN_OUTPUTS" ${edit:+--change-gate "$edit"} || fail "netlist copy"

# reference, with the libraries and fill-buffer size of synthesis
libraries=""
for library in $EQUIVALENCE_LIBRARIES; do
  [ -s "$library" ] || fail "library $library is missing"
  libraries="$libraries $(readlink -f "$library")"
done
[ -n "$libraries" ] || fail "the flow names no libraries"
entries=$(awk '$1 == "miss_entries" && $2 ~ /^[0-9]+$/ { print $2 }' "$flow/synth/flavours.txt")
EQUIVALENCE_LIBRARIES="$libraries" IPF_MISS_ENTRIES="$entries" \
  $GATESYN tools/equivalence_reference.tcl "$level" "$inputs" > "$work/reference.log" 2>&1 \
  || fail "no reference (see $work/reference.log)"
cp -r "$flow/synth/stages" "$inputs/stages"

# clocks of the design description
clocks=$($EQUIVALENCE_PYTHON -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' \
  "designs/$level.json") || fail "no clocks in designs/$level.json"
[ -n "$clocks" ] || fail "no clocks in designs/$level.json"

# job
quoted() {
  local word
  local list=""
  for word in "$@"; do
    list="$list${list:+, }'$word'"
  done
  echo "[$list]"
}
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: $(quoted $libraries)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $clocks)"
  echo "constants: {$EQUIVALENCE_SCAN_ENABLE: 0}"
  echo "hints: ['inputs/stages']"
  echo "threads: $EQUIVALENCE_THREADS"
  echo "budget_wall_s: $EQUIVALENCE_WALL_S"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  # the clocks are asynchronous, so pulses and crossings go unchecked
  [ "$(wc -w <<< "$clocks")" -gt 1 ] && echo "control_rule: off"
} > "$work/job.yaml"

# proof
start=$SECONDS
(cd "$work" && $EQCHECK --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$((SECONDS - start))
tail -5 "$work/eqcheck.out"
echo "equivalence $level: $stage netlist ${edit:+with $edit }against the rtl, eqcheck exit $status after $seconds s"

if [ "$status" -ne "$expect" ]; then
  echo "equivalence $level: FAIL: exit $status where $expect was expected"
  exit 1
fi
if [ -n "$edit" ]; then
  echo "equivalence $level: the changed gate was found"
else
  echo "equivalence $level: pass"
fi

#!/usr/bin/env bash
# usage: check_model.sh MODEL RUN [CONSTANT=VALUE ...] [--expect TEXT]
set -u

model=$1
run=$2
shift 2

expect=""
settings=()
while [ $# -gt 0 ]; do
  case $1 in
    --expect) expect=$2; shift 2 ;;
    *) settings+=("$1"); shift ;;
  esac
done

build=${BUILD:-$(cd "$(dirname "$0")/.." && pwd)/build/protocol}
threads=${THREADS:-4}
limit=${LIMIT:-300}
here=$(cd "$(dirname "$0")" && pwd)
out=$build/$run
summary=$build/summary.txt

fail() {
  echo "FAIL $run: $*"
  echo "FAIL $run: $*" >> "$summary"
  exit 1
}

for tool in rumur cc timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$here/$model" ] || fail "no model $model"

rm -rf "$out"
mkdir -p "$out"
cp "$here/$model" "$out/model.m"

# constants are overridden in place, and each must match exactly one line
for setting in "${settings[@]}"; do
  name=${setting%%=*}
  value=${setting#*=}
  count=$(grep -c "^  $name : .*;" "$out/model.m")
  [ "$count" = 1 ] || fail "constant $name found $count times"
  sed -i -E "s/^(  $name : ).*;/\1$value;/" "$out/model.m"
done

rumur --threads "$threads" --deadlock-detection stuck --colour off --output "$out/model.c" "$out/model.m" \
  > "$out/rumur.log" 2>&1 || fail "rumur could not translate the model (see $out/rumur.log)"
cc -O2 -mcx16 -o "$out/verifier" "$out/model.c" -lpthread > "$out/cc.log" 2>&1 \
  || fail "the verifier did not compile (see $out/cc.log)"

start=$(date +%s.%N)
timeout "$limit" "$out/verifier" > "$out/verifier.log" 2>&1
status=$?
end=$(date +%s.%N)
seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')

[ $status = 124 ] && fail "no result within $limit s"

# a design run must finish clean, and a variant must stop on the expected error

explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$out/verifier.log" | tail -1 | sed -E 's/^[[:space:]]+//')
[ -n "$explored" ] || fail "no state count in the verifier's output (exit $status)"
states=${explored%% states*}

if [ -z "$expect" ]; then
  [ $status = 0 ] || fail "verifier exit $status: $(grep -A2 'error trace for' "$out/verifier.log" | tail -1 | sed -E 's/^[[:space:]]+//')"
  grep -q '^[[:space:]]*No error found\.$' "$out/verifier.log" || fail "no 'No error found' line"
  grep -q 'not hit' "$out/verifier.log" && fail "cover not hit: $(grep 'not hit' "$out/verifier.log" | head -1)"
  result="pass"
else
  [ $status != 0 ] || fail "expected an error containing '$expect', but none was found"
  reason=$(grep -E -A2 'error trace for the error|liveness property' "$out/verifier.log" | grep -F -- "$expect" | head -1 | sed -E -e 's/^[[:space:]]+//' -e 's/[^ ]*model\.m:[0-9.-]+: //')
  [ -n "$reason" ] || fail "stopped on another error: $(grep -A2 'error trace for' "$out/verifier.log" | tail -1 | sed -E 's/^[[:space:]]+//')"
  steps=$(grep -c '^Rule .* fired\.$' "$out/verifier.log")
  result="fails as expected after $steps rules: $reason"
fi

line=$(printf '%-34s %10s states %8s s  %s' "$run" "$states" "$seconds" "$result")
echo "$line"
echo "$line" >> "$summary"

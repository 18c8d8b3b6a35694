#!/usr/bin/env bash
# runs a check on a bad input; passes only if the check ran, exited 1 and missed the named item
# usage: expect_miss.sh LOG PATTERN COMMAND...
set -uo pipefail

log="$1"
pattern="$2"
shift 2
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?

if [ "$status" -ne 1 ]; then
  echo "selftest FAIL: $(basename "$log"): exit status $status, not 1"
  tail -5 "$log"
  exit 1
fi
if ! grep -Eq "^MISS +$pattern" "$log"; then
  echo "selftest FAIL: $(basename "$log"): no MISS line matching '$pattern'"
  grep -E "^(MISS|ERROR)" "$log" | head -5
  exit 1
fi
echo "selftest ok: $(basename "$log"): $(grep -Em1 "^MISS +$pattern" "$log" | tr -s ' ')"

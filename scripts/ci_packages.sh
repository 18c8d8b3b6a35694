#!/usr/bin/env bash
set -uo pipefail

missing=0
for command in python3 openroad make git; do
  if ! command -v "$command" > /dev/null; then
    echo "missing command: $command"
    missing=1
  fi
done
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
for path in "$flow_home/Makefile" "$flow_home/platforms/asap7/verilog/stdcell"; do
  if [ ! -e "$path" ]; then
    echo "missing: $path"
    missing=1
  fi
done
if ! python3 -c 'import sys; sys.exit(sys.version_info < (3, 8))'; then
  echo "python3 is older than 3.8"
  missing=1
fi
if ! openroad -python -exit -no_splash -no_init <(echo 'import odb') > /dev/null 2>&1; then
  echo "openroad has no Python database module"
  missing=1
fi
[ "$missing" -eq 0 ] && echo "packages: every command and file that the checks use is present"
exit "$missing"

#!/usr/bin/env bash
# free space on the file system that holds the build, ahead of a run that fills it
# usage: check_disk.sh [FOLDER]; the bar in GB is CI_MIN_FREE_GB (default 40)
# CI's build on a clean clone of 6e20d8c ended at 11 GB, and make signoff's at 18 GB (Runs, Whole
# sign-off from a clean checkout), so 40 GB leaves room for either with a margin. Exit 0 when met, 1 when missed, 2 when the
# free space can't be read.
set -uo pipefail

folder="${1:-.}"
bar="${CI_MIN_FREE_GB:-40}"
if ! [[ "$bar" =~ ^[0-9]+$ ]]; then
  echo "ERROR disk space: CI_MIN_FREE_GB is '$bar', not a whole number of GB"
  exit 2
fi
mkdir -p "$folder" 2> /dev/null
free_kb="$(df -Pk "$folder" 2> /dev/null | awk 'NR == 2 { print $4 }')"
if ! [[ "$free_kb" =~ ^[0-9]+$ ]]; then
  echo "ERROR disk space: df gave no free space for $folder"
  exit 2
fi
free_gb=$((free_kb / 1048576))
if [ "$free_gb" -lt "$bar" ]; then
  echo "MISS disk space: $free_gb GB free under $folder, below $bar GB"
  exit 1
fi
echo "ok   disk space: $free_gb GB free under $folder, at least $bar GB"

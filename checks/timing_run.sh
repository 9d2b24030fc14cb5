#!/bin/bash
# One timing session of a check, at one corner in one mode

set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 SCRIPT LOG CORNER MODE SDC (session inputs in CHECK_*, parasitics in CHECK_*_SPEF_PATTERN with % for the corner)" >&2
  exit 2
fi
script=$1
log=$2
corner=$3
mode=$4
name=$(basename "$script" .tcl)

export CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_SDC=$5
export CHECK_TOP_SPEF=${CHECK_TOP_SPEF_PATTERN//%/$corner}
export CHECK_COPY_SPEF=${CHECK_COPY_SPEF_PATTERN:-}
export CHECK_COPY_SPEF=${CHECK_COPY_SPEF//%/$corner}
mkdir -p "$(dirname "$log")"

echo "$name: $CHECK_TOP in mode $mode at $corner, log $log"
status=0
sta -no_init -no_splash -threads "${CHECK_THREADS:-4}" -exit "$script" > "$log" 2>&1 || status=$?
grep -E '^(timing session|flat timing|clock tree|gray bus|clock slew|idle power):' "$log" || true

# A session passes only by its own last word
if [ $status -ne 0 ] || ! grep -qE '^[a-z ]+: PASS|there is nothing to judge' "$log"; then
  echo "$name: FAIL in mode $mode at $corner (status $status)"
  exit 1
fi

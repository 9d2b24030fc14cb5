#!/bin/bash
# Clock-path slew in every mode at every corner

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 WORK MODE=SDC... (session inputs in CHECK_*, corners in CHECK_SLEW_CORNERS)" >&2
  exit 2
fi
work=$1
shift
checks=$(cd "$(dirname "$0")" && pwd)
corners=${CHECK_SLEW_CORNERS:-SS TT FF}

# Measure each mode at each corner against the limits its constraints set
failed=0
summary=()
for entry in "$@"; do
  mode=${entry%%=*}
  sdc=${entry#*=}
  [ -s "$sdc" ] || { echo "clock slew: FAIL, no file $sdc"; exit 1; }
  for corner in $corners; do
    log=$work/clock_slew_${mode}_$corner.log
    "$checks/timing_run.sh" "$checks/clock_slew.tcl" "$log" "$corner" "$mode" "$sdc" || failed=$((failed + 1))
    summary+=("$(grep -E '^clock slew: [0-9]+ tree pins' "$log" || echo "clock slew: no result in mode $mode at $corner, log $log")")
  done
done

printf '%s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "clock slew: FAIL in $failed sessions"
  exit 1
fi
echo "clock slew: PASS in every mode at $corners"

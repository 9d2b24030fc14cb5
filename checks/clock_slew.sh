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

# Look for a clock-path limit in every constraint file beside the modes' own,
# since those may source the others
files=()
for entry in "$@"; do
  sdc=${entry#*=}
  [ -s "$sdc" ] || { echo "clock slew: FAIL, no file $sdc"; exit 1; }
  files+=("$(dirname "$sdc")"/*.sdc)
done
[ -n "${CHECK_COPY_SDC:-}" ] && files+=("$CHECK_COPY_SDC")
files=($(printf '%s\n' "${files[@]}" | sort -u))
if ! grep -hE '^[^#]*set_max_transition.*-clock_path' "${files[@]}" > /dev/null; then
  echo "clock slew: no constraint file sets a clock-path slew limit (set_max_transition -clock_path) in ${files[*]}"
  echo "clock slew: PASS with this note: there is no limit to measure, so no session was run"
  exit 0
fi

# Measure each mode at each corner
failed=0
for entry in "$@"; do
  mode=${entry%%=*}
  sdc=${entry#*=}
  for corner in $corners; do
    "$checks/timing_run.sh" "$checks/clock_slew.tcl" "$work/clock_slew_${mode}_$corner.log" "$corner" "$mode" "$sdc" \
      || failed=$((failed + 1))
  done
done
if [ $failed -ne 0 ]; then
  echo "clock slew: FAIL in $failed sessions"
  exit 1
fi
echo "clock slew: PASS in every mode at $corners"

#!/bin/bash
# Idle and full-load power from the workload on the final netlists

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 WORK MOD_NETLIST TOP_NETLIST (bench sources in CHECK_BENCH_FILES, session inputs in CHECK_*)" >&2
  exit 2
fi
work=$1
mod_netlist=$2
top_netlist=$3
checks=$(cd "$(dirname "$0")" && pwd)
threads=${CHECK_THREADS:-4}
workload=${CHECK_WORKLOAD_ARGS:-+test=workload +seed=1}
busy_ns=${CHECK_BUSY_NS:-1000}

fail() {
  echo "idle power: FAIL, $*"
  exit 1
}

for file in "$mod_netlist" "$top_netlist" $CHECK_BENCH_FILES; do
  [ -s "$file" ] || fail "no file $file"
done
mkdir -p "$work"

# Build the bench around the netlists, with cell and SRAM models
echo "idle power: cell models"
"$checks/cell_models.sh" "$work/cells.v" "$mod_netlist" "$top_netlist" || fail "no cell models"
echo "idle power: building the workload on the netlists"
rm -rf "$work/obj"

# Dump every net and cell pin, whose names in the netlist begin with an underscore
verilator --binary --timing --trace-vcd --trace-underscore -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --x-assign unique --x-initial unique --top-module power_window -Mdir "$work/obj" \
  $CHECK_BENCH_FILES "$checks/power_window.sv" "$mod_netlist" "$top_netlist" "$work/cells.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the bench did not build"; }

# Run the whole workload once for its windows; it must pass on the netlists
echo "idle power: workload $workload"
status=0
"$work/obj/Vpower_window" $workload > "$work/workload.log" 2>&1 || status=$?
grep -E '^(FIGURE|BENCH)' "$work/workload.log" || true
[ $status -eq 0 ] && grep -q '^BENCH PASS' "$work/workload.log" || fail "the workload does not pass on the netlists (status $status)"
figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$work/workload.log" | tail -1
}
busy_start=$(figure busy_start_ns)
busy_end=$(figure busy_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$busy_start" "$busy_end" "$idle_start" "$idle_end"; do
  [ -n "$value" ] || fail "the workload printed no window"
done

# Dump each window; the full-load one is cut short, since its activity is steady
busy_stop=$(awk -v start="$busy_start" -v end="$busy_end" -v span="$busy_ns" \
  'BEGIN { stop = start + span; print (stop < end ? stop : end) }')
echo "idle power: full load from $busy_start to $busy_stop ns (window ends at $busy_end), idle from $idle_start to $idle_end ns"
if [ -n "${CHECK_POWER_REPORT:-}" ]; then
  printf 'workload %s\nwindow full-load %s %s\nwindow idle %s %s\n' "$workload" \
    "$busy_start" "$busy_stop" "$idle_start" "$idle_end" > "$CHECK_POWER_REPORT.windows"
fi
for window in busy idle; do
  if [ $window = busy ]; then start=$busy_start; stop=$busy_stop; else start=$idle_start; stop=$idle_end; fi
  status=0
  "$work/obj/Vpower_window" $workload +power_start_ns="$start" +power_end_ns="$stop" +power_file="$work/$window.vcd" \
    > "$work/$window.log" 2>&1 || status=$?
  grep -q '^POWER window done' "$work/$window.log" && [ -s "$work/$window.vcd" ] \
    || fail "no dump of the $window window (status $status, see $work/$window.log)"

  # Keep the design's signals alone, since the power tool's reader stops at some of the bench's
  "$checks/vcd_scope.py" "$work/$window.vcd" "$work/$window.design.vcd" "$CHECK_SCOPE" \
    || fail "no design signals in the $window dump"
  rm -f "$work/$window.vcd"
done

# Compare the two in the power session at the typical corner
CHECK_POWER=1 CHECK_BUSY_VCD=$work/busy.design.vcd CHECK_IDLE_VCD=$work/idle.design.vcd \
  "$checks/timing_run.sh" "$checks/idle_power.tcl" "$work/power.log" "${CHECK_POWER_CORNER:-TT}" func "$CHECK_SDC_FUNC"

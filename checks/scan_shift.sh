#!/bin/bash
# Scan shift through every chain

set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 TOP CHAINS WORK NETLIST... (the partition's netlist ahead of the top's)" >&2
  exit 2
fi
top=$1
chains=$2
work=$3
shift 3
netlists=("$@")
checks=$(cd "$(dirname "$0")" && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${CHECK_THREADS:-4}

fail() {
  echo "scan: FAIL $top: $*"
  exit 1
}

for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done
mkdir -p "$work"
rm -rf "$work/obj" "$work"/*.log "$work/chains.txt" "$work/chains.mem"

# Trace each chain's length and polarity in the netlist
echo "scan: tracing $chains chains of $top in ${netlists[*]}"
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
lefs="$lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x34.lef"
CHECK_LEFS=$lefs CHECK_NETLISTS="${netlists[*]}" CHECK_TOP=$top CHECK_CHAINS=$chains \
  CHECK_TABLE=$work/chains.txt openroad -no_init -exit -threads "$threads" "$checks/scan_trace.tcl" \
  > "$work/trace.log" 2>&1 || true
grep '^scan trace:' "$work/trace.log" || true
traced=$(wc -l < "$work/chains.txt" 2>/dev/null || echo 0)
[ "$traced" -gt 0 ] || fail "no chain traced (see $work/trace.log)"
trace_faults=""
grep -q '^scan trace: done' "$work/trace.log" || trace_faults="the trace found faults (see $work/trace.log)"

# Shift every chain that traced; the others count as failed
awk '{ printf "@%x %x\n", $1, 2 * $2 + $3 }' "$work/chains.txt" > "$work/chains.mem"

# Model the cells
echo "scan: cell models from Liberty"
"$checks/cell_models.sh" "$work/cells.v" "${netlists[@]}" || fail "no cell models"

# Build the bench around the netlist
echo "scan: building the simulation"
bench=scan_shift_${top#lmr_}_tb
verilator --binary --timing -j "$threads" -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module "$bench" -Mdir "$work/obj" \
  "$checks/scan_shift_driver.sv" "$checks/$bench.sv" "${netlists[@]}" "$work/cells.v" ${CHECK_SRAM_MODELS:-} \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the simulation did not build"; }

# Shift with test_mode and scan_en high
echo "scan: shifting"
status=0
"$work/obj/V$bench" +chains="$work/chains.mem" +verilator+rand+reset+2 > "$work/shift.log" 2>&1 || status=$?
grep '^SCAN' "$work/shift.log" || true
[ -z "$trace_faults" ] || fail "$trace_faults"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^SCAN chains $chains failed 0$" "$work/shift.log" || fail "no result for $chains chains"
grep -q '^SCAN PASS$' "$work/shift.log" || fail "no pass line"
echo "scan: PASS $top, $chains chains"

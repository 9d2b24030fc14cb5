#!/bin/bash
# Integrator check of the views in one mode at each corner given

set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 OUT MODE SDC LEF CORNER=LIBERTY... (flat session inputs in CHECK_*, VIEW_OPTIMISTIC, VIEW_PESSIMISTIC, VIEW_TECH_LEF, VIEW_DEF)" >&2
  exit 2
fi
out=$1
mode=$2
sdc=$3
lef=$4
shift 4
checks=$(cd "$(dirname "$0")/../../checks" && pwd)

fail() {
  echo "views check: FAIL, $*"
  exit 1
}

case $mode in
  func|shift) ;;
  *) fail "unknown mode $mode" ;;
esac

for file in "$sdc" "$lef" "$VIEW_TECH_LEF" "$VIEW_DEF"; do
  [ -s "$file" ] || fail "no file $file"
done
mkdir -p "$out" "${VIEW_REFERENCES:-$out}"

# The flat session reads the written constraints without their driving cells,
# which the model leaves out too. It reads their port delays apart and later
# replaces them by their values referred to the clock ports. They must be there
# when the session starts, because in mode shift it requires a hold check on
# every scan input, and each chain's first flop has one only from scan_in. The
# block session reads their clocks, loads, mode and block-wide derates, which
# scale the model's output arcs as they scale the flat paths; its input arcs
# hold them already.
grep -vE '^set_(driving_cell|input_delay|output_delay) ' "$sdc" > "$out/flat.sdc.new"
cmp -s "$out/flat.sdc.new" "$out/flat.sdc" && rm "$out/flat.sdc.new" || mv "$out/flat.sdc.new" "$out/flat.sdc"
grep -E '^set_(input|output)_delay ' "$sdc" > "$out/port_delays.sdc"
grep -E '^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_case_analysis) |^set_timing_derate -(early|late) [0-9.]+$' \
  "$sdc" > "$out/block.sdc"

status=0
for entry in "$@"; do
  corner=${entry%%=*}
  lib=${entry#*=}
  [ -s "$lib" ] || fail "no Liberty $lib for $corner"

  # Flat reference, kept while the layout and constraints are unchanged, in
  # VIEW_REFERENCES where a bad case shares the good case's
  reference=${VIEW_REFERENCES:-$out}/flat_$corner
  if [ ! -s "$reference.slacks" ] || [ -n "$(find "$sdc" "$checks/views_check.tcl" $CHECK_NETLISTS "${CHECK_TOP_SPEF_PATTERN//%/$corner}" -newer "$reference.slacks" 2>/dev/null)" ]; then
    echo "views check: flat timing of lmr_top in mode $mode at $corner, log $reference.log"
    rm -f "$reference.slacks"
    export CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_SDC=$out/flat.sdc CHECK_PORT_DELAYS=$out/port_delays.sdc
    export CHECK_TOP_SPEF=${CHECK_TOP_SPEF_PATTERN//%/$corner} CHECK_COPY_SPEF=${CHECK_COPY_SPEF_PATTERN//%/$corner}
    run=0
    VIEW_CHECK_ROLE=flat VIEW_CHECK_MODE=$mode VIEW_CHECK_CORNER=$corner VIEW_FULL_SDC=$sdc VIEW_CONTEXT=$reference.context.sdc \
      VIEW_SLACKS=$reference.slacks.new sta -no_init -no_splash -threads "${CHECK_THREADS:-4}" -exit "$checks/views_check.tcl" \
      > "$reference.log" 2>&1 || run=$?
    grep -E '^(views check|timing session):' "$reference.log" || true
    if [ $run -ne 0 ] || ! grep -q '^views check: PASS' "$reference.log"; then
      fail "no flat reference in mode $mode at $corner (status $run)"
    fi
    mv "$reference.slacks.new" "$reference.slacks"
  else
    echo "views check: flat timing of lmr_top in mode $mode at $corner kept from $reference.slacks"
  fi

  # The block by its views, in a wrapper
  echo "views check: lmr_top by $(basename "$lef") and $(basename "$lib") in mode $mode at $corner, log $out/block_$corner.log"
  run=0
  VIEW_CHECK_ROLE=block VIEW_CHECK_MODE=$mode VIEW_CHECK_CORNER=$corner VIEW_LEF=$lef VIEW_LIB=$lib VIEW_WRAPPER=$out/lmr_top_wrapper.v \
    VIEW_BLOCK_SDC=$out/block.sdc VIEW_CONTEXT=$reference.context.sdc VIEW_REFERENCE=$reference.slacks \
    VIEW_SLACKS=$out/block_$corner.slacks openroad -no_init -no_splash -threads "${CHECK_THREADS:-4}" \
    -exit "$checks/views_check.tcl" > "$out/block_$corner.log" 2>&1 || run=$?
  grep -E '^views check:' "$out/block_$corner.log" || tail -5 "$out/block_$corner.log"
  if [ $run -ne 0 ] || ! grep -q '^views check: PASS' "$out/block_$corner.log"; then
    echo "views check: FAIL at $corner in mode $mode (status $run)"
    status=1
  fi
done
exit $status

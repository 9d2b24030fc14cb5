#!/bin/bash
# Unknown control outputs after reset

set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 BENCH SEED PHY WORK FILELIST... (PHY unknown or random; the simulator command in XCHECK_SIM)" >&2
  exit 2
fi
bench=$1
seed=$2
phy=$3
work=$4
shift 4
checks=$(cd "$(dirname "$0")" && pwd)
label="$bench seed $seed, PHY data $phy"

fail() {
  echo "xcheck: FAIL $label: $*"
  exit 1
}

[ -n "${XCHECK_SIM:-}" ] || fail "no simulator command (XCHECK_SIM, from tools/tools.mk)"
[ -s "$checks/$bench.sv" ] || fail "no bench $checks/$bench.sv"
mkdir -p "$work"

# Gather the sources in compile order, then the bench
files=$work/$bench.$phy.$seed.f
: > "$files"
for list in "$@"; do
  [ -s "$list" ] || fail "no file list $list"
  while read -r source; do
    [ -z "$source" ] && continue
    [ -s "$source" ] || fail "no source $source (from $list)"
    echo "$source" >> "$files"
  done < "$list"
done
echo "$checks/$bench.sv" >> "$files"

# Run the bench
log=$work/$bench.$phy.$seed.log
echo "xcheck: $label, log $log"
plusargs=""
[ "$phy" = random ] && plusargs=+phy_random
status=0
SIM_FILES=$files SIM_TOP=$bench SIM_SEED=$seed SIM_PLUSARGS=$plusargs \
  bash -c "$XCHECK_SIM" > "$log" 2>&1 || status=$?
grep '^XCHECK' "$log" || true

# Judge by the bench's own summary
[ $status -eq 0 ] || fail "the simulation ended with status $status"
summary=$(sed -n 's/^XCHECK samples \([0-9]*\) unknown \([0-9]*\)$/\1 \2/p' "$log")
[ -n "$summary" ] || fail "no summary line"
read -r samples unknown <<< "$summary"
[ "$samples" -gt 0 ] || fail "no output was sampled"
[ "$unknown" -eq 0 ] || fail "$unknown unknown samples"
grep -q '^XCHECK PASS$' "$log" || fail "no pass line"
echo "xcheck: PASS $label, $samples samples"

#!/bin/bash
# Prove one mutant of the elastic buffer equal to the design at every output
# Usage: checks/mutants/equivalence.sh VARIANT WORK [SECONDS]

set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 VARIANT WORK [SECONDS]" >&2
  exit 2
fi
variant=$1
work=$2
seconds=${3:-600}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Write the mutant beside the proof
echo "mutant equivalence: $variant, in $work"
python3 "$here/mutate.py" "$variant" "$root/rtl/mod/lmr_elastic_buffer.sv" "$work/lmr_elastic_buffer_mutant.sv" \
  || { echo "mutant equivalence: FAIL, the mutant $variant could not be written"; exit 1; }

sources=(
  "$root/rtl/common/lmr_sync.sv"
  "$root/rtl/common/lmr_sync_areset.sv"
  "$root/rtl/common/lmr_reset_sync.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_R.v"
  "$root/rtl/common/lmr_clock_gate.sv"
  "$root/rtl/mod/lmr_elastic_buffer.sv"
  "$work/lmr_elastic_buffer_mutant.sv"
  "$here/ebuf_write_count_miter.sv"
)
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "mutant equivalence: FAIL, $source is missing"; exit 1; }
done

# Start every register of both copies at zero. Each clock becomes an input sampled in every step, so
# any phase and frequency of either is covered.
cat > "$work/miter.ys" <<YOSYS
read_verilog -sv ${sources[*]}
hierarchy -check -top ebuf_write_count_miter
prep -top ebuf_write_count_miter
flatten
setundef -zero -init
clk2fflogic
opt -full
setundef -zero -init
techmap
opt -fast
abc -g AND
opt_clean
stat
write_aiger -zinit $work/miter.aig
YOSYS
echo "mutant equivalence: building the miter"
if ! timeout "$seconds" yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || [ ! -s "$work/miter.aig" ]; then
  echo "mutant equivalence: FAIL, the miter could not be built, log $work/miter.log"
  exit 1
fi
echo "mutant equivalence: miter $(head -1 "$work/miter.aig")"

# Prove the miter's one output constant with ABC's sequential equivalence (signal correspondence,
# induction, then property directed reachability). Only "Networks are equivalent" passes: a
# counterexample, an undecided proof, a time-out or a crash fails.
echo "mutant equivalence: proving, limit $seconds s"
start=$(date +%s)
timeout "$seconds" yosys-abc -c "read_aiger $work/miter.aig; print_stats; dprove -v" > "$work/proof.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && grep -q '^Networks are equivalent' "$work/proof.log"; then
  echo "mutant equivalence: PROVED, $variant changes no output ($elapsed s)"
  exit 0
fi
if grep -qiE 'not equivalent|output .* (failed|asserted)|counter-?example' "$work/proof.log"; then
  echo "mutant equivalence: NOT EQUIVALENT, $variant changes an output ($elapsed s), log $work/proof.log"
else
  echo "mutant equivalence: UNDECIDED, $variant, exit $status ($elapsed s), log $work/proof.log"
fi
grep -iE 'equivalent|failed|frame' "$work/proof.log" | tail -3
exit 1

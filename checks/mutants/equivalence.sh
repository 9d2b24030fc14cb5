#!/bin/bash
# Prove that one mutant of the design changes no output, through the miter that its variant names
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

# Write the mutant beside the proof, and take the sources and miter that it names
echo "mutant equivalence: $variant, in $work"
python3 "$here/mutate.py" "$variant" "$root" "$work" > "$work/variant.txt" \
  || { echo "mutant equivalence: FAIL, the mutant $variant could not be written"; exit 1; }
sources=()
parameters=""
top=""
while read -r kind name value; do
  case $kind in
    source) sources+=("$name") ;;
    top) top=$name ;;
    parameter) parameters+=" -G $name=$value" ;;
  esac
done < "$work/variant.txt"
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "mutant equivalence: FAIL, $source is missing"; exit 1; }
done

# Start every register of both copies at zero. Each clock becomes an input sampled in every step, so
# any phase and frequency of either is covered.
cat > "$work/miter.ys" <<YOSYS
read_slang --top $top${parameters} --ignore-timing --ignore-assertions ${sources[*]}
hierarchy -check -top $top
prep -top $top
memory_map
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

# Prove the miter's one output constant by ABC's sequential equivalence (signal correspondence,
# induction, then property directed reachability) on the whole miter, with no cut. Only "Networks are
# equivalent" or "Property proved" passes: a counterexample, an undecided proof, a time-out or a
# crash fails.
echo "mutant equivalence: proving, limit $seconds s"
start=$(date +%s)
script="read_aiger $work/miter.aig; print_stats; dprove -v -T $seconds"
# Run it inside the work folder, where the prover may leave files of its own
(cd "$work" && timeout $(( seconds * 2 )) yosys-abc -c "$script") > "$work/proof.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && grep -qE '^(Networks are equivalent|Property proved)' "$work/proof.log"; then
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

#!/usr/bin/env bash
# Testbench runs
#
# Usage: tb/run_bench.sh [verilator|four-state|random|both|all] [run ...]
# verilator builds the top's bench in BUILD/verilator (BUILD from the environment, build/tb by
# default) as the sign-off check does, and the partition bench in BUILD/verilator_mod with the
# elastic buffer's entry delay model. four-state runs the
# simulator of tools/tools.mk (SIM_RUN), and random the same from a random start state of the design
# (SIM_RUN_RANDOM); tb/bench.mk sets both. All runs the three. Without run names every line of
# tb/runs.txt (top) and tb/runs_mod.txt (partition) is run. A summary with the wall time of each
# run closes the output.
set -u
cd "$(dirname "$0")/.."

mode=${1:-both}
shift || true
build=${BUILD:-build/tb}
mkdir -p "$build/logs"

# Pick each named run from the partition's list or else the top's
runs=()
mod_runs=()
if [ $# -gt 0 ]; then
  for name in "$@"; do
    if grep -qx -- "+test=$name" tb/runs_mod.txt; then
      mod_runs+=("+test=$name")
    else
      runs+=("+test=$name")
    fi
  done
else
  while read -r line; do [ -n "$line" ] && runs+=("$line"); done < tb/runs.txt
  while read -r line; do [ -n "$line" ] && mod_runs+=("$line"); done < tb/runs_mod.txt
fi

sources=(-f rtl/common/files.f -f rtl/mod/files.f -f rtl/top/files.f -f tb/files.f)
mod_sources=(+define+LMR_ENTRY_DELAY -f rtl/common/files.f -f rtl/mod/files.f -f tb/files_mod.f)
summary=()
failures=0

run_one() {
  local kind=$1 bench=$2 plusargs=$3 name log start end status result
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  [ "$bench" = lmr_mod_tb ] && name="mod_$name"
  log="$build/logs/$kind-$name.log"
  start=$(date +%s.%N)
  case $kind-$bench in
    verilator-lmr_tb) "$build/verilator/Vlmr_tb" $plusargs +period_ns=1 > "$log" 2>&1 ;;
    verilator-lmr_mod_tb) "$build/verilator_mod/Vlmr_mod_tb" $plusargs +period_ns=1 > "$log" 2>&1 ;;
    four-state-lmr_tb) $SIM_RUN lmr_tb "${sources[@]}" $plusargs +period_ns=1 > "$log" 2>&1 ;;
    four-state-lmr_mod_tb) $SIM_RUN lmr_mod_tb "${mod_sources[@]}" $plusargs +period_ns=1 > "$log" 2>&1 ;;
    random-lmr_tb) $SIM_RUN_RANDOM lmr_tb "${sources[@]}" $plusargs +period_ns=1 > "$log" 2>&1 ;;
    random-lmr_mod_tb) $SIM_RUN_RANDOM lmr_mod_tb "${mod_sources[@]}" $plusargs +period_ns=1 > "$log" 2>&1 ;;
  esac
  status=$?
  end=$(date +%s.%N)
  if [ $status -eq 0 ] && [ "$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    failures=$((failures + 1))
  fi
  summary+=("$(printf '%-10s %-22s %-5s %6.1f s' "$kind" "$name" "$result" "$(echo "$end - $start" | bc)")")
  echo "${summary[-1]}"
}

run_all() {
  local kind=$1 total_start
  total_start=$(date +%s.%N)
  for plusargs in "${runs[@]}"; do run_one "$kind" lmr_tb "$plusargs"; done
  for plusargs in "${mod_runs[@]}"; do run_one "$kind" lmr_mod_tb "$plusargs"; done
  echo "$kind: all runs took $(echo "$(date +%s.%N) - $total_start" | bc | cut -c1-6) s"
}

if [ "$mode" = verilator ] || [ "$mode" = both ] || [ "$mode" = all ]; then
  if [ ${#runs[@]} -gt 0 ]; then
    echo "building the bench in $build/verilator"
    verilator --binary --timing -j 4 -Wno-fatal -Mdir "$build/verilator" "${sources[@]}" --top-module lmr_tb \
      > "$build/logs/verilator-build.log" 2>&1 || { echo "build failed, see $build/logs/verilator-build.log"; exit 1; }
  fi
  if [ ${#mod_runs[@]} -gt 0 ]; then
    echo "building the partition bench in $build/verilator_mod"
    verilator --binary --timing -j 4 -Wno-fatal -Mdir "$build/verilator_mod" "${mod_sources[@]}" --top-module lmr_mod_tb \
      > "$build/logs/verilator-build-mod.log" 2>&1 || { echo "build failed, see $build/logs/verilator-build-mod.log"; exit 1; }
  fi
  run_all verilator
fi

if [ "$mode" = four-state ] || [ "$mode" = both ] || [ "$mode" = all ]; then
  [ -n "${SIM_RUN:-}" ] || { echo "SIM_RUN is not set: run through tb/bench.mk"; exit 1; }
  run_all four-state
fi

if [ "$mode" = random ] || [ "$mode" = all ]; then
  [ -n "${SIM_RUN_RANDOM:-}" ] || { echo "SIM_RUN_RANDOM is not set: run through tb/bench.mk"; exit 1; }
  run_all random
fi

echo
echo "summary"
printf '%s\n' "${summary[@]}"
echo "$failures runs failed"
[ $failures -eq 0 ]

#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

# Usage: equivalence.sh FOLDER TOP NETLIST HINTS GOLDEN "LIBS" "CLOCKS" "PORT=VALUE ..." "REMOVED PORTS"
# GOLDEN is either "rtl:FILE FILE .." (a reference is made from the RTL) or
# "netlist:FILE". Both designs lose the removed ports (the scan outputs),
# and the held inputs (the scan enable) keep their values.
set -euo pipefail
tools_dir=$(cd "$(dirname "$0")" && pwd)

folder=$1 top=$2 netlist=$3 stages=$4 golden=$5 libs=$6 clocks=$7 held=$8 removed=$9
threads=${TOOL_THREADS:-4}
wall=${EQUIV_WALL_S:-1800}

# Run in the real folder with the inputs one folder below, as the checker
# refuses paths through links and inputs in its working folder
folder=$(realpath -m "$folder")
netlist=$(realpath "$netlist")
case $golden in
  netlist:*) golden="netlist:$(realpath "${golden#netlist:}")" ;;
esac
rm -rf "$folder"
mkdir -p "$folder/in"
cd "$folder"

remove_args=()
for port in $removed; do
  remove_args+=(--remove-port "$port")
done
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
case $golden in
  rtl:*)
    echo "equivalence: reference of $top from the RTL"
    gatesyn ref --threads "$threads" --top "$top" "${lib_args[@]}" "${remove_args[@]}" \
      --findings in/golden.v.findings -o in/golden.v ${golden#rtl:} > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
    golden_paths="'in/golden.v', 'in/golden.v.boxes'"
    candidate_paths="'in/net.v', 'in/golden.v.boxes'"
    ;;
  netlist:*)
    echo "equivalence: golden netlist ${golden#netlist:} without the removed ports"
    python3 "$tools_dir/remove_ports.py" "${golden#netlist:}" in/golden.v $removed
    golden_paths="'in/golden.v'"
    candidate_paths="'in/net.v'"
    ;;
  *)
    echo "equivalence: golden must be rtl:FILES or netlist:FILE"
    exit 5
    ;;
esac

echo "equivalence: netlist $netlist without the removed ports"
python3 "$tools_dir/remove_ports.py" "$netlist" in/net.v $removed

if [ -n "$stages" ] && [ -d "$stages" ]; then
  cp -r "$stages" in/stages
fi

quoted() {
  local first=1
  for word in "$@"; do
    [ $first -eq 1 ] || printf ", "
    printf "'%s'" "$word"
    first=0
  done
}

{
  echo "input_paths:"
  echo "  - [$golden_paths]"
  echo "  - [$candidate_paths]"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(quoted $libs)]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(quoted $clocks)]"
  printf "constants: {"
  first=1
  for pair in $held; do
    [ $first -eq 1 ] || printf ", "
    printf "%s: %s" "${pair%%=*}" "${pair#*=}"
    first=0
  done
  echo "}"
  echo "control_rule: off"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']"
  if [ -d in/stages ]; then
    echo "hints: ['in/stages']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: check.log"
} > job.yaml

echo "equivalence: checking $netlist against the golden design"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
case $status in
  0) echo "equivalence: PASS, the netlist equals the golden design of $top" ;;
  1) echo "equivalence: FAIL, the netlist differs from the golden design" ;;
  *) echo "equivalence: FAIL, no answer (exit $status)" ;;
esac
exit $status

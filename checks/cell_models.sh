#!/bin/bash
# Simulation models of the kit's cells

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT.v NETLIST... (clock gate models are written for the netlists' masters)" >&2
  exit 2
fi
out=$1
shift
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Model the cells from their Liberty functions
reads=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -1)
    reads="$reads read_liberty -ignore_miss_func $lib;"
  done
done
yosys -q -p "$reads write_verilog -noattr $out" > "$out.log" 2>&1 || { cat "$out.log"; exit 1; }

# Add the clock gates, whose Liberty has no function
for gate in $(grep -ohE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' "$@" | sort -u); do
  cat <<MODEL
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
done >> "$out"

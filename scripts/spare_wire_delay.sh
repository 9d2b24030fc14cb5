#!/bin/bash
# Spare cell wire delay estimate

set -euo pipefail

work=${1:-build/spare_wire_delay}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"

# One spare of each kind, its first input switching, the others at their non-controlling value
cat > "$work/spares.v" <<'EOF'
module spares (in0, nand2x1, nand2xp5, nor2x1, nor2xp33, aoi21x1, oai21x1, invx1, bufx2, bufx4, ao22x1, xor2xp5);
  input in0;
  output nand2x1, nand2xp5, nor2x1, nor2xp33, aoi21x1, oai21x1, invx1, bufx2, bufx4, ao22x1, xor2xp5;
  NAND2x1_ASAP7_75t_R u_nand2x1 (.A(in0), .B(1'b1), .Y(nand2x1));
  NAND2xp5_ASAP7_75t_R u_nand2xp5 (.A(in0), .B(1'b1), .Y(nand2xp5));
  NOR2x1_ASAP7_75t_R u_nor2x1 (.A(in0), .B(1'b0), .Y(nor2x1));
  NOR2xp33_ASAP7_75t_R u_nor2xp33 (.A(in0), .B(1'b0), .Y(nor2xp33));
  AOI21x1_ASAP7_75t_R u_aoi21x1 (.A1(in0), .A2(1'b1), .B(1'b0), .Y(aoi21x1));
  OAI21x1_ASAP7_75t_R u_oai21x1 (.A1(in0), .A2(1'b0), .B(1'b1), .Y(oai21x1));
  INVx1_ASAP7_75t_R u_invx1 (.A(in0), .Y(invx1));
  BUFx2_ASAP7_75t_R u_bufx2 (.A(in0), .Y(bufx2));
  BUFx4_ASAP7_75t_R u_bufx4 (.A(in0), .Y(bufx4));
  AO22x1_ASAP7_75t_R u_ao22x1 (.A1(in0), .A2(1'b1), .B1(1'b0), .B2(1'b0), .Y(ao22x1));
  XOR2xp5_ASAP7_75t_R u_xor2xp5 (.A(in0), .B(1'b0), .Y(xor2xp5));
endmodule
EOF

# Delay at SS of each spare into a wire of M2 and M3 (about 41 ohm and 0.17 fF per um, the
# platform's estimate) ending at one input pin of 0.6 fF, for 0, 15 and 30 um
cat > "$work/spares.tcl" <<EOF
foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_nldm_*.lib*] {
  read_liberty \$lib
}
read_verilog $work/spares.v
link_design spares
create_clock -name clk -period 1000
set_input_delay 0 -clock clk [get_ports in0]
set_input_transition 40 [get_ports in0]
set_output_delay 0 -clock clk [all_outputs]
foreach length {0 15 30} {
  set_load [expr {0.6 + 0.17 * \$length}] [all_outputs]
  foreach port [all_outputs] {
    set driver [get_pins -of_objects [get_nets [get_name \$port]] -filter "direction == output"]
    set wire [expr {41.0 * \$length * (0.17 * \$length / 2.0 + 0.6) * 1e-3}]
    puts [format "spare %s %d %.1f" [get_name \$port] \$length [expr {1000.0 - [get_property \$driver slack_max] + \$wire}]]
  }
}
EOF

# Print each kind's own delay and what 15 and 30 um of wire add
echo "spare wire delay: SS, RVT, 40 ps input slew"
sta -no_init -exit "$work/spares.tcl" > "$work/spares.log" 2>&1 || { tail -5 "$work/spares.log"; exit 1; }
awk '$1 == "spare" { delay[$2, $3] = $4; if (!($2 in seen)) { seen[$2] = 1; order[++n] = $2 } }
  END {
    if (n == 0) { print "spare wire delay: no figure in the log"; exit 1 }
    printf "%-10s %8s %8s %8s\n", "kind", "own ps", "+15 um", "+30 um"
    for (i = 1; i <= n; i++) {
      k = order[i]
      printf "%-10s %8.1f %8.1f %8.1f\n", k, delay[k, 0], delay[k, 15] - delay[k, 0], delay[k, 30] - delay[k, 0]
    }
  }' "$work/spares.log"

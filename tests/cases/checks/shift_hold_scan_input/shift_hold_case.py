#!/usr/bin/env python3
# Partition with one chain through a synchronizer's second stage

# The launch flop feeds the synchronizer's first stage and, as the chain, the
# second stage's scan input. Writes the netlist and its parasitics.

import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from timing_case import Module  # noqa: E402

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"


def partition():
    module = Module("lmr_mod", [("scan_clk", "I"), ("scan_en", "I"), ("scan_in", "I"), ("d", "I"),
                                ("scan_out", "O")])
    module.cell(SCAN_FLOP, "launch", {"CLK": ("scan_clk", "I"), "D": ("d", "I"), "SE": ("scan_en", "I"),
                                      "SI": ("scan_in", "I"), "QN": ("launch_q", "O")})
    module.cell(FLOP, "u_sync.meta", {"CLK": ("scan_clk", "I"), "D": ("launch_q", "I"), "QN": ("meta_q", "O")})
    module.cell(SCAN_FLOP, "u_sync.q", {"CLK": ("scan_clk", "I"), "D": ("meta_q", "I"), "SE": ("scan_en", "I"),
                                        "SI": ("launch_q", "I"), "QN": ("scan_out", "O")})
    return module


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    module = partition()
    (out / "lmr_mod.v").write_text(module.verilog())
    (out / "lmr_mod.spef").write_text(module.spef())
    print(f"shift hold case: written to {out}")


if __name__ == "__main__":
    main()

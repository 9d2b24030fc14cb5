#!/usr/bin/env python3
# Partition with two gated scan flops in one chain

# The free gate takes its test enable from scan_en through a buffer. The held
# gate takes it through an OR with test_mode, which mode shift also holds at 1,
# so moving the case off scan_en leaves that gate's SE at 1. Writes the netlist
# and its parasitics.

import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from timing_case import Module  # noqa: E402

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"


def partition():
    module = Module("lmr_mod", [("scan_clk", "I"), ("scan_en", "I"), ("test_mode", "I"), ("enable", "I"),
                                ("scan_in", "I"), ("d", "I"), ("scan_out", "O")])
    module.cell("BUFx2_ASAP7_75t_R", "scan_enable_buffer", {"A": ("scan_en", "I"), "Y": ("scan_en_tree", "O")})
    module.cell("OR2x2_ASAP7_75t_R", "held_test_enable", {"A": ("scan_en_tree", "I"), "B": ("test_mode", "I"),
                                                           "Y": ("held_se", "O")})
    for gate, test_enable in (("free", "scan_en_tree"), ("held", "held_se")):
        module.cell(CLOCK_GATE, f"u_{gate}_clock_gate.u_icg", {"CLK": ("scan_clk", "I"), "ENA": ("enable", "I"),
                                                              "SE": (test_enable, "I"), "GCLK": (f"{gate}_clk", "O")})
    module.cell(SCAN_FLOP, "first", {"CLK": ("free_clk", "I"), "D": ("d", "I"), "SE": ("scan_en_tree", "I"),
                                     "SI": ("scan_in", "I"), "QN": ("first_q", "O")})
    module.cell(SCAN_FLOP, "second", {"CLK": ("held_clk", "I"), "D": ("d", "I"), "SE": ("scan_en_tree", "I"),
                                      "SI": ("first_q", "I"), "QN": ("scan_out", "O")})
    return module


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    module = partition()
    (out / "lmr_mod.v").write_text(module.verilog())
    (out / "lmr_mod.spef").write_text(module.spef())
    print(f"shift gate case: written to {out}")


if __name__ == "__main__":
    main()

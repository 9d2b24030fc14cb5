#!/usr/bin/env python3
# Partition with one chained flop and two spare flops

# One spare keeps its clock on a tie cell and must be left out of the count.
# The other has been put on the scan clock with its scan input still tied, so
# its SI has no hold check. Writes the netlist and its parasitics.

import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from timing_case import Module  # noqa: E402

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"


def partition():
    module = Module("lmr_mod", [("scan_clk", "I"), ("scan_en", "I"), ("test_mode", "I"),
                                ("scan_in", "I"), ("d", "I"), ("scan_out", "O")])
    module.cell("BUFx2_ASAP7_75t_R", "scan_enable_buffer", {"A": ("scan_en", "I"), "Y": ("scan_en_tree", "O")})
    module.cell(SCAN_FLOP, "first", {"CLK": ("scan_clk", "I"), "D": ("d", "I"), "SE": ("scan_en_tree", "I"),
                                     "SI": ("scan_in", "I"), "QN": ("scan_out", "O")})
    module.cell("TIELOx1_ASAP7_75t_R", "spare_c00_tielo", {"L": ("spare_low", "O")})
    module.cell(SCAN_FLOP, "spare_c00_sdfh_0", {"CLK": ("spare_low", "I"), "D": ("spare_low", "I"),
                                                "SE": ("spare_low", "I"), "SI": ("spare_low", "I")})
    module.cell(SCAN_FLOP, "spare_c00_sdfh_1", {"CLK": ("scan_clk", "I"), "D": ("spare_low", "I"),
                                                "SE": ("spare_low", "I"), "SI": ("spare_low", "I")})
    return module


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    module = partition()
    (out / "lmr_mod.v").write_text(module.verilog())
    (out / "lmr_mod.spef").write_text(module.spef())
    print(f"shift spare case: written to {out}")


if __name__ == "__main__":
    main()

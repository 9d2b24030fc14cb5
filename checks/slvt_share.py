#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\s+(\\\S+|\S+)\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    cells = 0
    slvt = 0
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or PHYSICAL.match(match.group(1)):
                continue
            cells += 1
            slvt += match.group(2) == "SL"
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's netlist")
    parser.add_argument("--top", help="the top level's netlist")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    levels = [("lmr_mod", args.partition, 1)]
    if args.top:
        levels.append(("lmr_top", args.top, 0))
    failed = False
    total_cells = 0
    total_slvt = 0
    for name, path, copies in levels:
        try:
            cells, slvt = count(path)
        except OSError as error:
            print(f"slvt: FAIL, {name}: {error}")
            return 1
        if cells == 0:
            print(f"slvt: FAIL, {name}: no kit cell in {path}")
            return 1
        share = 100.0 * slvt / cells
        print(f"slvt: {name} {cells} cells, {slvt} SLVT ({share:.1f}%) in {path}")
        failed |= share > args.limit
        total_cells += cells * (args.copies if copies else 1)
        total_slvt += slvt * (args.copies if copies else 1)

    if args.top:
        share = 100.0 * total_slvt / total_cells
        print(f"slvt: block {total_cells} cells with {args.copies} partitions, {total_slvt} SLVT ({share:.1f}%)")
        failed |= share > args.limit
    else:
        print("slvt: no top-level netlist given, so the block's share is not counted")
        failed = True

    print(f"slvt: {'FAIL' if failed else 'PASS'}, limit {args.limit:g}% of cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

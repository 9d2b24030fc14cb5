#!/usr/bin/env python3
"""Merged GDS of the top level with its partitions"""

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"views: FAIL, {message}")
    sys.exit(1)


def content(cell):
    shapes = sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())
    return shapes + cell.child_instances()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-gds", required=True, help="the top's final GDS from the flow")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS:COUNT",
                        help="a hardened block, its own GDS and its number of copies")
    parser.add_argument("--macro", action="append", default=[], metavar="NAME:COUNT",
                        help="a macro that the kit gives no layout for, and its number of copies")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the flow's GDS, which streams the DEF over the cells' layouts
    layout = db.Layout()
    layout.read(args.top_gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.top_gds} has the top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)

    # Merge each block's own layout where the flow left its cell empty
    for entry in args.block:
        name, rest = entry.split("=", 1)
        path, count = rest.rsplit(":", 1)
        cell = layout.cell(name)
        if cell is None or placed.get(name, 0) != int(count):
            fail(f"{name} is placed {placed.get(name, 0)} times in {args.top}, not {count}")
        block = db.Layout()
        block.read(path)
        source = block.cell(name)
        if source is None or content(source) == 0:
            fail(f"{path} holds no layout of {name}")
        if content(cell) == 0:
            cell.copy_tree(source)
            print(f"views: {name} merged from {path}")
        elif cell.child_instances() != source.child_instances():
            fail(f"{name} in {args.top_gds} has {cell.child_instances()} instances, its own GDS {source.child_instances()}")
        else:
            print(f"views: {name} already merged by the flow ({cell.child_instances()} instances, as in {path})")

    # Macros without a kit layout stay as named, empty cells
    macros = {}
    for entry in args.macro:
        name, count = entry.rsplit(":", 1)
        macros[name] = int(count)
        if placed.get(name, 0) != int(count):
            fail(f"{name} is placed {placed.get(name, 0)} times in {args.top}, not {count}")
        if content(layout.cell(name)) != 0:
            print(f"views: {name} has a layout")
        else:
            print(f"views: {name} is an empty cell, since the kit has no layout for it")

    # Every other cell must hold a layout
    empty = [cell.name for cell in layout.each_cell() if content(cell) == 0 and cell.name not in macros]
    if empty:
        fail(f"cells without a layout: {' '.join(sorted(empty)[:10])}")

    layout.write(args.out)
    print(f"views: {args.out}, {layout.cells()} cells, top {args.top} with {sum(placed.values())} instances")
    print("views: PASS")


if __name__ == "__main__":
    main()

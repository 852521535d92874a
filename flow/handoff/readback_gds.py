#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"readback_gds.py: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS back in KLayout and check its top cell.")
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True, help="the top cell")
    parser.add_argument("--outline", required=True, help="file with the die's width and height in um")
    parser.add_argument("--allow-empty", default="fakeregfile.*",
                        help="cells that may have no shapes (the kit has no layout for the register file)")
    parser.add_argument("--instances", action="append", default=[], metavar="CELL=COUNT",
                        help="a cell that the top must place exactly COUNT times")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"KLayout cannot read {args.gds}: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        fail(f"{args.gds} has the top cells {tops}, not {args.cell} alone")
    top = layout.cell(args.cell)

    # The die's boundary shape makes the top cell's box equal to the die
    try:
        width, height = (float(value) for value in open(args.outline).read().split())
    except (OSError, ValueError) as error:
        fail(f"no die size in {args.outline}: {error}")
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        fail(f"{args.cell} spans {box} in {args.gds}, not the die of {width:g} x {height:g} um")

    allowed = re.compile(args.allow_empty)
    empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and not allowed.fullmatch(cell.name)]
    if empty:
        fail(f"{args.gds} has cells without shapes: {' '.join(sorted(empty)[:10])}")

    for entry in args.instances:
        name, _, count = entry.partition("=")
        child = layout.cell(name)
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name) if child else 0
        if placed != int(count):
            fail(f"{args.cell} places {name} {placed} times, not {count}")

    shapes = sum(top.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
    print(f"readback_gds.py: {args.gds}: {args.cell} {width:g} x {height:g} um, {layout.cells()} cells, "
          f"{shapes} of {len(layout.layer_indexes())} layers with shapes, {', '.join(args.instances) or 'no instance count asked'}")


if __name__ == "__main__":
    main()

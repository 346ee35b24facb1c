#!/usr/bin/env python3
"""The block's GDS read back: one top cell of the block's name and the die's size, with its macros."""

import argparse
import sys

import klayout.db


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="uop_cache")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--macro", action="append", default=[], help="cell that the top must instantiate")
    options = parser.parse_args(arguments)

    layout = klayout.db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        print(f"handoff-gds: {options.gds} does not read: {error}")
        return 1

    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        print(f"handoff-gds: top cells {tops}, expected only {options.top}")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    width, height = options.die
    # the straps and pin shapes end inside the die, so the drawn box may be smaller but never larger
    if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
        faults.append(f"drawing {box} reaches outside the die of {width} x {height} um")
    if box.width() < 0.99 * width or box.height() < 0.99 * height:
        faults.append(f"drawing {box} covers less than 99% of the die of {width} x {height} um")

    children = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + 1
    for macro in options.macro:
        if macro not in children:
            faults.append(f"no instance of {macro}")

    layers = sum(1 for _ in layout.layer_indexes())
    macros = ", ".join(f"{children.get(macro, 0)} {macro}" for macro in options.macro)
    print(f"handoff-gds: top {options.top}, drawing {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {layers} layers, {len(children)} masters placed; macros: {macros}")
    for fault in faults:
        print(f"handoff-gds: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

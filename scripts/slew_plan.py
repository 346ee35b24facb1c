#!/usr/bin/env python3
"""Figures behind the flow's slew limit, hold cell loads and wire length, from the slow corner's Liberty
tables and the per-layer wire values."""

import argparse
import gzip
import math
import re
import sys

# cells whose tables stand for the design's drivers
DRIVERS = ["INVx1", "INVx2", "BUFx2", "BUFx4", "NAND2x1", "AO22x2", "AO221x2"]
HOLD_CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
SUFFIX = "_ASAP7_75t_L"

# table row of a 40 ps input slew, and the loads between which slopes are read
INPUT_SLEW_PS = 40.0
# pin load of one cell input, fF
PIN_LOAD_FF = 0.6
# share of the aim that a wire's own transition may take, the rest being the driver's
WIRE_SHARE = 0.7


class InputError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def cell_block(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        return None
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def first_table(block, kind):
    pattern = kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);'
    match = re.search(pattern, block)
    if not match:
        raise InputError(f"no {kind} table")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise InputError(f"{kind} table of the wrong shape")
    return slews, loads, rows


def interpolate(x, xs, ys):
    for index in range(len(xs) - 1):
        if xs[index] <= x <= xs[index + 1]:
            share = (x - xs[index]) / (xs[index + 1] - xs[index])
            return ys[index] + share * (ys[index + 1] - ys[index])
    raise InputError(f"{x} lies outside the table")


def signal_rc(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise InputError(f"{path}: no set_wire_rc -signal line")


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="slew limit, ps")
    parser.add_argument("--margin", type=float, required=True, help="repair margin, percent of the limit")
    parser.add_argument("--wire-rc", required=True, help="per-layer wire values (set_wire_rc -signal)")
    parser.add_argument("liberty", nargs="+", help="slow corner Liberty files of the main flavour")
    options = parser.parse_args(arguments)
    try:
        text = "".join(read_text(path) for path in options.liberty)
        resistance, capacitance = signal_rc(options.wire_rc)
        aim = options.limit * (1 - options.margin / 100)

        print(f"drivers at {INPUT_SLEW_PS:.0f} ps input slew: delay per ps of output slew as the load grows, "
              "and per ps of input slew")
        for name in DRIVERS:
            block = cell_block(text, name + SUFFIX)
            if block is None:
                raise InputError(f"no cell {name}{SUFFIX}")
            slews, loads, delays = first_table(block, "cell_rise")
            _, _, transitions = first_table(block, "rise_transition")
            row = slews.index(INPUT_SLEW_PS)
            load_slopes = [(delays[row][j + 1] - delays[row][j]) / (transitions[row][j + 1] - transitions[row][j])
                           for j in range(2, len(loads) - 1)]
            slew_slopes = [(delays[row + 1][j] - delays[row][j]) / (slews[row + 1] - slews[row])
                           for j in range(2, len(loads) - 1)]
            print(f"  {name:8s} {min(load_slopes):.2f} to {max(load_slopes):.2f}   "
                  f"{min(slew_slopes):.2f} to {max(slew_slopes):.2f}")

        print(f"hold cells: load at {aim:.0f} ps (the repair's aim) and at {options.limit:.0f} ps, "
              f"and the wire of one load at {capacitance:.3f} fF/um")
        for name in HOLD_CELLS:
            block = cell_block(text, name + SUFFIX)
            if block is None:
                raise InputError(f"no cell {name}{SUFFIX}")
            slews, loads, transitions = first_table(block, "rise_transition")
            row = slews.index(INPUT_SLEW_PS)
            at_aim = interpolate(aim, transitions[row], loads)
            at_limit = interpolate(options.limit, transitions[row], loads)
            wire = (at_aim - PIN_LOAD_FF) / capacitance
            print(f"  {name:8s} {at_aim:5.1f} fF  {at_limit:5.1f} fF  {wire:5.0f} um")

        # a distributed line's own 10-90% transition is about 0.9 r c L^2
        per_um2 = 0.9 * resistance * capacitance
        length = math.sqrt(WIRE_SHARE * aim / per_um2)
        print(f"wire: {resistance * 1000:.1f} ohm/um and {capacitance:.3f} fF/um, {per_um2 * 1000:.2f} ps per "
              f"1000 um2; {WIRE_SHARE * aim:.0f} ps of the aim at {length:.0f} um")
    except (OSError, InputError, ValueError) as error:
        print(f"slew plan: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

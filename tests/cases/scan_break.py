#!/usr/bin/env python3
"""Write a copy of a netlist with one scan chain broken, as a bad input for the scan checks.

skip: the flop at POSITION takes its scan input from the net ahead of the flop before it, so the
chain is one flop short and its polarity flips.
swap: the flops at POSITION and POSITION + 2 trade places in the chain, which keeps its length and
polarity, so that only the comparison with the stitch record can see it.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from scan_chains import parse, trace  # noqa: E402


def set_pin(text, edits, instances, name, pin, net):
    cell, pins, start, end = instances[name]
    body = text[start:end]
    old = f".{pin}({pins[pin]})"
    if body.count(old) != 1:
        raise RuntimeError(f"{name}: pin {pin} not found once")
    edits.append((start, end, body.replace(old, f".{pin}({net})")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["skip", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    instances, loads, aliases = parse(text)
    order, _ = trace(instances, loads, aliases, arguments.chain)
    position = arguments.position
    si = {name: instances[name][1]["SI"] for name in order}
    qn = {name: instances[name][1]["QN"] for name in order}

    edits = []
    if arguments.mode == "skip":
        flop = order[position]
        set_pin(text, edits, instances, flop, "SI", si[order[position - 1]])
        print(f"chain {arguments.chain}: {flop} skips {order[position - 1]}")
    else:
        # before: a -> first -> b -> second -> c, after: a -> second -> b -> first -> c
        first = order[position]
        middle = order[position + 1]
        second = order[position + 2]
        after = order[position + 3]
        set_pin(text, edits, instances, second, "SI", si[first])
        set_pin(text, edits, instances, middle, "SI", qn[second])
        set_pin(text, edits, instances, first, "SI", qn[middle])
        set_pin(text, edits, instances, after, "SI", qn[first])
        print(f"chain {arguments.chain}: {first} and {second} trade places")

    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

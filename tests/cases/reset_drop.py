#!/usr/bin/env python3
"""Write a copy of a netlist in which one register loses its reset, as a bad input for the reset check.

The flop takes its own QN as D, so it toggles from an unknown start and stays unknown after reset.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from scan_chains import parse  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="u_lookup/pred_ready")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    instances, _, _ = parse(text)
    matches = [name for name in instances
               if name.lstrip("\\").startswith(arguments.register + "$") and "D" in instances[name][1]]
    if len(matches) != 1:
        raise SystemExit(f"reset-drop: {len(matches)} flops named {arguments.register}")
    name = matches[0]
    cell, pins, start, end = instances[name]
    body = text[start:end]
    old = f".D({pins['D']})"
    if body.count(old) != 1:
        raise SystemExit(f"reset-drop: pin D of {name} not found once")
    text = text[:start] + body.replace(old, f".D({pins['QN']})") + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"reset-drop: {name} holds its own complement, without reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Wrap the block's netlist ports around one instance of its timing model, and list the port bits."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;")


def read_ports(path, top):
    ports = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*[A-Za-z_\\]\S*\s+\S+\s*\(", line):
                break
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = None if high is None else (int(high), int(low))
                ports.append((direction, width, name))
    if not inside:
        raise ValueError(f"{path}: no module {top}")
    if not ports:
        raise ValueError(f"{path}: module {top} declares no ports")
    return ports


def bits(width, name):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="uop_cache")
    parser.add_argument("--wrapper", required=True, help="Verilog module that instantiates the model")
    parser.add_argument("--ports", required=True, help="one port bit and its direction a line")
    options = parser.parse_args(arguments)

    try:
        ports = read_ports(options.netlist, options.top)
    except (OSError, ValueError) as error:
        print(f"handoff-wrapper: {error}")
        return 1

    names = ", ".join(name for _, _, name in ports)
    with open(options.wrapper, "w") as stream:
        stream.write(f"module {options.top}_model_top ({names});\n")
        for direction, width, name in ports:
            vector = "" if width is None else f" [{width[0]}:{width[1]}]"
            stream.write(f"  {direction}{vector} {name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        stream.write(f"  {options.top} u_block (\n    {connections});\n")
        stream.write("endmodule\n")

    count = 0
    with open(options.ports, "w") as stream:
        for direction, width, name in ports:
            for bit in bits(width, name):
                stream.write(f"{bit} {direction}\n")
                count += 1
    print(f"handoff-wrapper: {len(ports)} ports, {count} bits of {options.top} in {options.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

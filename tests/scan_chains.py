#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and compare them with the stitch record.

The shift testbench expects the record's lengths, with one inversion per flip-flop, because the
scan flip-flops have only QN and the stitch adds no inverter.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDF")


def parse(text):
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match.start(3), match.end(3))
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "rd_out"):
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases.setdefault(source, []).append(target)
    return instances, loads, aliases


def next_stop(net, instances, loads, aliases):
    """Scan pins and ports that the net reaches through buffers and inverters, with inversions."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for target in aliases.get(current, []):
            if target.startswith("scan_out["):
                stops.append((target, inversions))
        for name, pin in loads.get(current, []):
            cell = instances[name][0]
            if is_scan_flop(cell) and pin == "SI":
                stops.append((name, inversions))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = instances[name][1].get("Y")
                if output:
                    pending.append((output, inversions + (1 if is_inverter(cell) else 0)))
    return stops


def trace(instances, loads, aliases, chain):
    order = []
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        stops = next_stop(net, instances, loads, aliases)
        if len(stops) != 1:
            raise RuntimeError(f"chain {chain}: net {net} reaches {len(stops)} scan stops {stops[:4]}")
        stop, path_inversions = stops[0]
        inversions += path_inversions
        if stop.startswith("scan_out["):
            if stop != f"scan_out[{chain}]":
                raise RuntimeError(f"chain {chain} ends at {stop}")
            return order, inversions
        if stop in order:
            raise RuntimeError(f"chain {chain} loops at {stop}")
        order.append(stop)
        inversions += 1
        net = instances[stop][1]["QN"]


def read_record(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                record[int(words[1])] = [word.replace("\\", "") for word in words[4:-1]]
                if len(record[int(words[1])]) != int(words[2]):
                    raise RuntimeError(f"record: chain {words[1]} lists {len(words) - 5} flops, not {words[2]}")
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--record", required=True, help="chain order written by the stitch step")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", help="expected lengths and polarity for the testbench")
    parser.add_argument("--report", help="table of lengths and polarity")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        instances, loads, aliases = parse(handle.read())
    record = read_record(arguments.record)
    flops = {name for name, entry in instances.items() if is_scan_flop(entry[0])}

    errors = []
    lines = ["chain length inversions polarity record"]
    plusargs = []
    chained = 0
    for chain in range(arguments.chains):
        if chain not in record:
            errors.append(f"chain {chain}: not in the record")
            continue
        expected = record[chain]
        plusargs.append(f"+scan_length_{chain}={len(expected)}")
        plusargs.append(f"+scan_invert_{chain}={len(expected) % 2}")
        try:
            order, inversions = trace(instances, loads, aliases, chain)
        except RuntimeError as error:
            errors.append(str(error))
            lines.append(f"{chain} - - - broken")
            continue
        chained += len(order)
        names = [name.replace("\\", "") for name in order]
        agrees = names == expected and inversions % 2 == len(expected) % 2
        if not agrees:
            errors.append(f"chain {chain}: netlist has {len(order)} flops and {inversions} inversions, "
                          f"record has {len(expected)} flops")
        polarity = "inverted" if inversions % 2 else "true"
        lines.append(f"{chain} {len(order)} {inversions} {polarity} {'same' if agrees else 'differs'}")

    if chained != len(flops):
        errors.append(f"{chained} of {len(flops)} scan flops are on a chain")
    lines.append(f"scan flops {len(flops)}, on chains {chained}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    for error in errors:
        print(f"scan-chains: {error}", file=sys.stderr)
    if errors:
        print("scan-chains: FAIL", file=sys.stderr)
        return 1
    print("scan-chains: PASS, the netlist's chains match the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())

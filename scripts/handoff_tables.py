#!/usr/bin/env python3
"""Tables of the integration notes: pins by interface, supply straps and scan chains from the routed DEF,
clock arrival from the clock report, and the models against flat timing from the comparison's reports."""

import argparse
import collections
import fnmatch
import re
import sys

SHAPE = re.compile(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
EDGES = ("north", "east", "south", "west")


class Pin:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction
        self.use = use
        self.shapes = []

    def bit(self):
        match = re.match(r"(.*)\[(\d+)\]$", self.name)
        return (match.group(1), int(match.group(2))) if match else (self.name, None)


def read_def(path):
    """Die, units and pins with their shapes in DEF units, placed as they stand."""
    units = die = None
    pins = []
    inside = False
    text = ""
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text += line
    if units is None or die is None:
        raise ValueError(f"{path}: no units or die area")
    if not inside:
        raise ValueError(f"{path}: no PINS section")

    for entry in text.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pin = Pin(name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
        # each PORT of a pin holds its own shapes and placement
        for port in re.split(r"\+ PORT", entry)[1:]:
            placement = PLACEMENT.search(port)
            if not placement:
                raise ValueError(f"{path}: pin {name} has a port without a placement")
            x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            if orientation != "N":
                raise ValueError(f"{path}: pin {name} is placed {orientation}, only N is read")
            for layer, x1, y1, x2, y2 in SHAPE.findall(port):
                pin.shapes.append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        if not pin.shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins.append(pin)
    return units, die, pins


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = die
    touches = {"west": x1 <= left, "east": x2 >= right, "south": y1 <= bottom, "north": y2 >= top}
    edges = [edge for edge in EDGES if touches[edge]]
    return edges[0] if len(edges) == 1 else None


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def microns(value, units):
    return f"{value / units:.3f}"


def pins_table(options, units, die, pins):
    groups = []
    for argument in options.interface:
        label, _, patterns = argument.partition("=")
        groups.append((label, patterns.split(",")))
    buses = collections.OrderedDict()
    signals = [pin for pin in pins if pin.use not in ("POWER", "GROUND")]
    for pin in sorted(signals, key=lambda pin: (pin.bit()[0], pin.bit()[1] or 0)):
        base, _ = pin.bit()
        buses.setdefault(base, []).append(pin)

    faults = []
    rows = []
    placed = set()
    for label, patterns in groups:
        group = []
        for base, bits in buses.items():
            if base in placed or not any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                continue
            placed.add(base)
            edges = set()
            layers = set()
            positions = []
            for pin in bits:
                for shape in pin.shapes:
                    edge = edge_of(shape, die)
                    if edge is None:
                        faults.append(f"pin {pin.name} has a shape off the die edge")
                        continue
                    edges.add(edge)
                    layers.add(shape[0])
                    along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
                    positions.append(along)
            if not positions:
                continue
            indices = [pin.bit()[1] for pin in bits if pin.bit()[1] is not None]
            name = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(bits[0].direction, bits[0].direction)
            group.append((min(positions), [label, f"``{name}``", direction, str(len(bits)), ", ".join(sorted(edges)),
                                           ", ".join(sorted(layers)), microns(min(positions), units),
                                           microns(max(positions), units)]))
        rows.extend(row for _, row in sorted(group))
    left = [base for base in buses if base not in placed]
    if left:
        faults.append(f"ports in no interface: {left[:5]}")
    if not rows:
        faults.append("no signal pin read")
    header = ["Interface", "Port", "Dir", "Bits", "Edge", "Layers", "From (um)", "To (um)"]
    return list_table(header, rows, [16, 24, 6, 6, 8, 10, 10, 10]), faults


def straps_table(options, units, die, pins):
    faults = []
    rows = []
    for net in options.net:
        supply = [pin for pin in pins if pin.name == net]
        if not supply:
            faults.append(f"no supply pin {net}")
            continue
        for layer in options.layer:
            shapes = [shape for shape in supply[0].shapes if shape[0] == layer]
            if not shapes:
                faults.append(f"{net} has no shape on {layer}")
                continue
            vertical = [shape for shape in shapes if shape[4] - shape[2] > shape[3] - shape[1]]
            if len(vertical) not in (0, len(shapes)):
                faults.append(f"{net} on {layer} has straps in both directions")
                continue
            # strap centres across the strap, lengths along it
            # centres are kept doubled, in DEF units from the die's south-west corner
            # The widest straps form the grid and must be evenly spaced. Narrower ones added over the
            # macros are listed by their centres.
            across = (lambda shape: shape[3] - shape[1]) if vertical else (lambda shape: shape[4] - shape[2])
            widths = sorted({across(shape) for shape in shapes}, reverse=True)
            for width in widths:
                group = [shape for shape in shapes if across(shape) == width]
                if vertical:
                    centres = sorted({shape[1] + shape[3] - 2 * die[0] for shape in group})
                    extent = (min(shape[2] for shape in group), max(shape[4] for shape in group))
                    direction = "vertical"
                else:
                    centres = sorted({shape[2] + shape[4] - 2 * die[1] for shape in group})
                    extent = (min(shape[1] for shape in group), max(shape[3] for shape in group))
                    direction = "horizontal"
                gaps = collections.Counter(high - low for low, high in zip(centres, centres[1:]))
                if width == widths[0] and len(gaps) > 1:
                    faults.append(f"{net} on {layer}: straps not evenly spaced, gaps {sorted(gaps)}")
                if len(gaps) <= 1:
                    pitch = microns(gaps.most_common(1)[0][0] / 2, units) if gaps else "-"
                    first = microns(centres[0] / 2, units)
                else:
                    pitch = "uneven"
                    first = ", ".join(microns(centre / 2, units) for centre in centres)
                rows.append([f"``{net}``", layer, direction, str(len(centres)), str(len(group)), microns(width, units),
                             pitch, first, f"{microns(extent[0], units)} to {microns(extent[1], units)}"])
    header = ["Net", "Layer", "Direction", "Straps", "Shapes", "Width (um)", "Pitch (um)", "First centre, or every centre (um)",
              "Reach (um)"]
    return list_table(header, rows), faults


def chains_table(options, units, die, pins):
    faults = []
    positions = {}
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin.shapes[0], die)
        _, x1, y1, x2, y2 = pin.shapes[0]
        along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        positions[pin.name] = (edge, pin.shapes[0][0], along)

    rows = []
    with open(options.chains) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5 or not words[0].isdigit():
                continue
            chain, length, _, polarity, record = words
            if record != "same":
                faults.append(f"chain {chain} differs from the stitch record")
            cells = [chain]
            for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                if port not in positions:
                    faults.append(f"no pin {port}")
                    cells.append("-")
                    continue
                edge, layer, along = positions[port]
                cells.append(f"{edge} {layer} {microns(along, units)}")
            rows.append(cells + [length, polarity])
    if len(rows) != options.count:
        faults.append(f"{len(rows)} chains in {options.chains}, {options.count} expected")
    header = ["Chain", "Scan in (edge, layer, um)", "Scan out (edge, layer, um)", "Flip-flops", "Data at scan_out"]
    return list_table(header, rows), faults


def clocks_table(options):
    corners = {"slow": "SS", "fast": "FF"}
    faults = []
    flops = []
    ports = []
    macros = collections.OrderedDict()
    section = None
    with open(options.source[0]) as stream:
        for line in stream:
            words = line.split()
            if not words:
                section = None
                continue
            if words[0] in ("corner", "ports", "macro"):
                section = words[0]
                continue
            try:
                if section == "corner":
                    corner, clock, count, mean, low, high, spread = words
                    flops.append((f"Flip-flops on ``{clock}``", corner, count, float(mean), float(low), float(high),
                                  float(spread), None))
                elif section == "ports":
                    group, corner, count, mean, low, high, offset = words
                    ports.append((f"{group.capitalize()} port registers", corner, count, float(mean), float(low),
                                  float(high), float(high) - float(low), float(offset)))
                elif section == "macro":
                    name, corner, arrival, offset = words
                    macros.setdefault(corner, []).append((float(arrival), float(offset)))
            except ValueError:
                faults.append(f"cannot read '{line.strip()}'")
    for corner, entries in macros.items():
        arrivals = [arrival for arrival, _ in entries]
        worst = max(abs(offset) for _, offset in entries)
        ports.append(("Macros", corner, str(len(entries)), sum(arrivals) / len(arrivals), min(arrivals),
                      max(arrivals), max(arrivals) - min(arrivals), worst))
    if not flops or not ports or not macros:
        faults.append(f"{options.source[0]} lacks the flip-flop, port register or macro arrivals")

    # each clock's flip-flops at every corner, then the port registers and macros as reported
    order = [entry[0] for entry in flops]
    flops.sort(key=lambda entry: order.index(entry[0]))
    rows = []
    for sinks, corner, count, mean, low, high, skew, offset in flops + ports:
        rows.append([sinks, corners.get(corner, corner), f"{int(count):,}", f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}",
                     f"{skew:.1f}", "-" if offset is None else f"{offset:.1f}"])
    header = ["Sinks", "Corner", "Count", "Mean", "Lowest", "Highest", "Skew", "Off mean"]
    return list_table(header, rows, [32, 8, 8, 8, 8, 8, 8, 10]), faults


def compare_table(options):
    faults = []
    rows = []
    for path in options.source:
        with open(path) as stream:
            head = stream.readline().split()
            if len(head) < 3 or head[0] != "#":
                faults.append(f"{path}: no head line")
                continue
            corner = head[1].split("-")[0].upper()
            check = head[2].rstrip(":").capitalize()
            ports = {"input": [], "output": []}
            for line in stream:
                words = line.split()
                if len(words) != 5 or words[1] not in ports:
                    faults.append(f"{path}: cannot read '{line.strip()}'")
                    continue
                ports[words[1]].append((float(words[4]), words[0]))
        for direction, kind in (("input", "port to register"), ("output", "register to port")):
            entries = ports[direction]
            if not entries:
                faults.append(f"{path}: no {kind} port")
                continue
            largest = max(entries, key=lambda entry: abs(entry[0]))
            rows.append([f"{check}, {corner}", kind, str(len(entries)),
                         f"{min(entries)[0]:+.2f} to {max(entries)[0]:+.2f}", f"{largest[0]:+.2f} (``{largest[1]}``)"])
    header = ["Check", "Paths", "Ports", "Range", "Largest"]
    return list_table(header, rows, [20, 20, 8, 22, 30]), faults


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("table", choices=["pins", "straps", "chains", "clocks", "compare"])
    parser.add_argument("source", nargs="+",
                        help="the final DEF, the clock report for clocks, or the comparison's reports for compare")
    parser.add_argument("--out", required=True)
    parser.add_argument("--interface", action="append", default=[], help="LABEL=PATTERN,PATTERN, in table order")
    parser.add_argument("--net", action="append", default=[], help="supply net")
    parser.add_argument("--layer", action="append", default=[], help="supply strap layer")
    parser.add_argument("--chains", help="chain report of tests/scan_chains.py")
    parser.add_argument("--count", type=int, default=16, help="chains expected")
    options = parser.parse_args(arguments)
    label = f"handoff-tables {options.table}"

    try:
        if options.table == "clocks":
            text, faults = clocks_table(options)
        elif options.table == "compare":
            text, faults = compare_table(options)
        else:
            units, die, pins = read_def(options.source[0])
            build = {"pins": pins_table, "straps": straps_table, "chains": chains_table}[options.table]
            text, faults = build(options, units, die, pins)
    except (OSError, ValueError) as error:
        print(f"{label}: {error}")
        return 1
    for fault in faults:
        print(f"{label}: {fault}")
    if faults:
        return 1
    with open(options.out, "w") as stream:
        stream.write(text)
    print(f"{label}: {text.count('   * - ') - 1} rows in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

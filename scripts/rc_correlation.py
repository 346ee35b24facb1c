#!/usr/bin/env python3
"""Per-layer wire R and C before routing against the extracted values of the routed nets."""

import re
import sys

# Method: the extractor writes one total capacitance and a resistor network for every net, but no
# layer. The routed DEF gives each net's wire length on every layer and its via count on every cut.
# Over all routed signal nets, a least-squares fit of the net totals to those lengths
#   C_net = sum over layers of c_layer * length_layer
#   R_net = sum over layers of r_layer * length_layer + sum over cuts of r_via * vias_cut
# gives the capacitance and resistance per micron that the extraction puts on each layer.
# The capacitance fit has no via term, because the estimate before routing puts no capacitance on
# vias, so the layer values that reproduce the extracted net totals are the ones to compare.
# Nets with a non-default rule (the clock tree's wide wires) are left out, because the values
# before routing describe wires of default width.

LAYERS = [f"M{index}" for index in range(1, 8)]
CHECKED = [f"M{index}" for index in range(2, 8)]
CUTS = [f"V{index}" for index in range(1, 7)]
LIMIT = 0.05
# a checked layer with less routed length than this in the fit has too few wires to measure
MINIMUM_LENGTH_UM = 1000.0

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA_NAME = re.compile(r"^VIA(\d)(\d)$")


def read_layer_rc(path):
    values = {}
    pattern = re.compile(r"^set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.strip())
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in CHECKED if layer not in values]
    if missing:
        raise ValueError(f"{path}: no set_layer_rc for {' '.join(missing)}")
    return values


def add_statement(statement, net, dbu):
    """Wire lengths in um and via counts of one ROUTED or NEW path."""
    tokens = statement.split(None, 1)
    if len(tokens) < 2 or tokens[0] not in LAYERS + ["M8", "M9"]:
        raise ValueError(f"unparsed route statement {statement!r}")
    layer, rest = tokens
    if rest.startswith("(") and "RECT" in rest:
        return
    points = POINT.findall(rest)
    if not points:
        raise ValueError(f"unparsed route statement {statement!r}")
    x, y = float(points[0][0]), float(points[0][1])
    for point in points[1:]:
        next_x = x if point[0] == "*" else float(point[0])
        next_y = y if point[1] == "*" else float(point[1])
        net["length"][layer] = net["length"].get(layer, 0.0) + (abs(next_x - x) + abs(next_y - y)) / dbu
        x, y = next_x, next_y
    tail = rest[rest.rfind(")") + 1:].split()
    if tail:
        match = VIA_NAME.match(tail[0])
        if not match:
            raise ValueError(f"unknown via {tail[0]} in {statement!r}")
        cut = f"V{min(int(match.group(1)), int(match.group(2)))}"
        net["vias"][cut] = net["vias"].get(cut, 0) + 1


def read_def(path):
    nets = {}
    dbu = None
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = float(match.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            if entry:
                raise ValueError(f"{path}: unparsed net entry {entry[:80]!r}")
            continue
        name = entry[1:].split(None, 1)[0].replace("\\", "")
        net = {"length": {}, "vias": {}, "ndr": "NONDEFAULTRULE" in entry}
        routed = entry.find("+ ROUTED")
        if routed >= 0:
            body = re.split(r"\s\+\s(?!ROUTED)", entry[routed + len("+ ROUTED"):])[0]
            for statement in re.split(r"\bNEW\b", body):
                add_statement(statement.strip(), net, dbu)
        nets[name] = net
    return nets


def read_spef(path):
    scale = {"R": None, "C": None}
    units = {"OHM": 1e-3, "KOHM": 1.0, "PF": 1e3, "FF": 1.0}
    names = {}
    totals = {}
    current = None
    in_res = False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("*R_UNIT", "*C_UNIT"):
                scale[key[1]] = float(fields[1]) * units[fields[2].upper()]
            elif key.startswith("*") and len(fields) == 2 and key[1:].isdigit() and current is None:
                names[key] = fields[1].replace("\\", "")
            elif key == "*D_NET":
                current = names.get(fields[1], fields[1]).replace("\\", "")
                totals[current] = [0.0, float(fields[2]) * scale["C"]]
                in_res = False
            elif key == "*RES":
                in_res = True
            elif key.startswith("*"):
                in_res = key == "*RES"
                if key == "*END":
                    current = None
            elif in_res and current is not None:
                if len(fields) != 4:
                    raise ValueError(f"{path}: unparsed resistor {line.strip()!r}")
                totals[current][0] += float(fields[3]) * scale["R"]
    if scale["R"] is None or scale["C"] is None or not totals:
        raise ValueError(f"{path}: no units or no nets")
    return totals


def least_squares(rows, values, size):
    """Normal equations solved by Gauss-Jordan elimination with partial pivoting."""
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, value in zip(rows, values):
        for i in range(size):
            if row[i]:
                for j in range(size):
                    matrix[i][j] += row[i] * row[j]
                matrix[i][size] += row[i] * value
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(matrix[index][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise ValueError("singular fit")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for index in range(size):
            if index != column:
                factor = matrix[index][column] / matrix[column][column]
                for j in range(column, size + 1):
                    matrix[index][j] -= factor * matrix[column][j]
    solution = [matrix[index][size] / matrix[index][index] for index in range(size)]
    residual = sum((value - sum(a * b for a, b in zip(row, solution))) ** 2 for row, value in zip(rows, values))
    mean = sum(values) / len(values)
    spread = sum((value - mean) ** 2 for value in values)
    return solution, 1.0 - residual / spread if spread else 0.0


def write_layer_rc(path, source, model, layers, totals, resistance, capacitance):
    """The fitted values as set_layer_rc commands for the flow's estimates before routing."""
    fitted = {layer: (resistance[index], capacitance[index]) for index, layer in enumerate(layers)}
    signal = [layer for layer in CHECKED if layer in fitted]
    length = sum(totals[layer] for layer in signal)
    average_r = sum(fitted[layer][0] * totals[layer] for layer in signal) / length
    average_c = sum(fitted[layer][1] * totals[layer] for layer in signal) / length
    lines = [
        f"# generated by scripts/rc_correlation.py --write from the extraction of {source}; do not edit",
        "# kilohm and fF per um, fitted to the extracted totals of the block's routed signal nets",
    ]
    for layer in LAYERS:
        r_value, c_value = fitted.get(layer, model.get(layer, (None, None)))
        if r_value is None:
            raise ValueError(f"no value for {layer}")
        lines.append(f"set_layer_rc -layer {layer} -resistance {r_value:.5e} -capacitance {c_value:.5e}")
    lines.append(f"set_wire_rc -signal -resistance {average_r:.5e} -capacitance {average_c:.5e}")
    for cut, value in zip(CUTS, resistance[len(layers):]):
        lines.append(f"set_layer_rc -via {cut} -resistance {value:.5e}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main(arguments):
    output = None
    label = None
    if "--write" in arguments:
        at = arguments.index("--write")
        if len(arguments) != at + 3:
            print("rc-correlation: --write needs a file and the name of the runs")
            return 1
        output, label = arguments[at + 1], arguments[at + 2]
        arguments = arguments[:at]
    if len(arguments) < 3 or len(arguments) % 2 != 1:
        print("usage: rc_correlation.py LAYER_RC_TCL ROUTED_DEF EXTRACTED_SPEF [DEF SPEF ...] [--write FITTED_RC_TCL RUNS]")
        return 1

    # With several routed runs the nets of all of them are fitted together, which evens out the spread of the
    # per-layer capacitance from one routing to the next.
    nets = {}
    extracted = {}
    try:
        model = read_layer_rc(arguments[0])
        for run, (def_path, spef_path) in enumerate(zip(arguments[1::2], arguments[2::2])):
            prefix = f"{run}/" if len(arguments) > 3 else ""
            nets.update({prefix + name: net for name, net in read_def(def_path).items()})
            extracted.update({prefix + name: value for name, value in read_spef(spef_path).items()})
    except (OSError, ValueError, KeyError) as error:
        print(f"rc-correlation: {error}")
        return 1

    fitted = [name for name, net in nets.items()
              if not net["ndr"] and net["length"] and name in extracted]
    skipped_ndr = sum(1 for net in nets.values() if net["ndr"])
    unextracted = sum(1 for name, net in nets.items() if net["length"] and name not in extracted)
    print(f"{len(nets)} nets in the DEF, {len(fitted)} fitted, {skipped_ndr} with a non-default rule left out, "
          f"{unextracted} routed nets missing from the SPEF")
    if unextracted or not fitted:
        print("rc-correlation: FAIL, routed nets and extracted nets do not agree")
        return 1

    totals = {layer: sum(nets[name]["length"].get(layer, 0.0) for name in fitted) for layer in LAYERS}
    layers = [layer for layer in LAYERS if totals[layer] >= MINIMUM_LENGTH_UM]
    short = [layer for layer in CHECKED if layer not in layers]
    length_rows = [[nets[name]["length"].get(layer, 0.0) for layer in layers] for name in fitted]
    via_rows = [[float(nets[name]["vias"].get(cut, 0)) for cut in CUTS] for name in fitted]
    try:
        capacitance, capacitance_fit = least_squares(length_rows, [extracted[name][1] for name in fitted], len(layers))
        resistance, resistance_fit = least_squares([a + b for a, b in zip(length_rows, via_rows)],
                                                   [extracted[name][0] for name in fitted], len(layers) + len(CUTS))
    except ValueError as error:
        print(f"rc-correlation: FAIL, {error}")
        return 1

    misses = len(short)
    print(f"fit quality (R squared): capacitance {capacitance_fit:.4f}, resistance {resistance_fit:.4f}")
    print(f"{'layer':6}{'length um':>12}{'R model':>10}{'R rcx':>10}{'R diff':>9}"
          f"{'C model':>10}{'C rcx':>10}{'C diff':>9}")
    for layer in CHECKED:
        if layer in short:
            print(f"{layer:6}{totals[layer]:>12.0f}  too little routed length to measure")
            continue
        index = layers.index(layer)
        model_r, model_c = model[layer]
        rcx_r, rcx_c = resistance[index], capacitance[index]
        r_diff = (model_r - rcx_r) / rcx_r
        c_diff = (model_c - rcx_c) / rcx_c
        flags = "" if abs(r_diff) <= LIMIT and abs(c_diff) <= LIMIT else "  MISS"
        if flags:
            misses += 1
        print(f"{layer:6}{totals[layer]:>12.0f}{model_r * 1e3:>10.2f}{rcx_r * 1e3:>10.2f}{100 * r_diff:>8.1f}%"
              f"{model_c:>10.4f}{rcx_c:>10.4f}{100 * c_diff:>8.1f}%{flags}")
    vias = "  ".join(f"{cut} {1e3 * value:.1f}" for cut, value in zip(CUTS, resistance[len(layers):]))
    print(f"fitted via resistance, ohm: {vias}")
    print("R in ohm/um, C in fF/um; difference is model over extraction, less one")
    if output:
        try:
            write_layer_rc(output, label, model, layers, totals, resistance, capacitance)
        except (OSError, ValueError) as error:
            print(f"rc-correlation: FAIL, {error}")
            return 1
        print(f"fitted values written to {output}")
    print(f"rc-correlation: {'FAIL' if misses else 'PASS'}, {misses} of {len(CHECKED)} layers outside {100 * LIMIT:.0f}%")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

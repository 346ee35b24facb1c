#!/usr/bin/env python3
"""Functional patch from a routed netlist to a resynthesized netlist.

Every net of both netlists is simulated on the same random values of the registers, input ports and
macro outputs. Endpoints (register inputs, clock gate enables, macro inputs, output ports) whose
function differs are changed, and their new logic is copied from the resynthesized netlist back to
the first nets whose function the routed netlist already has.
"""

import argparse
import gzip
import json
import re
import sys
import zlib

import numpy

WORDS = 64
ONES = numpy.full(WORDS, 0xFFFFFFFFFFFFFFFF, dtype=numpy.uint64)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)
BITS = WORDS * 64
# a net that is one or zero on fewer patterns than this is not trusted to match by its values
MIN_ONES = 24


def fail(message):
    print(f"netlist_patch: {message}", file=sys.stderr)
    sys.exit(1)


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            cells[name] = parse_cell(name, text[start:position])
    return cells


def parse_cell(name, body):
    cell = {"pins": {}, "functions": {}, "kind": "comb"}
    if re.search(r"\bff\s*\(", body):
        cell["kind"] = "flop"
    elif re.search(r"\blatch\s*\(", body):
        cell["kind"] = "latch"
    if "clock_gating_integrated_cell" in body:
        cell["kind"] = "gate"
    if re.search(r"\bmemory\s*\(|is_macro_cell\s*:\s*true", body):
        cell["kind"] = "macro"
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        kind, pin = match.groups()
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        pin_body = body[match.end():position]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        if direction is None:
            continue
        cell["pins"][pin] = direction.group(1)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if function and kind == "pin" and direction.group(1) == "output":
            cell["functions"][pin] = function.group(1)
        if kind == "bus":
            cell["kind"] = "macro"
    return cell


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        fail(f"function {text!r} is not understood")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES", "ZEROS"})
    code = compile(expression, "<liberty>", "eval")
    return names, code


# netlist

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-F_xXzZ]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.alias = {}
        self.widths = {}
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            self.parse(list(tokens(stream.read())), cells)

    def parse(self, stream, cells):
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position]

        def reference():
            kind, value = take()
            if kind == "const":
                bits = re.match(r"(\d+)'[bB]([01]+)", value)
                if bits is None or int(bits.group(1)) != 1:
                    fail(f"{self.path}: constant {value} is not one bit")
                return ["1'b" + bits.group(2)]
            if kind == "sym" and value == "{":
                items = []
                while True:
                    items.extend(reference())
                    kind, value = take()
                    if value == "}":
                        return items
            if kind != "id":
                fail(f"{self.path}: unexpected {value}")
            if peek() == ("sym", "["):
                take()
                high = int(take()[1])
                if peek() == ("sym", ":"):
                    take()
                    low = int(take()[1])
                    take()
                    return [f"{value}[{bit}]" for bit in range(high, low - 1, -1)]
                take()
                return [f"{value}[{high}]"]
            if value in self.widths:
                high, low = self.widths[value]
                return [f"{value}[{bit}]" for bit in range(high, low - 1, -1)]
            return [value]

        while position < len(stream):
            kind, value = take()
            if kind != "id":
                continue
            if value in ("module", "endmodule"):
                if value == "module":
                    while take() != ("sym", ";"):
                        pass
                continue
            if value in ("input", "output", "wire"):
                width = None
                if peek() == ("sym", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = (high, low)
                while True:
                    kind, name = take()
                    if kind == "sym" and name == ";":
                        break
                    if kind != "id":
                        continue
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)]
                    if width is not None:
                        self.widths[name] = width
                    if value == "input":
                        self.inputs.extend(bits)
                    elif value == "output":
                        self.outputs.extend(bits)
                continue
            if value == "assign":
                left = reference()
                take()
                right = reference()
                take()
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            master = value
            name = take()[1]
            if take() != ("sym", "("):
                fail(f"{self.path}: instance {name} of {master} is not understood")
            connections = {}
            while True:
                kind, symbol = take()
                if symbol == ")":
                    break
                if symbol != ".":
                    continue
                pin = take()[1]
                take()
                if peek() == ("sym", ")"):
                    take()
                    continue
                nets = reference()
                take()
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                        connections[f"{pin}[{bit}]"] = net
            take()
            if master not in cells:
                fail(f"{self.path}: {name} is a {master}, which no library holds")
            self.instances[name] = (master, connections)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                fail(f"{self.path}: assignments loop at {net}")
        return net


def pin_direction(cell, pin):
    base = pin.split("[")[0]
    direction = cell["pins"].get(pin) or cell["pins"].get(base)
    if direction is None:
        fail(f"pin {pin} is in no library view")
    return direction


class Model:
    """Nets of a netlist with their values on the shared random patterns."""

    def __init__(self, netlist, cells, constants, clocks):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.values = {}
        self.clock_nets = set()
        self.endpoints = {}
        self.compiled = {}
        resolve = netlist.resolve
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, connections) in netlist.instances.items():
            cell = cells[master]
            for pin, net in connections.items():
                net = resolve(net)
                if pin_direction(cell, pin) == "output":
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # clock nets, traced from the clock ports through buffers, inverters and gates
        pending = [port for port in clocks]
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for name, pin in self.loads.get(net, []):
                master, connections = netlist.instances[name]
                cell = cells[master]
                if cell["kind"] == "gate" and pin == "CLK" or cell["kind"] == "comb":
                    for out_pin, out_net in connections.items():
                        if pin_direction(cell, out_pin) == "output":
                            pending.append(resolve(out_net))

        for port, value in constants.items():
            self.values[port] = ONES if value else ZEROS
        self.values["1'b1"] = ONES
        self.values["1'b0"] = ZEROS
        for port in netlist.inputs:
            if port not in self.values and port not in self.clock_nets:
                self.values[port] = pattern("port:" + port)
        for name, (master, connections) in netlist.instances.items():
            cell = cells[master]
            if cell["kind"] in ("flop", "latch"):
                state = pattern("register:" + name)
                for pin, net in connections.items():
                    if pin_direction(cell, pin) == "output":
                        self.values[resolve(net)] = ~state if pin.startswith("QN") else state
            elif cell["kind"] == "macro":
                for pin, net in connections.items():
                    if pin_direction(cell, pin) == "output":
                        self.values[resolve(net)] = pattern(f"macro:{name}/{pin}")

        # endpoints
        for name, (master, connections) in netlist.instances.items():
            cell = cells[master]
            for pin, net in connections.items():
                if pin_direction(cell, pin) == "output":
                    continue
                if cell["kind"] in ("flop", "latch") and pin == "D":
                    self.endpoints[f"{name}/D"] = (name, pin, resolve(net))
                elif cell["kind"] == "gate" and pin == "ENA":
                    self.endpoints[f"{name}/ENA"] = (name, pin, resolve(net))
                elif cell["kind"] == "macro" and resolve(net) not in self.clock_nets:
                    self.endpoints[f"{name}/{pin}"] = (name, pin, resolve(net))
        for port in netlist.outputs:
            self.endpoints["port:" + port] = ("port", port, resolve(port))

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[master]["functions"][pin])
        return self.compiled[key]

    def value(self, net):
        """Value of a net, evaluating its cone on first use."""
        if net in self.values:
            return self.values[net]
        if net in self.clock_nets:
            fail(f"{self.netlist.path}: clock net {net} feeds logic that is compared")
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                fail(f"{self.netlist.path}: net {current} has no driver")
            name, pin = driver
            if name == "port":
                fail(f"{self.netlist.path}: input {current} has no value")
            master, connections = self.netlist.instances[name]
            if self.cells[master]["kind"] != "comb":
                fail(f"{self.netlist.path}: {name} ({master}) drives {current} with no value")
            names, code = self.function(master, pin)
            inputs = {input_pin: self.netlist.resolve(connections[input_pin]) for input_pin in names}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: a combinational loop runs through {current}")
                stack.extend(missing)
                continue
            scope = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            scope["ONES"] = ONES
            scope["ZEROS"] = ZEROS
            self.values[current] = eval(code, {}, scope)
            stack.pop()
        return self.values[net]


def pattern(key):
    """Random values of a register, input or macro output. In the second half of the patterns a bit takes
    the value of its bus index alone, so that fields of equal index are equal there and address compares
    and decoders, which random values would almost never hit, are exercised."""
    generator = numpy.random.default_rng([zlib.crc32(key.encode()), zlib.adler32(key.encode())])
    values = generator.integers(0, 2 ** 64, size=WORDS, dtype=numpy.uint64, endpoint=False)
    index = re.search(r"\[(\d+)\](?:\$[\w$]*)?(?:/\w+)?$", key)
    if index:
        shared = numpy.random.default_rng([int(index.group(1)), 7]).integers(
            0, 2 ** 64, size=WORDS // 2, dtype=numpy.uint64, endpoint=False)
        values[WORDS // 2:] = shared
    return values


def ones(value):
    return int(numpy.unpackbits(value.view(numpy.uint8)).sum())


def read_locations(path):
    locations = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def signature(value):
    return value.tobytes()


class Patched:
    """The routed netlist with a patch applied, for the final comparison."""

    def __init__(self, routed, patch):
        self.path = "patched netlist"
        self.inputs = routed.inputs
        self.outputs = routed.outputs
        self.alias = routed.alias
        self.widths = routed.widths
        removed = set(patch["remove"])
        self.instances = {name: (master, dict(connections)) for name, (master, connections) in routed.instances.items()
                          if name not in removed}
        for item in patch["reconnect"]:
            if item["inst"] in removed:
                raise ValueError(f"{item['inst']} is both removed and reconnected")
            self.instances[item["inst"]][1][item["pin"]] = item["net"]
        for entry in patch["add"] + patch["flops"]:
            self.instances[entry["name"]] = (entry["master"], dict(entry["connections"]))
        for entry in patch["flops"]:
            clock = entry["clock"]
            if clock in routed.instances:
                clock = routed.resolve(routed.instances[clock][1]["GCLK"])
            self.instances[entry["name"]][1]["CLK"] = clock

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def write_verilog(netlist, cells, path, top):
    """The patched netlist as structural Verilog, for the equivalence proof of the patch."""

    def escape(name):
        if re.fullmatch(r"[A-Za-z_][\w$]*", name):
            return name
        base = re.match(r"([A-Za-z_]\w*)\[(\d+)\]$", name)
        if base and base.group(1) in netlist.widths:
            return name
        return "\\" + name + " "

    ports = []
    for bit in netlist.inputs + netlist.outputs:
        base = bit.split("[")[0]
        if base not in ports:
            ports.append(base)
    lines = [f"module {top} ({', '.join(ports)});"]
    declared = set()
    for direction, bits in (("input", netlist.inputs), ("output", netlist.outputs)):
        for bit in bits:
            base = bit.split("[")[0]
            if base in declared:
                continue
            declared.add(base)
            if base in netlist.widths:
                high, low = netlist.widths[base]
                lines.append(f"  {direction} [{high}:{low}] {base};")
            else:
                lines.append(f"  {direction} {base};")
    nets = set()
    for master, connections in netlist.instances.values():
        nets.update(connections.values())
    ports_bits = set(netlist.inputs) | set(netlist.outputs)
    for net in sorted(nets):
        if net not in ports_bits and not net.startswith("1'b"):
            lines.append(f"  wire {escape(net)};")
    for target_net, source in sorted(netlist.alias.items()):
        lines.append(f"  assign {escape(target_net)} = {escape(source) if not source.startswith(chr(49) + chr(39)) else source};")
    for name in sorted(netlist.instances):
        master, connections = netlist.instances[name]
        groups = {}
        for pin, net in connections.items():
            bus = re.match(r"(\w+)\[(\d+)\]$", pin)
            if bus:
                groups.setdefault(bus.group(1), {})[int(bus.group(2))] = net
            else:
                groups[pin] = net
        items = []
        for pin, net in groups.items():
            if isinstance(net, dict):
                bits = [escape(net[index]) if not net[index].startswith("1'b") else net[index]
                        for index in sorted(net, reverse=True)]
                if sorted(net) != list(range(len(net))):
                    fail(f"bus pin {pin} of {name} has gaps")
                items.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                items.append(f".{pin}({net if net.startswith(chr(49) + chr(39)) else escape(net)})")
        lines.append(f"  {master} {escape(name)} ({', '.join(items)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--routed-def", required=True, help="placed DEF of the released layout")
    parser.add_argument("--target", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True, help="file listing the Liberty views")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--ignore-output", action="append", default=[], help="output port pattern left out")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--no-points", action="store_true", help="copy whole changed cones, with no substitution")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", help="the patched netlist, written for its equivalence proof")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    with open(arguments.liberty) as stream:
        libraries = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    cells = read_liberty(libraries)
    constants = {}
    for item in arguments.hold:
        port, value = item.split("=")
        constants[port] = int(value)

    locations = read_locations(arguments.routed_def)
    routed = Netlist(arguments.routed, cells)
    unplaced = [name for name in routed.instances if name not in locations]
    if unplaced:
        fail(f"{len(unplaced)} instances of the routed netlist are not in the DEF, such as {unplaced[:3]}")
    target = Netlist(arguments.target, cells)
    old = Model(routed, cells, constants, arguments.clock)
    new = Model(target, cells, constants, arguments.clock)

    def ignored(key):
        return any(re.fullmatch("port:" + text.replace("*", ".*"), key) for text in arguments.ignore_output)

    def kind_of(netlist, name):
        return cells[netlist.instances[name][0]]["kind"]

    # registers added and removed
    added = sorted(name for name in target.instances
                   if name not in routed.instances and kind_of(target, name) == "flop")
    strangers = [name for name in target.instances
                 if name not in routed.instances and kind_of(target, name) != "comb" and name not in added]
    if strangers:
        fail(f"the target has sequential cells or macros that the routed netlist lacks: {strangers[:5]}")
    removed_registers = sorted(name for name in routed.instances
                               if kind_of(routed, name) == "flop" and name not in target.instances)

    # what each kept endpoint must compute
    wanted = {}
    for key, (name, pin, net) in old.endpoints.items():
        if ignored(key) or name in removed_registers:
            continue
        if key not in new.endpoints:
            fail(f"endpoint {key} of the routed netlist is not in the target")
        wanted[key] = new.value(new.endpoints[key][2])
    for key in new.endpoints:
        if key not in old.endpoints and not ignored(key) and new.endpoints[key][0] not in added:
            fail(f"endpoint {key} of the target is not in the routed netlist")

    current = {}

    def value_now(net):
        return current[net] if net in current else old.value(net)

    endpoint_net = {key: old.endpoints[key][2] for key in wanted}
    endpoints_at = {}
    for key, net in endpoint_net.items():
        endpoints_at.setdefault(net, []).append(key)

    def differing():
        return sorted(key for key in wanted if signature(value_now(endpoint_net[key])) != signature(wanted[key]))

    changed_at_start = differing()
    comb_driven = {net for net, (name, _) in old.driver.items() if name != "port" and kind_of(routed, name) == "comb"}

    # levels of the combinational logic, for evaluation in order
    level = {}

    def level_of(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in level:
                stack.pop()
                continue
            if top not in comb_driven:
                level[top] = 0
                stack.pop()
                continue
            name, _ = old.driver[top]
            master, connections = routed.instances[name]
            inputs = [routed.resolve(input_net) for pin, input_net in connections.items()
                      if pin_direction(cells[master], pin) != "output"]
            waiting = [input_net for input_net in inputs if input_net not in level]
            if waiting:
                stack.extend(waiting)
                continue
            level[top] = 1 + max([level[input_net] for input_net in inputs] or [0])
            stack.pop()
        return level[net]

    loads_now = {net: list(loads) for net, loads in old.loads.items()}

    def fanout(net):
        """Combinational nets driven from net, and the endpoint keys that they reach."""
        nets = set()
        keys = set(endpoints_at.get(net, []))
        pending = [net]
        while pending:
            top = pending.pop()
            for name, pin in loads_now.get(top, []):
                if name not in routed.instances or kind_of(routed, name) != "comb":
                    continue
                for output_pin, output_net in routed.instances[name][1].items():
                    if pin_direction(cells[routed.instances[name][0]], output_pin) == "output":
                        output_net = routed.resolve(output_net)
                        if output_net not in nets:
                            nets.add(output_net)
                            keys.update(endpoints_at.get(output_net, []))
                            pending.append(output_net)
        return nets, keys

    def evaluate(nets, forced):
        """Values of nets (a fan-out set) with the nets of forced held at the given values."""
        values = dict(forced)
        for net in sorted(nets, key=level_of):
            if net in values:
                continue
            name, pin = old.driver[net]
            master, connections = routed.instances[name]
            names, code = old.function(master, pin)
            scope = {}
            for input_pin in names:
                input_net = routed.resolve(connections[input_pin])
                scope[input_pin] = values[input_net] if input_net in values else value_now(input_net)
            scope["ONES"] = ONES
            scope["ZEROS"] = ZEROS
            values[net] = eval(code, {}, scope)
        return values

    # every net of both netlists by its values
    known = comb_driven | set(old.values)
    old_nets = [net for net in old.driver if net not in old.clock_nets and net in known
                and not (old.driver[net][0] != "port" and routed.instances[old.driver[net][0]][0].startswith(("HB", "CKINV")))]
    old_matrix = numpy.array([old.value(net) for net in old_nets])
    old_index = {net: row for row, net in enumerate(old_nets)}
    new_nets_all = [net for net in new.driver if net not in new.clock_nets]
    new_matrix = numpy.array([new.value(net) for net in new_nets_all])
    invalid = set()

    by_value = {}
    for row, net in enumerate(old_nets):
        count = ones(old_matrix[row])
        if MIN_ONES <= count <= BITS - MIN_ONES:
            by_value.setdefault(signature(old_matrix[row]), []).append(net)

    def place_of(net):
        return locations.get(old.driver[net][0])

    def nearest(nets, near):
        nets = [net for net in nets if net not in invalid and net not in tainted_nets]
        if not nets:
            return None
        placed = [(abs(place[0] - near[0]) + abs(place[1] - near[1]), net) for net in nets
                  for place in [place_of(net)] if place is not None]
        return min(placed)[1] if placed else nets[0]

    new_nets = []
    new_cells = []
    mapped = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{arguments.prefix}{kind}_{counter[0]}"

    def reusable(net, near):
        reuse = by_value.get(signature(new.value(net)))
        return nearest(reuse, near) if reuse else None

    def map_net(net, near):
        """A net of the patched netlist with the function of the target's net, copying logic where needed."""
        net = target.resolve(net)
        if net in mapped and mapped[net] not in invalid:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            fail(f"a changed cone of the target reads the constant {net}")
        driver = new.driver.get(net)
        if driver is None:
            fail(f"target net {net} has no driver")
        name, pin = driver
        if name != "port" and name in added:
            mapped[net] = mapped.get(net) or fresh("net")
            if mapped[net] not in new_nets:
                new_nets.append(mapped[net])
            return mapped[net]
        reuse = reusable(net, near)
        if reuse is not None:
            mapped[net] = reuse
            return reuse
        if name == "port":
            mapped[net] = net
            return net
        master, connections = target.instances[name]
        kind = cells[master]["kind"]
        if kind in ("flop", "latch", "macro"):
            mapped[net] = routed.resolve(routed.instances[name][1][pin])
            return mapped[net]
        if kind != "comb":
            fail(f"changed logic of the target reaches {name} ({master})")
        instance = fresh("cell")
        outputs = {}
        for cell_pin, cell_net in connections.items():
            if pin_direction(cells[master], cell_pin) == "output":
                outputs[cell_pin] = fresh("net")
                new_nets.append(outputs[cell_pin])
                mapped[target.resolve(cell_net)] = outputs[cell_pin]
        inputs = {cell_pin: map_net(cell_net, near) for cell_pin, cell_net in connections.items()
                  if pin_direction(cells[master], cell_pin) != "output"}
        new_cells.append({"name": instance, "master": master, "connections": {**inputs, **outputs}})
        return mapped[net]

    cost_memo = {}

    def copy_cost(net, near):
        net = target.resolve(net)
        if net in cost_memo:
            return cost_memo[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in added:
            cost_memo[net] = 0
            return 0
        if reusable(net, near) is not None or kind_of(target, driver[0]) != "comb":
            cost_memo[net] = 0
            return 0
        cost_memo[net] = 10 ** 6
        master, connections = target.instances[driver[0]]
        cost = 1 + sum(copy_cost(input_net, near) for pin, input_net in connections.items()
                       if pin_direction(cells[master], pin) != "output")
        cost_memo[net] = min(cost, 10 ** 6)
        return cost_memo[net]

    # Substitution points: a routed net whose every load is moved to a net of the target's function, where
    # holding that one net at the right value on each pattern puts every endpoint behind it right.
    reconnect = []
    points = []
    inverter = next((name for name in sorted(cells) if name.startswith("INVx1_") and name.endswith("_L")), None)
    def outputs_of(name):
        master, connections = routed.instances[name]
        return [routed.resolve(net) for pin, net in connections.items() if pin_direction(cells[master], pin) == "output"]

    # Every endpoint behind a removed register is derived again, even where the patterns show no change,
    # and no net behind one is reused.
    removed_outputs = [net for name in removed_registers for net in outputs_of(name)]

    def tainted():
        nets = set(removed_outputs)
        keys = set()
        for net in removed_outputs:
            fanout_nets, fanout_keys = fanout(net)
            nets |= fanout_nets
            keys |= fanout_keys
        return nets, keys

    tainted_nets = tainted()[0]

    # Points are sought behind the removed registers, where the change of function starts, and behind
    # changed registers of small fan-out.
    sources = set(removed_outputs)
    for key in changed_at_start:
        name = key.rsplit("/", 1)[0]
        if name in routed.instances and kind_of(routed, name) == "flop":
            for net in outputs_of(name):
                if len(fanout(net)[0]) < 2000:
                    sources.add(net)
    while not arguments.no_points:
        changed_now = set(differing()) | tainted()[1]
        if not changed_now:
            break
        fanin = set()
        pending = [endpoint_net[key] for key in changed_now]
        while pending:
            net = pending.pop()
            if net in fanin or net not in comb_driven:
                continue
            fanin.add(net)
            master, connections = routed.instances[old.driver[net][0]]
            pending.extend(routed.resolve(input_net) for pin, input_net in connections.items()
                           if pin_direction(cells[master], pin) != "output")
        region = set()
        for source in sources:
            nets, _ = fanout(source)
            region |= nets
        candidates = []
        for net in region & fanin:
            if net in invalid or not loads_now.get(net) or net in routed.outputs:
                continue
            nets, keys = fanout(net)
            covered = len(keys & changed_now)
            if covered:
                candidates.append((-covered, level_of(net), net, nets, keys))
        candidates.sort(key=lambda item: (item[0], item[1], item[2]))
        accepted = False
        for negative_covered, _, net, nets, keys in candidates:
            keys = sorted(keys)
            low = evaluate(nets, {net: ZEROS})
            high = evaluate(nets, {net: ONES})
            need_low = ONES.copy()
            need_high = ONES.copy()
            for key in keys:
                endpoint = endpoint_net[key]
                target_value = wanted[key]
                low_value = low.get(endpoint, value_now(endpoint))
                high_value = high.get(endpoint, value_now(endpoint))
                need_low &= ~(low_value ^ target_value)
                need_high &= ~(high_value ^ target_value)
            if signature(need_low | need_high) != signature(ONES):
                continue
            care = need_low ^ need_high
            if ones(care) < MIN_ONES:
                continue
            wanted_value = need_high & care
            near = place_of(net) or (0, 0)
            blocked = nets | {net}
            options = []
            old_rows = numpy.where(~((old_matrix ^ wanted_value) & care).any(axis=1))[0]
            for row in old_rows:
                candidate = old_nets[row]
                if candidate not in blocked and candidate not in invalid and candidate not in tainted_nets \
                        and candidate not in current:
                    options.append((0, candidate, "old", False))
            for complement in (False, True):
                values = ~new_matrix if complement else new_matrix
                for row in numpy.where(~((values ^ wanted_value) & care).any(axis=1))[0][:200]:
                    candidate = new_nets_all[row]
                    options.append((copy_cost(candidate, near) + int(complement), candidate, "new", complement))
            options = [option for option in options if option[0] < 10 ** 6]
            if not options:
                continue
            options.sort(key=lambda option: (option[0], option[2] != "old", option[1]))
            cost, chosen, origin, complement = options[0]
            cones = sum(copy_cost(new.endpoints[key][2], near) for key in keys if key in changed_now)
            if cost > cones:
                continue
            invalid.update(blocked)
            if origin == "old":
                source_net = chosen
            else:
                source_net = map_net(chosen, near)
                if complement:
                    output_net = fresh("net")
                    new_nets.append(output_net)
                    new_cells.append({"name": fresh("cell"), "master": inverter,
                                      "connections": {"A": source_net, "Y": output_net}})
                    source_net = output_net
            if source_net in blocked:
                fail(f"substitution at {net} would read its own fan-out")
            for name, pin in loads_now.get(net, []):
                reconnect.append({"inst": name, "pin": pin, "net": source_net})
                loads_now.setdefault(source_net, []).append((name, pin))
            loads_now[net] = []
            if origin == "old":
                source_value = value_now(source_net)
            else:
                source_value = new.value(chosen)
                if complement:
                    source_value = ~source_value
            current.update(evaluate(nets, {net: source_value}))
            points.append((net, len(keys), -negative_covered, origin, cost, chosen))
            print(f"netlist_patch: point {net} puts {-negative_covered} endpoints right ({origin} net, {cost} cells), "
                  f"{len(candidates)} candidates", file=sys.stderr, flush=True)
            cost_memo.clear()
            accepted = True
            break
        if not accepted:
            break

    # the rest: whole changed cones copied to the endpoints
    changed_left = sorted(set(differing()) | tainted()[1])
    places = [locations[key.rsplit("/", 1)[0]] for key in changed_at_start if key.rsplit("/", 1)[0] in locations]
    centre = (sum(place[0] for place in places) // max(len(places), 1), sum(place[1] for place in places) // max(len(places), 1))
    for key in changed_left:
        name, pin, net = new.endpoints[key]
        source = map_net(net, locations.get(name, centre))
        if name == "port":
            driver_name, _ = old.driver[old.endpoints[key][2]]
            master = routed.instances[driver_name][0] if driver_name != "port" else None
            if master is None or not master.startswith("BUF"):
                fail(f"output {pin} is not driven by a port buffer")
            name, pin = driver_name, "A"
        old_net = routed.resolve(routed.instances[name][1][pin])
        loads_now[old_net] = [load for load in loads_now.get(old_net, []) if load != (name, pin)]
        loads_now.setdefault(source, []).append((name, pin))
        reconnect.append({"inst": name, "pin": pin, "net": source})

    new_flops = []
    for name in added:
        master, connections = target.instances[name]
        clock = target.resolve(connections["CLK"])
        clock_driver = new.driver.get(clock)
        if clock in arguments.clock:
            clock_source = clock
        elif clock_driver and kind_of(target, clock_driver[0]) == "gate":
            clock_source = clock_driver[0]
            if clock_source not in routed.instances:
                fail(f"register {name} is clocked by {clock_source}, which the routed netlist lacks")
        else:
            fail(f"register {name} is clocked by {clock}, neither a clock port nor a clock gate")
        outputs = {pin: map_net(net, centre) for pin, net in connections.items() if pin_direction(cells[master], pin) == "output"}
        new_flops.append({"name": name, "master": master, "clock": clock_source,
                          "connections": {"D": map_net(connections["D"], centre), **outputs}})
    for entry in new_cells + new_flops:
        for pin, net in entry["connections"].items():
            if pin_direction(cells[entry["master"]], pin) != "output":
                loads_now.setdefault(net, []).append((entry["name"], pin))

    # dead logic: routed cells whose outputs no longer reach a load
    removed = set(removed_registers)
    outputs_kept = {routed.resolve(port) for port in routed.outputs}
    for name in removed_registers:
        master, connections = routed.instances[name]
        for pin, net in connections.items():
            net = routed.resolve(net)
            if pin_direction(cells[master], pin) != "output":
                loads_now[net] = [load for load in loads_now.get(net, []) if load[0] != name]
    pending = list(routed.instances)
    while pending:
        later = []
        for name in pending:
            if name in removed or kind_of(routed, name) != "comb":
                continue
            master, connections = routed.instances[name]
            outputs = [routed.resolve(net) for pin, net in connections.items() if pin_direction(cells[master], pin) == "output"]
            if not outputs or any(loads_now.get(net) or net in outputs_kept or net in old.clock_nets for net in outputs):
                continue
            removed.add(name)
            for pin, net in connections.items():
                if pin_direction(cells[master], pin) != "output":
                    net = routed.resolve(net)
                    loads_now[net] = [load for load in loads_now.get(net, []) if load[0] != name]
                    driver = old.driver.get(net)
                    if not loads_now[net] and driver and driver[0] != "port":
                        later.append(driver[0])
        pending = later
    reconnect = [item for item in reconnect if item["inst"] not in removed]
    final_pin = {}
    for item in reconnect:
        final_pin[(item["inst"], item["pin"])] = item
    reconnect = list(final_pin.values())

    patch = {
        "routed": arguments.routed,
        "target": arguments.target,
        "nets": new_nets,
        "remove": sorted(removed),
        "add": new_cells,
        "flops": new_flops,
        "reconnect": reconnect,
    }

    # check: the patched netlist computes the target's function at every endpoint
    patched = Patched(routed, patch)
    check = Model(patched, cells, constants, arguments.clock)
    wrong = []
    for key, (name, pin, net) in new.endpoints.items():
        if ignored(key):
            continue
        if key not in check.endpoints:
            fail(f"endpoint {key} is missing from the patched netlist")
        if signature(check.value(check.endpoints[key][2])) != signature(new.value(net)):
            wrong.append(key)
    if wrong:
        fail(f"{len(wrong)} endpoints of the patched netlist differ from the target, such as {wrong[:5]}")

    with open(arguments.patch, "w") as stream:
        json.dump(patch, stream, indent=1)
    if arguments.netlist:
        write_verilog(patched, cells, arguments.netlist, "uop_cache")

    removed_kinds = {}
    for name in removed:
        master = routed.instances[name][0]
        removed_kinds[master] = removed_kinds.get(master, 0) + 1
    with open(arguments.report, "w") as stream:
        stream.write(f"routed netlist {arguments.routed}: {len(routed.instances)} instances\n")
        stream.write(f"target netlist {arguments.target}: {len(target.instances)} instances\n")
        stream.write(f"patterns {BITS}, routed nets indexed by value {sum(len(nets) for nets in by_value.values())}\n")
        stream.write(f"changed endpoints {len(changed_at_start)}\n")
        for key in changed_at_start:
            stream.write(f"  changed {key}\n")
        stream.write(f"substitution points {len(points)}, endpoints left to whole cones {len(changed_left)}\n")
        for net, reached, covered, origin, cost, chosen in points:
            stream.write(f"  point {net}: {covered} changed of {reached} endpoints behind it, from a {origin} net ({cost} cells)\n")
        stream.write(f"registers added {len(new_flops)}, removed {len(removed_registers)}\n")
        for name in removed_registers:
            stream.write(f"  removed register {name}\n")
        stream.write(f"cells added {len(new_cells)} and {len(new_flops)} registers, nets added {len(new_nets)}\n")
        stream.write(f"cells removed {len(removed)}\n")
        for master in sorted(removed_kinds):
            stream.write(f"  removed {master} {removed_kinds[master]}\n")
        stream.write(f"pins reconnected {len(reconnect)}\n")
        stream.write(f"every endpoint of the patched netlist takes the target's function on the {BITS} patterns\n")
    with open(arguments.report) as stream:
        print(stream.read(), end="")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write a functional patch (JSON) as Tcl lists for the layout session, which has no JSON reader.

Each output line is one Tcl list: "net NAME", "remove NAME", "add NAME MASTER {PIN NET ...}",
"flop NAME MASTER D_NET QN_NET CLOCK" or "reconnect INST PIN NET". The patch's shape is checked here,
and its names are resolved by the layout session.
"""

import json
import sys

SECTIONS = {"nets", "remove", "add", "flops", "reconnect"}


def fail(message):
    print(f"eco patch: {message}", file=sys.stderr)
    sys.exit(1)


def text(value, where):
    if not isinstance(value, str) or not value or value.endswith("\\") or any(
            c.isspace() or c in "{}\"" for c in value):
        fail(f"{where}: {value!r} is not a plain name")
    return value


def entry(item, keys, where, optional=frozenset()):
    if not isinstance(item, dict) or not keys <= set(item) <= keys | optional:
        found = sorted(item) if isinstance(item, dict) else type(item).__name__
        fail(f"{where}: expected the keys {sorted(keys)}, found {found}")
    return item


def brace(word):
    return "{" + word + "}"


def main():
    if len(sys.argv) != 3:
        fail("usage: patch_list.py PATCH.json OUT.tcl")
    try:
        with open(sys.argv[1]) as handle:
            patch = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{sys.argv[1]}: {error}")
    if not isinstance(patch, dict):
        fail("the patch is not one object")
    # other keys may name where the patch came from, as plain text
    for key in sorted(set(patch) - SECTIONS):
        if not isinstance(patch[key], str):
            fail(f"unknown section {key}")
        print(f"eco patch: {key}: {patch[key]}")
    for section in SECTIONS:
        if not isinstance(patch.get(section, []), list):
            fail(f"section {section} is not a list")

    lines = []
    for name in patch.get("nets", []):
        lines.append(f"net {brace(text(name, 'nets'))}")
    for name in patch.get("remove", []):
        lines.append(f"remove {brace(text(name, 'remove'))}")
    for item in patch.get("add", []):
        # from: the synthesized cell that the new one copies
        item = entry(item, {"name", "master", "connections"}, "add", {"from"})
        name = text(item["name"], "add")
        if not isinstance(item["connections"], dict) or not item["connections"]:
            fail(f"add {name}: no connections")
        pins = " ".join(f"{brace(text(pin, name))} {brace(text(net, name))}"
                        for pin, net in item["connections"].items())
        lines.append(f"add {brace(name)} {brace(text(item['master'], name))} {{{pins}}}")
    for item in patch.get("flops", []):
        item = entry(item, {"name", "master", "connections", "clock"}, "flops")
        name = text(item["name"], "flops")
        connections = item["connections"]
        if not isinstance(connections, dict) or set(connections) != {"D", "QN"}:
            fail(f"flop {name}: connections must name D and QN alone")
        lines.append(f"flop {brace(name)} {brace(text(item['master'], name))} "
                     f"{brace(text(connections['D'], name))} {brace(text(connections['QN'], name))} "
                     f"{brace(text(item['clock'], name))}")
    for item in patch.get("reconnect", []):
        item = entry(item, {"inst", "pin", "net"}, "reconnect")
        inst = text(item["inst"], "reconnect")
        lines.append(f"reconnect {brace(inst)} {brace(text(item['pin'], inst))} {brace(text(item['net'], inst))}")

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(patch.get(section, []))} {section}" for section in sorted(SECTIONS))
    print(f"eco patch: {sys.argv[1]}: {counts}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_spef(path):
    """Connectivity of each net: its pins and whether its resistors join them all."""
    names = {}
    nets = {}
    section = None
    mode = None
    net = pins = edges = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if not text:
                    continue
                fields = text.split(None, 1)
                if fields[0][1:].isdigit() and len(fields) == 2:
                    names[fields[0]] = fields[1]
                    continue
                section = None
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: unparsed line: {text}")
                net, pins, edges, section, mode = fields[1], [], [], "net", None
                continue
            if section != "net":
                continue
            if text.startswith(("*CONN", "*CAP", "*RES")):
                mode = text[1:4]
            elif text.startswith("*END"):
                nets[names.get(net, net)] = (pins, edges)
                section = None
            elif mode == "CON" and text.startswith(("*I", "*P")):
                pins.append(text.split()[1])
            elif mode == "RES" and text:
                fields = text.split()
                if len(fields) != 4:
                    fail(f"{path}:{number}: unparsed line: {text}")
                edges.append((fields[1], fields[2]))
    if not nets:
        fail(f"{path} holds no net")
    return nets


def read_def_nets(path):
    """Nets of the DEF's NETS section that join two pins or more, with their pin count."""
    nets = {}
    section = False
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if not section:
                if text.startswith("NETS "):
                    section = True
                continue
            if text.startswith("END NETS"):
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            if len(tokens) < 2 or tokens[0] != "-":
                fail(f"{path}: unparsed net statement: {' '.join(tokens)[:80]}")
            name = tokens[1]
            pins = 0
            for index, token in enumerate(tokens[2:], 2):
                if token == "+" or token == ";":
                    break
                if token == "(":
                    pins += 1
            if pins > 1:
                nets[name.replace("\\", "")] = pins
    if not section:
        fail(f"{path} has no NETS section")
    if not nets:
        fail(f"{path} holds no net of two pins or more")
    return nets


def islands(pins, edges):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[find(a)] = find(b)
    return len({find(pin) for pin in pins})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="parasitics of the final DEF from the kit's extraction rules")
    parser.add_argument("--reference", required=True, help="parasitics of the same layout from the flow's extraction")
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF whose parasitics were extracted")
    args = parser.parse_args()

    extracted = read_spef(args.spef)
    reference = read_spef(args.reference)
    failed = 0

    # Every net that joins two pins or more must carry parasitics.
    loaded = read_def_nets(args.layout)
    names = {name.replace("\\", "") for name in extracted}
    missing = sorted(name for name in loaded if name not in names)
    for name in missing:
        print(f"FAIL  {name}: {loaded[name]} pins in {args.layout}, and no parasitics in {args.spef}")
    failed += len(missing)
    print(f"{len(loaded)} nets of two pins or more in {args.layout}, {len(missing)} without parasitics")

    split = sorted(name for name, (pins, edges) in extracted.items() if len(pins) > 1 and islands(pins, edges) > 1)
    for name in split:
        pins, edges = extracted[name]
        if name not in reference:
            print(f"FAIL  {name}: {len(pins)} pins in {islands(pins, edges)} islands, and no net of that name in {args.reference}")
            failed += 1
            continue
        other_pins, other_edges = reference[name]
        parts = islands(other_pins, other_edges)
        if parts > 1 or len(other_pins) != len(pins):
            print(f"FAIL  {name}: {len(pins)} pins in {islands(pins, edges)} islands, and {len(other_pins)} pins in {parts} in the flow's extraction")
            failed += 1
        else:
            print(f"OPEN  {name}: {len(pins)} pins in {islands(pins, edges)} islands, joined in the flow's extraction")
    print(f"{len(extracted)} nets read, {len(split)} split, {failed - len(missing)} split in both extractions")
    if failed:
        sys.exit(1)
    print("PASS  every net of two pins or more has parasitics, and every net that the kit's rules leave split "
          "is joined in the flow's extraction")


if __name__ == "__main__":
    main()

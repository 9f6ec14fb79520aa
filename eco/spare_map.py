#!/usr/bin/env python3
"""Map a metal-only change onto the spare cells of a routed layout."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from placement import Unreadable, read_lef  # noqa: E402
from spare_clock_leaves import read_layout  # noqa: E402

REGISTER = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_buf_")
GATE = re.compile(r"^sg13g2_slgcp_")
SPARE = re.compile(r"^(spare_\d+_\d+)_(\d+)$")
TIE_NET = re.compile(r"^(spare_\d+_\d+)_tie(hi|lo)_\d+_net$")


class ChangeError(Exception):
    pass


# CHANGE
# One statement a line:
#   cell ROLE KIND near=INSTANCE|with=ROLE|leaf=DOMAIN [anchor=INSTANCE] PIN=SOURCE ... OUT=>NET
#   rewire INSTANCE PIN SOURCE
#   tie INSTANCE PARTNER
# A source is ROLE.PIN (a new cell's output), INSTANCE/PIN (the net on an
# existing pin), tie1 (the group's tiehi) or leaf (the chosen clock leaf).
def read_change(path):
    cells, rewires, ties = [], [], []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "cell" and len(words) >= 4:
                role, kind, rule = words[1], words[2], words[3]
                if not re.match(r"^(near|with|leaf)=\S+$", rule):
                    raise ChangeError(f"{where}: placement rule {rule} is not near=, with= or leaf=")
                pins, outputs, anchor = {}, {}, None
                for word in words[4:]:
                    if word.startswith("anchor="):
                        anchor = word.split("=", 1)[1]
                    elif "=>" in word:
                        pin, net = word.split("=>", 1)
                        outputs[pin] = net
                    elif "=" in word:
                        pin, source = word.split("=", 1)
                        pins[pin] = source
                    else:
                        raise ChangeError(f"{where}: cannot read {word}")
                cells.append({"role": role, "kind": kind, "rule": rule, "pins": pins, "outputs": outputs,
                              "anchor": anchor})
            elif words[0] == "rewire" and len(words) == 4:
                rewires.append(tuple(words[1:]))
            elif words[0] == "tie" and len(words) == 3:
                ties.append(tuple(words[1:]))
            else:
                raise ChangeError(f"{where}: cannot read the statement")
    if not cells and not ties:
        raise ChangeError(f"{path}: no change")
    return cells, rewires, ties


# NETS ON PINS
def read_pin_nets(path):
    net_of = {}
    section = None
    name = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS" and len(words) == 3:
                section = "NETS"
                continue
            if section and words[:2] == ["END", "NETS"]:
                break
            if section != "NETS":
                continue
            if words[0] == "-":
                name = words[1]
            if name is None:
                continue
            if words[0] not in {"+", "NEW"}:
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    net_of[(instance.replace("\\", ""), pin)] = name.replace("\\", "")
            if line.rstrip().endswith(";"):
                name = None
    if not net_of:
        raise Unreadable(f"{path}: no nets")
    return net_of


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description="Map a metal-only change onto the spare cells of a layout.")
    parser.add_argument("change")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--ring-mux", default="u_ring_clock_mux")
    parser.add_argument("--connections", required=True, help="connection list to write")
    parser.add_argument("--table", required=True, help="mapping table to write")
    args = parser.parse_args()
    try:
        cells, rewires, ties = read_change(args.change)
        lef_masters, _ = read_lef(args.lef)
        masters = {name: (entry["size"][0], entry["size"][1]) for name, entry in lef_masters.items()}
        centres, master_of, clock_nets = read_layout(args.def_file, masters)
        centres = {name.replace("\\", ""): point for name, point in centres.items()}
        master_of = {name.replace("\\", ""): master for name, master in master_of.items()}
        net_of = read_pin_nets(args.def_file)
    except (ChangeError, Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL  cannot map: {error}")
        return 2

    # CLOCK LEAVES
    # As in the spare-leaves report: a leaf is a buffer whose clock net
    # reaches register clock pins, and its domain follows the tree up.
    input_net, driver_of = {}, {}
    for index, net in enumerate(clock_nets):
        for name, pin in net["pins"]:
            name = name.replace("\\", "")
            if pin in {"A", "CLK"} and not REGISTER.match(master_of.get(name, "")):
                input_net[name] = index
            if pin in {"X", "GCLK"}:
                driver_of[index] = name

    def domain_of(leaf):
        domain, gated, name = "core_clk", False, leaf
        for _ in range(64):
            if GATE.match(master_of.get(name, "")):
                gated = True
            if name.startswith(args.ring_mux):
                domain = "ring_clk"
                break
            if name not in input_net or input_net[name] not in driver_of:
                break
            name = driver_of[input_net[name]]
        return domain + (" gated" if gated else "")

    leaves = []
    for net in clock_nets:
        pins = [(name.replace("\\", ""), pin) for name, pin in net["pins"]]
        registers = [name for name, pin in pins if pin == "CLK" and REGISTER.match(master_of.get(name, ""))]
        drivers = [name for name, pin in pins if pin == "X" and BUFFER.match(master_of.get(name, ""))]
        if net["clock"] and registers and drivers:
            leaves.append({"buffer": drivers[0], "loads": len(pins) - 1, "domain": domain_of(drivers[0]),
                           "net": net_of.get((drivers[0], "X"))})

    # SPARES
    free = {}
    for name, master in master_of.items():
        match = SPARE.match(name)
        if match:
            free.setdefault(match.group(1), []).append(name)
    if not free:
        print("FAIL  cannot map: no spare group in the layout")
        return 2
    group_centre = {group: (sum(centres[name][0] for name in names) / len(names),
                            sum(centres[name][1] for name in names) / len(names)) for group, names in free.items()}
    tie_high = {}
    for (instance, pin), net in net_of.items():
        match = TIE_NET.match(net)
        if match and match.group(2) == "hi":
            tie_high[match.group(1)] = net

    def take(group, kind):
        for name in sorted(free[group]):
            if master_of[name] == kind:
                free[group].remove(name)
                return name
        return None

    def has(group, kind):
        return any(master_of[name] == kind for name in free[group])

    # CHOICE OF SPARES
    # A register takes the group nearest its anchor that has a free leaf
    # of its clock within reach. A gate takes a spare of a group that the
    # change already uses, within reach of its anchor, so that other groups
    # stay complete; else the nearest group that still has its kind, or the
    # group of the cell it is built with.
    chosen, rows = {}, []
    for cell in cells:
        rule, value = cell["rule"].split("=", 1)
        leaf = None
        if rule == "with":
            if value not in chosen:
                print(f"FAIL  cannot map: {cell['role']} is built with {value}, which is not mapped yet")
                return 2
            group = chosen[value]["group"]
            if not has(group, cell["kind"]):
                print(f"FAIL  cannot map: group {group} has no free {cell['kind']} for {cell['role']}")
                return 2
            anchor_text = f"with {value}"
        else:
            anchor_name = cell["anchor"] if rule == "leaf" else value
            if anchor_name is None:
                print(f"FAIL  cannot map: register {cell['role']} names no anchor=")
                return 2
            if anchor_name not in centres:
                print(f"FAIL  cannot map: anchor {anchor_name} is not in the layout")
                return 2
            anchor = centres[anchor_name]
            candidates = []
            for group in free:
                if not has(group, cell["kind"]):
                    continue
                if rule == "leaf":
                    spare = sorted(name for name in free[group] if master_of[name] == cell["kind"])[0]
                    options = [entry for entry in leaves
                               if entry["domain"] == value and entry["loads"] < args.fanout
                               and distance(centres[entry["buffer"]], centres[spare]) <= args.reach]
                    if not options:
                        continue
                    best = min(options, key=lambda entry: distance(centres[entry["buffer"]], centres[spare]))
                    candidates.append((distance(group_centre[group], anchor), group, best))
                else:
                    candidates.append((distance(group_centre[group], anchor), group, None))
            used = [entry for entry in candidates
                    if entry[1] in {choice["group"] for choice in chosen.values()} and entry[0] <= args.reach]
            if used:
                candidates = used
            if not candidates:
                print(f"FAIL  cannot map: no group for {cell['role']} ({cell['kind']}, {cell['rule']})")
                return 2
            _, group, leaf = min(candidates, key=lambda entry: (entry[0], entry[1]))
            anchor_text = f"{distance(group_centre[group], anchor):.1f} um from {anchor_name}"
        name = take(group, cell["kind"])
        chosen[cell["role"]] = {"group": group, "name": name, "leaf": leaf}
        if leaf is not None:
            leaf["loads"] += 1
        rows.append((cell, group, name, leaf, anchor_text))

    # CONNECTIONS
    lines = []

    def source_net(source, cell_role):
        if source == "leaf":
            leaf = chosen[cell_role]["leaf"]
            if leaf is None or leaf["net"] is None:
                raise ChangeError(f"{cell_role} has no leaf")
            return leaf["net"]
        if source == "tie1":
            return tie_high[chosen[cell_role]["group"]]
        if "/" in source:
            instance, pin = source.rsplit("/", 1)
            if (instance, pin) not in net_of:
                raise ChangeError(f"{source} has no net in the layout")
            return net_of[(instance, pin)]
        if "." in source:
            role, pin = source.rsplit(".", 1)
            for cell in cells:
                if cell["role"] == role and pin in cell["outputs"]:
                    return cell["outputs"][pin]
        raise ChangeError(f"source {source} names nothing")

    try:
        for cell, group, name, leaf, _ in rows:
            for pin, net in sorted(cell["outputs"].items()):
                lines.append(f"connect {name} {pin} {net}")
            for pin, source in sorted(cell["pins"].items()):
                lines.append(f"connect {name} {pin} {source_net(source, cell['role'])}")
        for instance, pin, source in rewires:
            if (instance, pin) not in net_of:
                raise ChangeError(f"rewired pin {instance}/{pin} has no net")
            role = source.rsplit(".", 1)[0]
            lines.append(f"connect {instance} {pin} {source_net(source, role)}")
        for instance, partner in ties:
            output = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
            if instance not in master_of or partner not in master_of:
                raise ChangeError(f"tie {instance} or {partner} is not in the layout")
            if master_of[instance] == master_of[partner]:
                raise ChangeError(f"{instance} and {partner} tie the same value")
            net = net_of.get((instance, output[master_of[instance]]))
            if net is None:
                raise ChangeError(f"{instance} drives no net")
            # From release 1.5 the partner drives a net of its own, which the
            # former tie takes over, so that both ties keep a connection.
            partner_net = net_of.get((partner, output[master_of[partner]]))
            if partner_net is None:
                lines.append(f"disconnect {instance} {output[master_of[instance]]}")
            else:
                lines.append(f"connect {instance} {output[master_of[instance]]} {partner_net}")
            lines.append(f"connect {partner} {output[master_of[partner]]} {net}")
    except ChangeError as error:
        print(f"FAIL  cannot map: {error}")
        return 2

    with open(args.connections, "w", encoding="utf-8") as out:
        out.write(f"# Written by eco/spare_map.py from {os.path.basename(args.change)} and the start's DEF\n")
        out.write("\n".join(lines) + "\n")

    # TABLE
    with open(args.table, "w", encoding="utf-8") as out:
        out.write("role\tkind\tspare\tgroup\tplace\tclock leaf\tleaf loads\tleaf um\n")
        for cell, group, name, leaf, anchor_text in rows:
            leaf_text = leaf["buffer"] if leaf else "-"
            loads = f"{leaf['loads'] - 1}+1" if leaf else "-"
            leaf_distance = f"{distance(centres[leaf['buffer']], centres[name]):.1f}" if leaf else "-"
            out.write(f"{cell['role']}\t{cell['kind']}\t{name}\t{group}\t{anchor_text}\t{leaf_text}\t{loads}\t"
                      f"{leaf_distance}\n")
        for instance, partner in ties:
            out.write(f"id tie\t{master_of[partner].replace('sg13g2_', '')}\t{partner}\t-\t"
                      f"{distance(centres[instance], centres[partner]):.1f} um from {instance}\t-\t-\t-\n")
    print(open(args.table, encoding="utf-8").read(), end="")
    print(f"{len(lines)} connections in {args.connections}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

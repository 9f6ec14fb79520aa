#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

from placement import Unreadable, read_lef

REGISTER = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_buf_")
GATE = re.compile(r"^sg13g2_slgcp_")
GROUP = re.compile(r"^\\?(spare_\d+_\d+)_")


# DEF
# Components with their centres, and the nets with their pins, clock nets
# marked.
def read_layout(path, masters):
    centres = {}
    master_of = {}
    clock_nets = []
    section = None
    net = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in {"COMPONENTS", "NETS"} and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place is None:
                    raise Unreadable(f"{path}: component {words[1]} without a place on its first line")
                width, height = masters[words[2]]
                if place.group(3) in {"E", "W", "FE", "FW"}:
                    width, height = height, width
                centres[words[1]] = (int(place.group(1)) / 1000 + width / 2, int(place.group(2)) / 1000 + height / 2)
                master_of[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = {"pins": [], "clock": False, "routing": False}
                    clock_nets.append(net)
                if net is None:
                    continue
                if words[0] in {"+", "NEW"} and len(words) > 1 and words[1] in {"ROUTED", "FIXED", "COVER", "NOSHIELD"}:
                    net["routing"] = True
                if "USE" in words and words[words.index("USE") + 1].rstrip(";") == "CLOCK":
                    net["clock"] = True
                if not net["routing"] and words[0] not in {"NEW"}:
                    net["pins"] += re.findall(r"\( (\S+) (\S+) \)", line)
                if line.rstrip().endswith(";"):
                    net = None
    if not centres:
        raise Unreadable(f"{path}: no components")
    return centres, master_of, clock_nets


def main():
    parser = argparse.ArgumentParser(description="Report how far each spare group lies from a clock leaf "
                                                 "that can take one more register.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--fanout", type=int, default=8, help="fanout limit of a leaf")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--ring-mux", default="u_ring_clock_mux", help="name of the ring clock mux's instance")
    args = parser.parse_args()
    try:
        lef_masters, _ = read_lef(args.lef)
        masters = {name: (entry["size"][0], entry["size"][1]) for name, entry in lef_masters.items()}
        centres, master_of, clock_nets = read_layout(args.def_file, masters)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL  cannot report: {error}")
        return 2

    # LEAVES
    # A leaf is a buffer whose clock net reaches register clock pins. Its
    # kind follows the tree up: behind a clock gate it is gated, behind the
    # ring clock mux it is on ring_clk, else on core_clk.
    input_net = {}
    for index, net in enumerate(clock_nets):
        for name, pin in net["pins"]:
            if pin in {"A", "CLK"} and not REGISTER.match(master_of.get(name, "")):
                input_net[name] = index
    driver_of = {}
    for index, net in enumerate(clock_nets):
        for name, pin in net["pins"]:
            if pin in {"X", "GCLK"}:
                driver_of[index] = name

    def kind_of(leaf):
        domain, gated = "core_clk", False
        name = leaf
        for _ in range(64):
            if GATE.match(master_of.get(name, "")):
                gated = True
            if name.startswith(args.ring_mux):
                domain = "ring_clk"
                break
            if name not in input_net or input_net[name] not in driver_of:
                break
            name = driver_of[input_net[name]]
        return domain + (" gated" if gated else " ungated")

    leaves = []
    for net in clock_nets:
        if not net["clock"]:
            continue
        registers = [name for name, pin in net["pins"] if pin == "CLK" and REGISTER.match(master_of.get(name, ""))]
        drivers = [name for name, pin in net["pins"] if pin == "X" and BUFFER.match(master_of.get(name, ""))]
        if registers and drivers:
            leaves.append((drivers[0], len(net["pins"]) - 1, kind_of(drivers[0])))
    if not leaves:
        print("FAIL  cannot report: no clock leaf found")
        return 2

    # GROUPS
    members = {}
    for name, point in centres.items():
        match = GROUP.match(name)
        if match:
            members.setdefault(match.group(1), []).append(point)
    if not members:
        print("FAIL  cannot report: no spare group found")
        return 2
    centre = {group: (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
              for group, points in members.items()}
    print(f"spare groups             {len(members)}")
    print(f"{'leaves':24} {'all':>6} {'free':>6} {'groups within':>14} {'median um':>10} {'farthest um':>12}")
    kinds = ["any", "core_clk ungated", "core_clk gated", "ring_clk ungated", "ring_clk gated"]
    for kind in kinds:
        chosen = [leaf for leaf in leaves if kind == "any" or leaf[2] == kind]
        free = [centres[leaf[0]] for leaf in chosen if leaf[1] < args.fanout]
        if not free:
            print(f"{kind:24} {len(chosen):6d} {0:6d} {'-':>14} {'-':>10} {'-':>12}")
            continue
        distances = sorted(min(abs(x - leaf[0]) + abs(y - leaf[1]) for leaf in free) for x, y in centre.values())
        within = sum(1 for distance in distances if distance <= args.reach)
        print(f"{kind:24} {len(chosen):6d} {len(free):6d} {within:14d} {statistics.median(distances):10.1f} "
              f"{distances[-1]:12.1f}")
    print(f"(a free leaf drives fewer than {args.fanout} loads; groups within {args.reach:g} um of one, "
          "Manhattan, centre to centre)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

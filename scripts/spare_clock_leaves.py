#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

from placement import Unreadable, read_lef

REGISTER = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_buf_")
GROUP = re.compile(r"^\\?(spare_\d+_\d+)_")


# DEF
# Components with their centres, and the clock nets with their pins.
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
    return centres, master_of, [net for net in clock_nets if net["clock"]]


def main():
    parser = argparse.ArgumentParser(description="Report how far each spare group lies from a clock leaf "
                                                 "that can take one more register.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--fanout", type=int, default=8, help="fanout limit of a leaf")
    parser.add_argument("--reach", type=float, default=150.0)
    args = parser.parse_args()
    try:
        lef_masters, _ = read_lef(args.lef)
        masters = {name: (entry["size"][0], entry["size"][1]) for name, entry in lef_masters.items()}
        centres, master_of, clock_nets = read_layout(args.def_file, masters)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL  cannot report: {error}")
        return 2

    # LEAVES
    # A leaf is a buffer whose clock net reaches register clock pins.
    leaves = []
    for net in clock_nets:
        registers = [name for name, pin in net["pins"] if pin == "CLK" and REGISTER.match(master_of.get(name, ""))]
        drivers = [name for name, pin in net["pins"] if pin == "X" and BUFFER.match(master_of.get(name, ""))]
        if registers and drivers:
            leaves.append((drivers[0], len(net["pins"]) - 1))
    free = [centres[name] for name, loads in leaves if loads < args.fanout]
    if not leaves or not free:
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
    distances = {}
    for group, points in members.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        distances[group] = min(abs(x - leaf[0]) + abs(y - leaf[1]) for leaf in free)
    ordered = sorted(distances.values())
    within = sum(1 for distance in ordered if distance <= args.reach)
    print(f"clock leaves             {len(leaves)}, {len(free)} with fewer than {args.fanout} loads")
    print(f"spare groups             {len(ordered)}")
    print(f"nearest free leaf        median {statistics.median(ordered):.1f} um, "
          f"90 % within {ordered[int(0.9 * (len(ordered) - 1))]:.1f} um, farthest {ordered[-1]:.1f} um")
    print(f"groups within {args.reach:g} um     {within}")
    for group in sorted(distances, key=distances.get, reverse=True)[:len(ordered) - within]:
        print(f"  beyond: {group} {distances[group]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path, encoding="ascii", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def kind(master):
    if master.startswith("RM_"):
        return "macros"
    if master in SCAN_TWIN or master.startswith("sg13g2_sdf"):
        return "flops"
    if "lgcp" in master:
        return "gates"
    if re.match(r"sg13g2_(buf_|tie)", master):
        return "buffers"
    return "logic"


# Units are the block's top-level instances, and a lane is split into its own instances.
def unit_of(name, prefix):
    name = name.lstrip("\\")
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("g_lane[") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description="Cells and area of a flat netlist by unit, flops at their scan twins' area.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="", help="instance path of the block inside the top, such as u_sfu.")
    parser.add_argument("netlist")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    columns = ["logic", "buffers", "flops", "gates", "macros"]
    counts = defaultdict(lambda: defaultdict(int))
    areas = defaultdict(float)
    with open(args.netlist, encoding="ascii", errors="replace") as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            unit = unit_of(name, args.prefix)
            key = kind(master)
            counts[unit][key] += 1
            area_master = SCAN_TWIN.get(master, master)
            if area_master not in sizes:
                print(f"FAIL: no LEF size for {area_master}", file=sys.stderr)
                return 1
            areas[unit] += sizes[area_master]

    total = defaultdict(int)
    print(f"{'unit':32s} {'cells':>8s} " + " ".join(f"{c:>8s}" for c in columns) + f" {'area um2':>12s}")
    for unit in sorted(counts, key=lambda u: -areas[u]):
        cells = sum(counts[unit].values())
        print(f"{unit:32s} {cells:8d} " + " ".join(f"{counts[unit][c]:8d}" for c in columns) + f" {areas[unit]:12.0f}")
        for c in columns:
            total[c] += counts[unit][c]
    cells = sum(total.values())
    all_area = sum(areas.values())
    print(f"{'total':32s} {cells:8d} " + " ".join(f"{total[c]:8d}" for c in columns) + f" {all_area:12.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

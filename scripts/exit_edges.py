#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

TABLE = "reports/5_1_exit_edges.tsv"
CONGESTION = "reports/5_1_grt_congestion.rpt"
VIOLATION = re.compile(r"violation type: (\w+) congestion\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) "
                       r"congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

failures = []


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Each line holds one layer of one edge: its tracks, the grid's usage with
# blocked tracks counted as used, and the use by guides. Capacity is the
# tracks less the blocked ones.
def read_table(path):
    lanes = collections.OrderedDict()
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        try:
            lane, edge, row, layer = int(fields[0]), float(fields[1]), float(fields[2]), fields[3]
            tracks, usage, use = (int(value) for value in fields[4:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
        blocked = usage - use
        if blocked < 0 or blocked > tracks:
            fail(f"{path}:{number}: guides use {use} of {tracks} tracks, the grid {usage}")
        edges = lanes.setdefault(lane, {"edge": edge, "rows": collections.OrderedDict()})
        if edges["edge"] != edge:
            fail(f"{path}:{number}: lane {lane} has a second exit line at {edge} um")
        edges["rows"].setdefault(row, {})[layer] = (use, tracks - blocked)
    if not lanes:
        fail(f"{path} holds no exit edge")
    return lanes


def read_congestion(path):
    text = read(path)
    violations = [match.groups() for match in VIOLATION.finditer(text)]
    if len(violations) != text.count("violation type:"):
        fail(f"{path}: unparsed violation")
    return [(kind, int(capacity), int(usage), [float(value) for value in box])
            for kind, capacity, usage, _, *box in violations]


def check_report(name, lanes, violations):
    for kind, capacity, usage, (left, bottom, right, top) in violations:
        if kind != "Horizontal":
            continue
        for lane, edges in lanes.items():
            row = edges["rows"].get(round(bottom, 3))
            if row is None or abs(right - edges["edge"]) > 0.001:
                continue
            use = sum(value[0] for value in row.values())
            total = sum(value[1] for value in row.values())
            if (capacity, usage) != (total, use):
                failures.append(f"{name}: lane {lane} row {bottom:.1f} um: the router's report gives "
                                f"{usage}/{capacity}, the guides and grid {use}/{total}")


def report(name, lanes):
    layers = sorted({layer for edges in lanes.values() for row in edges["rows"].values() for layer in row})
    overflows = []
    for lane, edges in lanes.items():
        print(f"{name}: lane {lane} exit at x = {edges['edge']:.1f} um (use/capacity)")
        print(f"  {'row y um':>9}" + "".join(f" {layer:>8}" for layer in layers) + f" {'total':>8} {'overflow':>8}")
        total_overflow = 0
        rows_over = 0
        for row, values in edges["rows"].items():
            if sorted(values) != layers:
                fail(f"{name}: lane {lane} row {row:.1f} um lacks a layer")
            use = sum(values[layer][0] for layer in layers)
            capacity = sum(values[layer][1] for layer in layers)
            overflow = sum(max(0, values[layer][0] - values[layer][1]) for layer in layers)
            total_overflow += overflow
            rows_over += overflow > 0
            print(f"  {row:9.1f}" + "".join(f" {values[layer][0]:>4}/{values[layer][1]:<3}" for layer in layers)
                  + f" {use:>4}/{capacity:<3} {overflow:8d}")
        print(f"  overflow {total_overflow} in {rows_over} of {len(edges['rows'])} rows")
        if total_overflow:
            overflows.append(f"lane {lane} by {total_overflow}")
    return overflows


def main():
    parser = argparse.ArgumentParser(description="Use against capacity of the horizontal gcell edges at each "
                                     "map channel's exit after global route; exits 1 on overflow there or "
                                     "on a table that cannot be read")
    parser.add_argument("layouts", nargs="+", help="NAME=LAYOUT_DIR, or NAME=TABLE for a table alone")
    args = parser.parse_args()

    overflowed = []
    for entry in args.layouts:
        name, _, path = entry.partition("=")
        if not path:
            fail(f"{entry} is not NAME=LAYOUT_DIR")
        table = os.path.join(path, TABLE) if os.path.isdir(path) else path
        lanes = read_table(table)
        congestion = os.path.join(path, CONGESTION)
        if os.path.isdir(path) and os.path.exists(congestion):
            check_report(name, lanes, read_congestion(congestion))
        overflows = report(name, lanes)
        print()
        if overflows:
            overflowed.append(f"{name} ({', '.join(overflows)})")
    for failure in failures:
        print(f"FAIL  {failure}")
    if overflowed:
        print(f"FAIL  the channel exits overflow on {'; '.join(overflowed)}")
    if failures or overflowed:
        sys.exit(1)
    print(f"PASS  no overflow at the channel exits on any of {len(args.layouts)} layouts")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

TABLE = "reports/5_1_exit_edges.tsv"
CONGESTION = "reports/5_1_grt_congestion.rpt"
LOG = "logs/5_1_grt.log"
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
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


# The Total line of the router's final congestion report ends with the
# overflow in all cells.
def read_overflow(path):
    lines = read(path).splitlines()
    final = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not final:
        fail(f"{path} has no final congestion report")
    for line in lines[final[-1]:]:
        match = TOTAL.match(line.strip())
        if match:
            return int(match.group(3))
    fail(f"{path}: no Total line in the final congestion report")


def read_congestion(path):
    text = read(path)
    violations = [match.groups() for match in VIOLATION.finditer(text)]
    if len(violations) != text.count("violation type:"):
        fail(f"{path}: unparsed violation")
    return [(kind, int(capacity), int(usage), [float(value) for value in box])
            for kind, capacity, usage, _, *box in violations]


# The router writes its list of congested edges only when the global route
# overflows, and the flow deletes the list before each route. The final
# report in the log says which case holds, so a missing list is a failure
# wherever the log gives overflow, and a list beside a clean route is stale.
def congestion(name, folder):
    total = read_overflow(os.path.join(folder, LOG))
    path = os.path.join(folder, CONGESTION)
    if total == 0:
        if os.path.exists(path):
            fail(f"{name}: {path} lists congestion, but the router's final report gives no overflow")
        return total, []
    if not os.path.exists(path):
        fail(f"{name}: the router's final report gives overflow {total}, but its congestion report "
             f"{path} is missing")
    violations = read_congestion(path)
    if not violations:
        fail(f"{name}: the router's final report gives overflow {total}, but {path} lists no edge")
    return total, violations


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
                                     "map channel's exit after global route; exits 1 on overflow there, or "
                                     "when the table or the router's congestion report is missing or "
                                     "cannot be read")
    parser.add_argument("layouts", nargs="+", help="NAME=LAYOUT_DIR")
    args = parser.parse_args()

    overflowed = []
    for entry in args.layouts:
        name, _, folder = entry.partition("=")
        if not folder or not os.path.isdir(folder):
            fail(f"{entry} is not NAME=LAYOUT_DIR")
        lanes = read_table(os.path.join(folder, TABLE))
        total, violations = congestion(name, folder)
        check_report(name, lanes, violations)
        overflows = report(name, lanes)
        print(f"{name}: global route overflow {total}, {len(violations)} congested edges listed")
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

#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

GATE = re.compile(r"^sg13g2_s?lgcp_")
TREE_BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
DATA_BUFFER = re.compile(r"^sg13g2_(buf_|dlygate|dlyb)")
GROUPS = ["Registers", "Clock-tree buffers", "Data buffers", "Logic", "Clock gates", "SRAMs", "Spare cells"]
INSTANCE_HEADER = ["instance", "master", "internal_w", "switching_w", "leakage_w", "total_w"]
SIGNOFF_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL_HEADER = ["instance", "master", "register", "macro", "clock_out", "clock_in"]
FIGURES = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
           ("leakage", "leakage_power_mw"), ("total", "power_mw")]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, header, parse):
    rows = {}
    try:
        with open(path) as handle:
            first = handle.readline().rstrip("\n").split("\t")
            if first != header:
                fail(f"{path}:1: header is not {' '.join(header)}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != len(header):
                        raise ValueError
                    row = parse(fields)
                except ValueError:
                    fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
                if fields[0] in rows:
                    fail(f"{path}:{number}: {fields[0]} is listed twice")
                rows[fields[0]] = row
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} lists no instances")
    return rows


def parse_instance(fields):
    return fields[1], [float(value) for value in fields[2:]]


def parse_cell(fields):
    if fields[2] not in ("0", "1") or fields[3] not in ("0", "1"):
        raise ValueError
    inputs = [] if fields[5] == "-" else fields[5].split(",")
    return {"master": fields[1], "register": fields[2] == "1", "macro": fields[3] == "1",
            "clock_out": None if fields[4] == "-" else fields[4], "clock_in": inputs}


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{path} has no power_mw figure")
    return figures


def group_of(name, master, total, cell):
    if name.lstrip("\\").startswith("spare_"):
        return "Spare cells"
    if cell and cell["macro"]:
        return "SRAMs"
    if GATE.match(master):
        return "Clock gates"
    if cell and cell["register"]:
        return "Registers"
    if cell and cell["clock_out"] and TREE_BUFFER.match(master):
        return "Clock-tree buffers"
    if DATA_BUFFER.match(master):
        return "Data buffers"
    if total == 0.0:
        return "Without power"
    return "Logic"


# A clock net is gated when a clock gate drives it, or when every clock
# input of the cell that drives it is gated. Ports are ungated.
def gating(cells):
    driver = {cell["clock_out"]: name for name, cell in cells.items() if cell["clock_out"]}
    known = {}

    def gated(net, path=()):
        if net in known:
            return known[net]
        if net in path:
            fail(f"the clock network loops through {net}")
        name = driver.get(net)
        if name is None:
            result = False
        elif GATE.match(cells[name]["master"]):
            result = True
        else:
            inputs = cells[name]["clock_in"]
            result = bool(inputs) and all(gated(other, path + (net,)) for other in inputs)
        known[net] = result
        return result

    return gated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power TSV of the flow")
    parser.add_argument("--clock-cells", required=True, help="registers, macros and clock cells TSV of the flow")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--signoff-instances", help="per-instance power list of the same sign-off run, "
                        "grouped alike in a column of its own")
    parser.add_argument("--prefix", default="", help="instance path of the block in its top, left out of unit names")
    args = parser.parse_args()

    instances = read_table(args.instances, INSTANCE_HEADER, parse_instance)
    cells = read_table(args.clock_cells, CELL_HEADER, parse_cell)
    figures = read_figures(args.signoff)
    for name in cells:
        if name not in instances:
            fail(f"{args.clock_cells} names {name}, which {args.instances} lacks")

    # GROUPS
    count = defaultdict(int)
    power = defaultdict(float)
    sums = [0.0] * 4
    for name, (master, values) in instances.items():
        group = group_of(name, master, values[3], cells.get(name))
        count[group] += 1
        power[group] += values[3]
        sums = [total + value for total, value in zip(sums, values)]

    # the sign-off run's own list, by the same groups and the flow's clock cells
    signoff_power = None
    if args.signoff_instances:
        listed = read_table(args.signoff_instances, SIGNOFF_HEADER, parse_instance)
        signoff_power = defaultdict(float)
        for name, (master, values) in listed.items():
            plain = name.replace("\\", "")
            if plain not in instances:
                fail(f"{args.signoff_instances} names {name}, which {args.instances} lacks")
            signoff_power[group_of(plain, master, values[3], cells.get(plain))] += values[3]
        if len(listed) != len(instances):
            fail(f"{args.signoff_instances} lists {len(listed)} instances, {args.instances} {len(instances)}")

    extra = f" {'Sign-off mW':>11}" if signoff_power is not None else ""
    print(f"{'Group':22} {'Cells':>8} {'mW':>9} {'Share':>7}{extra}")
    for group in GROUPS + ["Without power"]:
        share = 100 * power[group] / sums[3] if sums[3] else 0.0
        extra = f" {1e3 * signoff_power[group]:11.3f}" if signoff_power is not None else ""
        print(f"{group:22} {count[group]:8d} {1e3 * power[group]:9.3f} {share:6.1f}%{extra}")
    extra = f" {1e3 * sum(signoff_power.values()):19.3f}" if signoff_power is not None else ""
    print(f"{'Total':22} {len(instances):8d} {1e3 * sums[3]:9.3f}{extra}")

    # REGISTERS BY UNIT
    gated = gating(cells)
    units = defaultdict(lambda: [0, 0.0, 0])
    unclocked = 0
    for name, cell in cells.items():
        if group_of(name, cell["master"], instances[name][1][3], cell) != "Registers":
            continue
        if not name.startswith(args.prefix):
            fail(f"{name} is outside {args.prefix}")
        unit = units[name[len(args.prefix):].split(".")[0]]
        unit[0] += 1
        unit[1] += instances[name][1][3]
        if not cell["clock_in"]:
            unclocked += 1
        elif not all(gated(net) for net in cell["clock_in"]):
            unit[2] += 1
    print()
    print(f"{'Unit':22} {'Registers':>9} {'mW':>9} {'Free-running':>12}")
    for unit, (registers, total, free) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:22} {registers:9d} {1e3 * total:9.3f} {free:12d}")
    print(f"{'All':22} {sum(u[0] for u in units.values()):9d} {1e3 * sum(u[1] for u in units.values()):9.3f} "
          f"{sum(u[2] for u in units.values()):12d}")
    if unclocked:
        print(f"{unclocked} registers have no clock at their clock pins in this mode")

    # AGAINST SIGN-OFF
    print()
    print(f"{'Power':22} {'Flow mW':>9} {'Sign-off':>9} {'Change':>7}")
    for index, (label, key) in enumerate(FIGURES):
        if isinstance(figures.get(key), (int, float)):
            flow = 1e3 * sums[index]
            reference = figures[key]
            change = 100 * (flow - reference) / reference if reference else 0.0
            print(f"{label:22} {flow:9.3f} {reference:9.3f} {change:6.1f}%")


if __name__ == "__main__":
    main()

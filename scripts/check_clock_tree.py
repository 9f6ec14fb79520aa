#!/usr/bin/env python3
import argparse
import re
import sys

TABLE = re.compile(r"^(func|shift):(slow|typ|fast)=(.+)$")

failures = []


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Sink lines give clock, tree, class (register or sram), pin, arrival and
# slew; lead lines give an SRAM, its A_CLK arrival, and the count, earliest,
# mean and latest clock arrival of its read registers.
def read_table(path):
    sinks = []
    leads = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "sink" and len(fields) == 7 and fields[3] in ("register", "sram"):
                sinks.append((fields[1], fields[3], fields[4], float(fields[5]), float(fields[6])))
            elif fields[0] == "lead" and len(fields) == 7:
                leads.append((fields[1], float(fields[2]), int(fields[3]), float(fields[4]), float(fields[5]),
                              float(fields[6])))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
    if not sinks:
        fail(f"{path} holds no clock sink")
    return sinks, leads


def main():
    parser = argparse.ArgumentParser(description="Judge the clock tree tables of make clock-tree.")
    parser.add_argument("--slew-limit", type=float, required=True)
    parser.add_argument("--slew-corner", required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--spread-limit", type=float, required=True)
    parser.add_argument("--target-clock", required=True)
    parser.add_argument("--target-corner", required=True)
    parser.add_argument("--lead-window", type=float, nargs=2, metavar=("MIN", "MAX"))
    parser.add_argument("--lead-corner")
    parser.add_argument("tables", nargs="+", metavar="MODE:CORNER=TABLE")
    args = parser.parse_args()
    if args.lead_window and not args.lead_corner:
        fail("--lead-window needs --lead-corner")

    tables = {}
    for entry in args.tables:
        match = TABLE.match(entry)
        if not match:
            fail(f"cannot read the table argument {entry}")
        mode, corner, path = match.groups()
        tables[(mode, corner)] = read_table(path)

    # CLOCK SLEW
    if not any(corner == args.slew_corner for _, corner in tables):
        fail(f"no table at the {args.slew_corner} corner, where the clock slew is judged")
    for (mode, corner), (sinks, _) in sorted(tables.items()):
        slew, pin = max((sink[4], sink[2]) for sink in sinks)
        over = sum(1 for sink in sinks if sink[4] > args.slew_limit)
        if corner != args.slew_corner:
            print(f"INFO  clock slew, {mode} at {corner}: {slew:.3f} ns at {pin}, over {len(sinks)} pins")
            continue
        text = f"clock slew, {mode} at {corner}: {slew:.3f} ns at {pin}, {over} of {len(sinks)} pins over {args.slew_limit:.3f} ns"
        if over:
            print(f"FAIL  {text}")
            failures.append(f"clock slew in {mode}")
        else:
            print(f"PASS  {text}")

    # INSERTION AND SPREAD
    # Register sinks alone, since the SRAMs are clocked early on purpose
    key = ("func", args.target_corner)
    if key not in tables:
        fail(f"no func table at the {args.target_corner} corner for the insertion and spread")
    times = [sink[3] for sink in tables[key][0] if sink[0] == args.target_clock and sink[1] == "register"]
    if not times:
        fail(f"no register of {args.target_clock} in the func table at the {args.target_corner} corner")
    mean = sum(times) / len(times)
    spread = max(times) - min(times)
    for name, value, limit in (("mean insertion", mean, args.insertion_limit),
                               ("spread among registers", spread, args.spread_limit)):
        verdict = "met" if value <= limit else "missed"
        print(f"TARGET  {args.target_clock} {name}, func at {args.target_corner}: {value:.3f} ns over "
              f"{len(times)} registers, at most {limit:.3f} ns: {verdict}")

    # SRAM CLOCK LEAD
    if args.lead_window:
        low, high = args.lead_window
        key = ("func", args.lead_corner)
        if key not in tables:
            fail(f"no func table at the {args.lead_corner} corner for the SRAM clock lead")
        for (mode, corner), (_, leads) in sorted(tables.items()):
            if mode != "func":
                continue
            if not leads:
                fail(f"the func table at the {corner} corner holds no SRAM clock lead")
            for name, clock, count, earliest, mean, latest in leads:
                first, last = earliest - clock, latest - clock
                text = (f"SRAM clock lead of {name}, func at {corner}: {first:.3f} to {last:.3f} ns "
                        f"ahead of its {count} read registers (mean {mean - clock:.3f} ns), window {low:.2f} to {high:.2f} ns")
                if corner != args.lead_corner:
                    print(f"INFO  {text}")
                elif first < low or last > high:
                    print(f"FAIL  {text}")
                    failures.append(f"SRAM clock lead of {name}")
                else:
                    print(f"PASS  {text}")

    if failures:
        print(f"FAIL  clock tree: {', '.join(failures)}")
        sys.exit(1)
    print("PASS  clock tree")


if __name__ == "__main__":
    main()

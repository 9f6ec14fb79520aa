#!/usr/bin/env python3
"""Sort the failing endpoints of one timing corner into classes.

Reads the endpoint table (sta.tsv) that sign-off's timing check writes for a
mode and corner, takes every 'slack' row of the given check (setup,
recovery, hold, ...) below the threshold, and prints, for each class, the
count of endpoints, the worst slack (WNS) and the sum of negative slacks
(TNS), with the worst endpoint and its start point.

Classes, the first that matches wins:
  reset       recovery or removal at a register's reset pin
  route       start point u_frame.route_q (the Benes network's settings)
  ports       start or end point is a block port
  lane0/lane1 end point inside g_lane[0] / g_lane[1] (the lanes' pipelines
              and SRAM wrappers)
  slots       end point in u_slots
  other       the rest

usage: endpoint_classes.py STA_TSV [--check setup,recovery] [--below 0.0]
A table without slack rows, or a row that can't be read, is an error.
"""
import argparse
import re
import sys


def classify(kind, end, start):
    if kind in ("recovery", "removal"):
        return "reset"
    if start.startswith("u_frame.route_q"):
        return "route"
    if "/" not in start or "/" not in end:
        return "ports"
    if end.startswith("g_lane[0]."):
        return "lane0"
    if end.startswith("g_lane[1]."):
        return "lane1"
    if end.startswith("u_slots."):
        return "slots"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--check", default="setup,recovery")
    parser.add_argument("--below", type=float, default=0.0)
    args = parser.parse_args()
    checks = set(args.check.split(","))
    classes = {}
    rows = 0
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"{args.table}:{number}: slack row with {len(fields)} fields")
            rows += 1
            _, _, kind, _, value, end, start = fields[:7]
            try:
                slack = float(value)
            except ValueError:
                sys.exit(f"{args.table}:{number}: slack '{value}' is not a number")
            if kind not in checks or slack >= args.below:
                continue
            name = classify(kind, end, start)
            entry = classes.setdefault(name, {"count": 0, "wns": slack, "tns": 0.0, "worst": (end, start)})
            entry["count"] += 1
            entry["tns"] += min(slack, 0.0)
            if slack < entry["wns"]:
                entry["wns"] = slack
                entry["worst"] = (end, start)
    if rows == 0:
        sys.exit(f"{args.table}: no slack rows")
    print("class\tendpoints\twns_ns\ttns_ns\tworst_end\tworst_start")
    for name in sorted(classes, key=lambda n: classes[n]["wns"]):
        entry = classes[name]
        print(f"{name}\t{entry['count']}\t{entry['wns']:.3f}\t{entry['tns']:.2f}\t{entry['worst'][0]}\t{entry['worst'][1]}")
    total = sum(e["count"] for e in classes.values())
    print(f"total\t{total}\t{min((e['wns'] for e in classes.values()), default=0.0):.3f}\t{sum(e['tns'] for e in classes.values()):.2f}\t\t")


if __name__ == "__main__":
    main()

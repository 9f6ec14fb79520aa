#!/usr/bin/env python3
"""Write a copy of extraction rules with every capacitance scaled."""

import argparse
import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s+{NUMBER}\s*)$")


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scale", type=float, required=True, help="factor on coupling and fringe capacitance")
    parser.add_argument("rules", help="rules file in the OpenRCX format")
    parser.add_argument("output")
    args = parser.parse_args()

    # Rows of a table are distance, coupling, fringe and resistance. The
    # RESOVER tables hold resistance alone and stay as they are.
    lines = []
    table = None
    rows = 0
    with open(args.rules) as rules:
        for line in rules:
            header = re.match(r"^Metal \d+ (\w+)", line)
            if header:
                table = header.group(1)
            match = ROW.match(line.rstrip("\n"))
            if match and table and table != "RESOVER":
                distance, space1, coupling, space2, fringe, rest = match.groups()
                line = f"{distance}{space1}{scaled(coupling, args.scale)}{space2}{scaled(fringe, args.scale)}{rest}\n"
                rows += 1
            lines.append(line)
    if rows == 0:
        sys.exit(f"no capacitance rows found in {args.rules}")
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"{args.output}: {rows} rows scaled by {args.scale}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys


def scale_values(line, factor):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda match: f"{float(match.group()) * factor:.5f}", line)


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty file with the delay tables of one pin scaled.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True, help="pin whose cell_rise and cell_fall tables are scaled")
    parser.add_argument("--scale", type=float, required=True)
    args = parser.parse_args()
    try:
        with open(args.source, encoding="utf-8") as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"FAIL  cannot read {args.source}: {error}")
        return 2
    opening = f'pin("{args.pin}")'
    depth = None
    table = False
    scaled = 0
    for index, line in enumerate(lines):
        if depth is None:
            if line.strip().startswith(opening):
                depth = 0
            else:
                continue
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            table = True
        elif table and ("values(" in line or line.lstrip().startswith('"')):
            head, found, rest = line.partition("values(")
            lines[index] = head + found + scale_values(rest, args.scale) if found else scale_values(line, args.scale)
            scaled += 1
        depth += line.count("{") - line.count("}")
        if table and "}" in line:
            table = False
        if depth <= 0 and "}" in line:
            break
    if not scaled:
        print(f"FAIL  no delay table of pin {args.pin} in {args.source}")
        return 1
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.writelines(lines)
    print(f"scaled {scaled} table rows of {args.pin} by {args.scale} into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

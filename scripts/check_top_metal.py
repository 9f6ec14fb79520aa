#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# TopVia2 and TopMetal2 in the kit's layer map; every datatype counts
FORBIDDEN = {133: "TopVia2", 134: "TopMetal2"}


def main():
    parser = argparse.ArgumentParser(description="Confirm that a GDS has no shape on TopMetal2 or TopVia2.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="name of the top cell")
    args = parser.parse_args()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL  unreadable input: {error}")
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL  unreadable input: {args.gds} has no cell {args.top}")
        return 2
    if top.bbox().empty():
        print(f"FAIL  unreadable input: {args.top} is empty")
        return 2
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in FORBIDDEN:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        first = None
        while not shapes.at_end():
            if first is None:
                first = shapes.shape().bbox().transformed(shapes.trans())
            count += 1
            shapes.next()
        if count:
            print(f"FAIL  {FORBIDDEN[info.layer]} ({info.layer}/{info.datatype}): {count} shapes, first at "
                  f"{first.left * layout.dbu:.2f} {first.bottom * layout.dbu:.2f} um")
            found += count
    if found:
        return 1
    print(f"PASS  TopMetal2 empty: no shape on TopVia2 or TopMetal2 in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

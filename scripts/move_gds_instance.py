#!/usr/bin/env python3
"""Write a copy of a GDS with one standard cell of the top cell moved."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one instance of a cell moved in x.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--cell", default="sg13g2_nand2_1", help="master of the instance to move")
    parser.add_argument("--shift-um", type=float, default=3.0)
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    moved = None
    for instance in top.each_inst():
        if instance.cell.name == args.cell:
            moved = instance
            break
    if moved is None:
        print(f"FAIL  no instance of {args.cell} in {args.source}")
        return 2
    before = moved.trans
    moved.transform(db.Trans(round(args.shift_um / layout.dbu), 0))
    layout.write(args.copy)
    print(f"moved an instance of {args.cell} from {before} to {moved.trans}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

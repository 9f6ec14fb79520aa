#!/usr/bin/env python3
import argparse
import os
import sys

from placement import Unreadable, read_def, read_lef


def overlap(box, tile):
    width = min(box[2], tile[2]) - max(box[0], tile[0])
    height = min(box[3], tile[3]) - max(box[1], tile[1])
    return width * height if width > 0 and height > 0 else 0.0


# TILES
# Filler cells are left out, so a routed DEF gives the logic density. An
# SRAM's area is taken off its tile; its halo is not.
def density_table(design, columns, rows):
    left, bottom, right, top = design["core"]
    tile_width = (right - left) / columns
    tile_height = (top - bottom) / rows
    cells = [[0.0] * columns for _ in range(rows)]
    free = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            tile = (left + column * tile_width, bottom + row * tile_height,
                    left + (column + 1) * tile_width, bottom + (row + 1) * tile_height)
            free[row][column] = tile_width * tile_height - sum(overlap(macro["box"], tile)
                                                              for macro in design["macros"])
    for cell in design["cells"]:
        if cell["unit"] == "fill":
            continue
        box = cell["box"]
        first = max(int((box[0] - left) / tile_width), 0)
        last = min(int((box[2] - left) / tile_width), columns - 1)
        row = min(max(int((box[1] - bottom) / tile_height), 0), rows - 1)
        for column in range(first, last + 1):
            for tile_row in {row, min(max(int((box[3] - bottom) / tile_height), 0), rows - 1)}:
                tile = (left + column * tile_width, bottom + tile_row * tile_height,
                        left + (column + 1) * tile_width, bottom + (tile_row + 1) * tile_height)
                cells[tile_row][column] += overlap(box, tile)
    return cells, free, tile_width, tile_height


def print_table(path, design, columns, rows):
    cells, free, tile_width, tile_height = density_table(design, columns, rows)
    left, bottom = design["core"][:2]
    print(f"{os.path.basename(path)}: standard-cell area over tile area less SRAM area, fill excluded")
    print(f"{columns} x {rows} tiles of {tile_width:.1f} x {tile_height:.1f} um over the core, "
          "north row first, * where SRAMs cover more than half the tile")
    print()
    print("  y \\ x  " + "".join(f"{left + column * tile_width:>8.0f}" for column in range(columns)))
    for row in reversed(range(rows)):
        line = f"{bottom + row * tile_height:>7.0f}  "
        for column in range(columns):
            tile_area = tile_width * tile_height
            if free[row][column] < 0.01 * tile_area:
                line += f"{'--':>8}"
                continue
            mark = "*" if free[row][column] < 0.5 * tile_area else " "
            line += f"{100 * cells[row][column] / free[row][column]:>6.1f}%{mark}"
        print(line)
    total = sum(map(sum, cells))
    print()
    print(f"core: {100 * total / sum(map(sum, free)):.1f}% of the area less SRAMs, "
          f"{100 * total / design['row_area']:.1f}% of the row area")
    print()


def main():
    parser = argparse.ArgumentParser(description="Print the standard-cell density of placed DEFs in a grid of tiles.")
    parser.add_argument("def_files", nargs="+", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeated")
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--rows", type=int, default=5)
    args = parser.parse_args()
    try:
        masters, site_height = read_lef(args.lef)
        for path in args.def_files:
            design = read_def(path, masters, site_height)
            if not design["cells"]:
                raise Unreadable(f"{path} has no standard cells")
            print_table(path, design, args.columns, args.rows)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"placement_density: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

from placement import Unreadable, read_def, read_lef

BACKGROUND = (0, 0, 0)
COLOURS = {
    "lane0": (86, 180, 233),
    "lane1": (32, 180, 134),
    "lane2": (0, 114, 178),
    "lane3": (10, 120, 60),
    "network": (230, 159, 0),
    "capture": (240, 228, 66),
    "ring": (204, 121, 167),
    "actuator": (255, 90, 31),
    "rest": (150, 150, 150),
    "fill": (56, 56, 56),
}
SRAM = (70, 70, 96)
SRAM_EDGE = (225, 225, 235)
CHANNEL_EDGE = (255, 255, 255)
CORE_EDGE = (96, 96, 96)
SPARE = (255, 255, 255)
USED_SPARE = (255, 40, 200)

SPARE_GROUP = re.compile(r"^\\?(spare_\d+_\d+)_")

# Coverage at or above this fraction of a pixel shows at full colour, so
# rows planned at 65% look solid and sparse regions look dim.
FULL_COVERAGE = 0.7


# COVERAGE
def coverage(design, width, height, scale):
    area = {unit: [0.0] * (width * height) for unit in COLOURS}
    for cell in design["cells"]:
        x0, y0, x1, y1 = to_grid(design, cell["box"], scale)
        grid = area[cell["unit"]]
        for row in range(max(int(y0), 0), min(int(y1) + 1, height)):
            dy = min(y1, row + 1) - max(y0, row)
            if dy <= 0:
                continue
            base = (height - 1 - row) * width
            for column in range(max(int(x0), 0), min(int(x1) + 1, width)):
                dx = min(x1, column + 1) - max(x0, column)
                if dx > 0:
                    grid[base + column] += dx * dy
    return area


def blur(grid, width, height):
    across = [0.0] * (width * height)
    for y in range(height):
        base = y * width
        for x in range(width):
            left = grid[base + max(x - 1, 0)]
            right = grid[base + min(x + 1, width - 1)]
            across[base + x] = (left + 2 * grid[base + x] + right) / 4
    result = [0.0] * (width * height)
    for y in range(height):
        above = max(y - 1, 0) * width
        below = min(y + 1, height - 1) * width
        for x in range(width):
            result[y * width + x] = (across[above + x] + 2 * across[y * width + x] + across[below + x]) / 4
    return result


# Cells are about one pixel in size, so the coverage is smoothed over the
# neighbouring pixels to avoid a speckled picture.
def shade(area, width, height):
    total = [0.0] * (width * height)
    sums = [[0.0] * (width * height) for _ in range(3)]
    for unit, grid in area.items():
        colour = COLOURS[unit]
        for index, share in enumerate(grid):
            if share:
                total[index] += share
                for channel in range(3):
                    sums[channel][index] += share * colour[channel]
    total = blur(total, width, height)
    sums = [blur(grid, width, height) for grid in sums]
    pixels = bytearray(BACKGROUND * (width * height))
    for index in range(width * height):
        if total[index] > 1e-6:
            alpha = min(1.0, total[index] / FULL_COVERAGE)
            for channel in range(3):
                value = sums[channel][index] / total[index] * alpha + BACKGROUND[channel] * (1 - alpha)
                pixels[3 * index + channel] = min(255, round(value))
    return pixels


# SHAPES
def to_grid(design, box, scale):
    left, bottom = design["die"][:2]
    return ((box[0] - left) / scale, (box[1] - bottom) / scale, (box[2] - left) / scale, (box[3] - bottom) / scale)


def to_pixels(design, box, height, scale):
    x0, y0, x1, y1 = to_grid(design, box, 1.0)
    return (round(x0 / scale), height - round(y1 / scale), round(x1 / scale) - 1, height - round(y0 / scale) - 1)


def put(pixels, width, height, x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(colour)


def fill_box(pixels, width, height, box, colour):
    left, top, right, bottom = box
    for y in range(top, bottom + 1):
        for x in range(left, right + 1):
            put(pixels, width, height, x, y, colour)


def outline_box(pixels, width, height, box, colour, dash=0):
    left, top, right, bottom = box
    edge = [(x, top) for x in range(left, right + 1)] + [(right, y) for y in range(top, bottom + 1)] + \
        [(x, bottom) for x in range(right, left - 1, -1)] + [(left, y) for y in range(bottom, top - 1, -1)]
    for step, (x, y) in enumerate(edge):
        if not dash or step % (2 * dash) < dash:
            put(pixels, width, height, x, y, colour)


# PNG
def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF coloured by unit.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeated")
    parser.add_argument("--width", type=int, default=560, help="picture width in pixels")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--used", help="connection list of a metal-only change, whose spares are marked")
    args = parser.parse_args()
    try:
        masters, site_height = read_lef(args.lef)
        design = read_def(args.def_file, masters, site_height)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"placement_picture: {error}", file=sys.stderr)
        return 1
    if not design["macros"] or not design["cells"]:
        print(f"placement_picture: {args.def_file} has no SRAMs or no cells", file=sys.stderr)
        return 1

    die = design["die"]
    scale = (die[2] - die[0]) / args.width
    width = args.width
    height = round((die[3] - die[1]) / scale)
    pixels = shade(coverage(design, width, height, scale), width, height)

    outline_box(pixels, width, height, to_pixels(design, design["core"], height, scale), CORE_EDGE)
    for macro in design["macros"]:
        box = to_pixels(design, macro["box"], height, scale)
        fill_box(pixels, width, height, box, SRAM)
        outline_box(pixels, width, height, box, SRAM_EDGE)
    for channel in design["channels"]:
        outline_box(pixels, width, height, to_pixels(design, channel["box"], height, scale), CHANNEL_EDGE, dash=3)

    # SPARE GROUPS
    # Each group of spare cells is marked by a square of 3 x 3 pixels at
    # its centre.
    groups = {}
    for cell in design["cells"]:
        match = SPARE_GROUP.match(cell["name"])
        if match:
            box = groups.setdefault(match.group(1), list(cell["box"]))
            box[0:4] = [min(box[0], cell["box"][0]), min(box[1], cell["box"][1]),
                        max(box[2], cell["box"][2]), max(box[3], cell["box"][3])]
    for box in groups.values():
        left, top, right, bottom = to_pixels(design, box, height, scale)
        x = (left + right) // 2
        y = (top + bottom) // 2
        fill_box(pixels, width, height, (x - 1, y - 1, x + 1, y + 1), SPARE)

    # SPARES OF A CHANGE
    # Each spare that a change connects, ID partners included, is ringed.
    used = set()
    if args.used:
        try:
            with open(args.used, encoding="utf-8") as handle:
                for line in handle:
                    words = line.split("#", 1)[0].split()
                    if len(words) >= 3 and words[0] == "connect" and words[1].startswith("spare_"):
                        used.add(words[1])
        except OSError as error:
            print(f"placement_picture: {error}", file=sys.stderr)
            return 1
        if not used:
            print(f"placement_picture: {args.used} connects no spare", file=sys.stderr)
            return 1
    marked = 0
    for cell in design["cells"]:
        if cell["name"].lstrip("\\") in used:
            left, top, right, bottom = to_pixels(design, cell["box"], height, scale)
            x = (left + right) // 2
            y = (top + bottom) // 2
            outline_box(pixels, width, height, (x - 5, y - 5, x + 5, y + 5), USED_SPARE)
            outline_box(pixels, width, height, (x - 6, y - 6, x + 6, y + 6), USED_SPARE)
            marked += 1
    if marked != len(used):
        print(f"placement_picture: {len(used) - marked} spares of {args.used} are not in the layout", file=sys.stderr)
        return 1

    write_png(args.output, pixels, width, height)
    counts = {}
    for cell in design["cells"]:
        counts[cell["unit"]] = counts.get(cell["unit"], 0) + 1
    print(f"{args.output}: {width} x {height} px, " +
          ", ".join(f"{unit} {counts.get(unit, 0)}" for unit in COLOURS) + f", spare groups {len(groups)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys


class Unreadable(Exception):
    pass


# TECHNOLOGY
def layer_directions(path):
    directions = {}
    layer = None
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER" and line.startswith("LAYER"):
                    layer = words[1]
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                    layer = None
                elif layer and words[:1] == ["DIRECTION"]:
                    directions[layer] = words[1]
    except OSError as error:
        raise Unreadable(f"cannot read LEF {path}: {error}")
    return directions


# PLACEMENT AND TRACKS
def read_def(path):
    units = None
    tracks = {}
    places = {}
    component = re.compile(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            section = None
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("TRACKS"):
                    words = line.split()
                    tracks[(words[8], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("END COMPONENTS"):
                    section = None
                elif section == "components":
                    match = component.match(line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        places[name] = (int(match.group(2)), int(match.group(3)))
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    if units is None or not tracks or not places:
        raise Unreadable(f"{path} has no units, tracks or placed components")
    return units, tracks, places


# The four-lane derivative's cells are named below its instance of the
# block, which INSTANCE_PREFIX gives.
def unit_places(places, prefix):
    prefix = os.environ.get("INSTANCE_PREFIX", "") + prefix
    found = [place for name, place in places.items() if name.startswith(prefix)]
    if not found:
        raise Unreadable(f"no placed cell of {prefix}")
    return found


def network_region(places):
    # the Benes network's middle 90 % across, from the capture band up to
    # the slot register
    benes = sorted(x for x, _ in unit_places(places, "u_benes."))
    left = benes[len(benes) // 20]
    right = benes[len(benes) * 19 // 20]
    capture = statistics.median(y for _, y in unit_places(places, "u_capture."))
    slots = statistics.median(y for _, y in unit_places(places, "u_slots."))
    return left, min(capture, slots), right, max(capture, slots)


# GUIDES
def read_guides(path):
    boxes = []
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) == 5:
                    boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    except OSError as error:
        raise Unreadable(f"cannot read guides {path}: {error}")
    if not boxes:
        raise Unreadable(f"{path} holds no guide")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Track use of the global route over the Benes network.")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global route stage")
    parser.add_argument("--guides", required=True, help="route guides of the same stage")
    parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4", "Metal5"])
    parser.add_argument("--adjustments", nargs="*", default=[], help="LAYER SHARE pairs given to the router")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        directions = layer_directions(args.lef)
        units, tracks, places = read_def(args.def_file)
        left, bottom, right, top = network_region(places)
        boxes = read_guides(args.guides)
        adjustments = dict(zip(args.adjustments[0::2], (float(value) for value in args.adjustments[1::2])))
        gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes)

        rows = []
        for layer in args.layers:
            if layer not in directions:
                raise Unreadable(f"{layer} has no direction in the LEF")
            horizontal = directions[layer] == "HORIZONTAL"
            step = tracks.get((layer, "Y" if horizontal else "X"))
            if step is None:
                raise Unreadable(f"the DEF has no tracks for {layer}")
            span = (right - left) if horizontal else (top - bottom)
            across = (top - bottom) if horizontal else (right - left)
            count = int(across // step[2])
            used = 0
            for x1, y1, x2, y2, name in boxes:
                if name != layer:
                    continue
                # a guide of one gcell is a pin or via patch, not a wire
                length = (x2 - x1) if horizontal else (y2 - y1)
                if length <= gcell:
                    continue
                if horizontal:
                    middle = (y1 + y2) / 2
                    if bottom <= middle < top:
                        used += max(0, min(x2, right) - max(x1, left))
                else:
                    middle = (x1 + x2) / 2
                    if left <= middle < right:
                        used += max(0, min(y2, top) - max(y1, bottom))
            share = used / (count * span) if count and span else 0.0
            budget = 1.0 - adjustments.get(layer, 0.0)
            rows.append((layer, "H" if horizontal else "V", count, used / units, share, budget))
    except (Unreadable, ValueError, IndexError, statistics.StatisticsError) as error:
        print(f"FAIL  unreadable input: {error}")
        return 2

    lines = [
        f"network region {left / units:.1f} {bottom / units:.1f} {right / units:.1f} {top / units:.1f} um "
        f"({(right - left) / units:.0f} x {(top - bottom) / units:.0f} um)",
        "",
        f"{'layer':<8}{'dir':<5}{'tracks':>8}{'wire um':>12}{'use':>8}{'budget':>8}",
    ]
    for layer, direction, count, wire, share, budget in rows:
        lines.append(f"{layer:<8}{direction:<5}{count:>8}{wire:>12.0f}{100 * share:>7.1f}%{100 * budget:>7.0f}%")
    text = "\n".join(lines) + "\n"
    with open(args.output, "w", encoding="ascii") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
import traceback

import numpy

from check_spares import NUMBER, Unreadable, centre, open_text, outline, parse_component, parse_mix, read_masters

LISTED = 20


# DEF
# Rows, placement blockages and components are read statement by
# statement. Nets, wires and everything after the components are skipped.
def read_floorplan(path):
    units = None
    rows = []
    hard = []
    sparse = []
    components = {}
    section = None
    statement = []
    start = 0
    finished = set()
    with open_text(path, "DEF") as handle:
        try:
            for index, raw in enumerate(handle, 1):
                words = raw.split()
                if not words or words[0].startswith("#"):
                    continue
                if not statement:
                    start = index
                    if words[0] == "END" and len(words) == 2:
                        if words[1] == section:
                            finished.add(section)
                        section = None
                        continue
                if section in {"NETS", "SPECIALNETS", "PINS", "VIAS", "NONDEFAULTRULES", "GROUPS", "REGIONS"}:
                    continue
                statement.extend(words)
                if not statement[-1].endswith(";"):
                    continue
                if statement[-1] != ";":
                    statement[-1] = statement[-1][:-1]
                    statement.append(";")
                words, statement = statement, []
                where = f"{path}:{start}"
                if section == "COMPONENTS":
                    name, master, place = parse_component(words, where)
                    components[name] = {"master": master, "place": place, "where": where}
                elif section == "BLOCKAGES":
                    text = " ".join(words)
                    if words[:2] != ["-", "PLACEMENT"]:
                        continue
                    match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                    if not match or text.count("RECT") != 1 or "POLYGON" in text:
                        raise Unreadable(f"{where}: unparsed placement blockage: {text[:80]}")
                    box = tuple(int(value) for value in match.groups())
                    if "+ PARTIAL" in text:
                        sparse.append(box)
                    elif "+ SOFT" in text:
                        raise Unreadable(f"{where}: soft placement blockage: {text[:80]}")
                    else:
                        hard.append(box)
                elif section is None and words[0] == "UNITS":
                    if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        raise Unreadable(f"{where}: unparsed UNITS: {' '.join(words)}")
                    units = int(words[3])
                elif section is None and words[0] == "ROW":
                    match = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;",
                                         " ".join(words))
                    if not match:
                        raise Unreadable(f"{where}: unparsed ROW: {' '.join(words)}")
                    rows.append((match.group(1), int(match.group(2)), int(match.group(3)),
                                 int(match.group(5)), int(match.group(6))))
                elif section is None and len(words) == 3 and words[1].isdigit():
                    section = words[0]
        except UnicodeDecodeError as error:
            raise Unreadable(f"cannot read DEF {path}: {error}")
    if statement:
        raise Unreadable(f"{path}: ends inside a statement")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if "COMPONENTS" not in finished:
        raise Unreadable(f"{path}: no complete COMPONENTS section")
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    return units, rows, hard, sparse, components


def read_sites(paths):
    heights = {}
    for path in paths:
        site = None
        with open_text(path, "LEF") as handle:
            for index, raw in enumerate(handle, 1):
                words = raw.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", " ".join(words))
                    if not match:
                        raise Unreadable(f"{path}:{index}: unparsed SIZE of site {site}: {' '.join(words)}")
                    heights[site] = float(match.group(2))
                elif site and words == ["END", site]:
                    site = None
    return heights


def main():
    parser = argparse.ArgumentParser(
        description="Distance from every site of the core rows outside the macros and the hard placement "
                    "blockages to the nearest complete spare group, so that any cell a later stage places "
                    "there is within reach. Sites under partial blockages count, since the ECO stage lifts them.")
    parser.add_argument("def_file", help="DEF with the rows, the blockages and the spare groups")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell masters, repeated")
    parser.add_argument("--mix", required=True,
                        help="cells every group must contain, as MASTER:COUNT or MASTER COUNT pairs")
    parser.add_argument("--group-pattern", default=r"^spare_(\d+)_(\d+)_",
                        help="regular expression whose match, without its last '_', names the group of a spare")
    parser.add_argument("--reach", type=float, default=150.0,
                        help="Manhattan limit in um from a site centre to the centre of a complete group")
    args = parser.parse_args()

    try:
        group_pattern = re.compile(args.group_pattern)
    except re.error as error:
        print(f"FAIL  cannot check: unparsed pattern: {error}")
        return 2

    try:
        masters = read_masters(args.lef)
        mix = parse_mix(args.mix, masters)
        units, rows, hard, sparse, components = read_floorplan(args.def_file)

        # GROUPS
        members = {}
        macros = []
        for name, component in components.items():
            if component["master"] not in masters:
                raise Unreadable(f"{component['where']}: no LEF macro {component['master']} for {name}")
            if component["place"] is None:
                continue
            match = group_pattern.match(name)
            if match:
                members.setdefault(match.group(0).rstrip("_"), []).append(name)
            elif masters[component["master"]]["class"] == "BLOCK":
                macros.append(tuple(value * units for value in outline(name, component, masters, units)))
        complete = []
        for key in sorted(members):
            held = {}
            for name in members[key]:
                held[components[name]["master"]] = held.get(components[name]["master"], 0) + 1
            if all(held.get(master, 0) >= count for master, count in mix.items()):
                complete.append(key)
        if not complete:
            raise Unreadable(f"no complete spare group matches {args.group_pattern} in {args.def_file}")
        boxes = []
        for key in complete:
            corners = [outline(name, components[name], masters, units) for name in members[key]]
            boxes.append((min(box[0] for box in corners), min(box[1] for box in corners),
                          max(box[2] for box in corners), max(box[3] for box in corners)))
        group_x = numpy.array([centre(box)[0] for box in boxes])
        group_y = numpy.array([centre(box)[1] for box in boxes])

        # SITES
        heights = read_sites(args.lef)
        worst = (-1.0, 0.0, 0.0, "")
        sites = 0
        beyond = 0
        sparse_sites = 0
        sparse_worst = 0.0
        listed = []
        blocked = hard + macros
        for site, x0, y0, count, step in rows:
            if site not in heights:
                raise Unreadable(f"no LEF defines site {site} of the rows")
            y1 = y0 + round(heights[site] * units)
            left = x0 + step * numpy.arange(count)

            def covered(boxes):
                mask = numpy.zeros(count, dtype=bool)
                for box in boxes:
                    if box[1] < y1 and y0 < box[3]:
                        mask |= (left + step > box[0]) & (left < box[2])
                return mask

            keep = ~covered(blocked)
            if not keep.any():
                continue
            under = covered(sparse)[keep]
            x = (left[keep] + step / 2) / units
            y = (y0 + y1) / 2 / units
            distance = numpy.full(len(x), numpy.inf)
            for first in range(0, len(group_x), 64):
                part = (numpy.abs(x[:, None] - group_x[None, first:first + 64]) +
                        numpy.abs(y - group_y[None, first:first + 64]))
                distance = numpy.minimum(distance, part.min(axis=1))
            sites += len(x)
            over = numpy.flatnonzero(distance > args.reach)
            beyond += len(over)
            if len(over) and len(listed) < LISTED:
                runs = numpy.split(over, numpy.flatnonzero(numpy.diff(over) > 1) + 1)
                for run in runs[:LISTED - len(listed)]:
                    peak = run[distance[run].argmax()]
                    listed.append(f"site reach: row at {y:.2f} um, x {x[run[0]]:.2f} to {x[run[-1]]:.2f} um, "
                                  f"up to {distance[peak]:.2f} um at {x[peak]:.2f}")
            if under.any():
                sparse_sites += int(under.sum())
                sparse_worst = max(sparse_worst, float(distance[under].max()))
            peak = int(distance.argmax())
            if distance[peak] > worst[0]:
                nearest = int((numpy.abs(x[peak] - group_x) + numpy.abs(y - group_y)).argmin())
                worst = (float(distance[peak]), float(x[peak]), y, complete[nearest])
    except (Unreadable, ValueError) as error:
        for text in str(error).splitlines():
            print(f"FAIL  cannot check: {text}")
        return 2
    except Exception:
        traceback.print_exc()
        print("FAIL  cannot check: the script stopped on an error")
        return 2

    if not sites:
        print(f"FAIL  cannot check: no free site in the rows of {args.def_file}")
        return 2
    for text in listed:
        print(f"FAIL  {text}")
    if beyond > len(listed) and len(listed) == LISTED:
        print("FAIL  ... and more sites beyond the reach")
    print(f"  sites              {sites}")
    print(f"  complete groups    {len(complete)}")
    print(f"  under partial      {sparse_sites} sites, worst {sparse_worst:.2f} um")
    print(f"  worst site         {worst[0]:.2f} um at {worst[1]:.2f} {worst[2]:.2f} (group {worst[3]})")
    text = (f"site reach: {sites} sites, {beyond} beyond {args.reach:g} um, worst {worst[0]:.2f} um "
            f"at {worst[1]:.2f} {worst[2]:.2f} to {worst[3]}")
    print(f"{'PASS' if not beyond else 'FAIL'}  {text}")
    return 1 if beyond else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import math
import re
import sys

# Flops of the synchronizer modules, as named in the flat DEF: the
# instance path, the stage, the bit of a multi-bit synchronizer and the
# cell suffix that synthesis appends.
STAGE = re.compile(r"(?P<prefix>.+)\.stage(?P<stage>\d+)_q(?:\[(?P<bit>\d+)\])?(?:\$_\w+_)?")
NUMBER = r"-?\d+(?:\.\d+)?"
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


def open_text(path, kind):
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        raise Unreadable(f"cannot read {kind} {path}: {error}")


# LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path, "LEF") as handle:
            try:
                for index, raw in enumerate(handle, 1):
                    words = raw.split("#", 1)[0].split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                    elif macro and words == ["END", macro]:
                        if macro not in sizes:
                            raise Unreadable(f"{path}:{index}: macro {macro} has no SIZE")
                        macro = None
                    elif macro and words[0] == "SIZE":
                        match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", " ".join(words))
                        if not match:
                            raise Unreadable(f"{path}:{index}: unparsed SIZE: {' '.join(words)}")
                        sizes[macro] = (float(match.group(1)), float(match.group(2)))
            except UnicodeDecodeError as error:
                raise Unreadable(f"cannot read LEF {path}: {error}")
        if macro:
            raise Unreadable(f"{path}: ends inside MACRO {macro}")
    return sizes


# DEF
def def_statements(handle, path):
    statement = []
    start = 0
    for index, raw in enumerate(handle, 1):
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if not statement:
            start = index
            if words[0] == "END" and len(words) == 2:
                yield index, words
                continue
        statement.extend(words)
        if statement[-1].endswith(";"):
            if statement[-1] != ";":
                statement[-1] = statement[-1][:-1]
                statement.append(";")
            yield start, statement
            statement = []
    if statement:
        raise Unreadable(f"{path}:{start}: statement without ';'")


def parse_component(words, where):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise Unreadable(f"{where}: unparsed component: {' '.join(words[:8])}")
    place = None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise Unreadable(f"{where}: unparsed text in component {words[1]}: {' '.join(words[index:index + 6])}")
        key = words[index + 1] if index + 1 < len(words) else ""
        end = index + 2
        while end < len(words) - 1 and words[end] != "+":
            end += 1
        fields = words[index + 2:end]
        if key in {"PLACED", "FIXED", "COVER"}:
            match = re.fullmatch(r"\( (-?\d+) (-?\d+) \) (\w+)", " ".join(fields))
            if not match or match.group(3) not in ORIENTS:
                raise Unreadable(f"{where}: unparsed placement of {words[1]}: {' '.join(fields)}")
            place = (int(match.group(1)), int(match.group(2)), match.group(3))
        index = end
    return words[1].replace("\\", ""), words[2], place


def read_def(path):
    units = None
    declared = None
    listed = 0
    flops = {}
    in_components = False
    done = False
    with open_text(path, "DEF") as handle:
        try:
            for line, words in def_statements(handle, path):
                where = f"{path}:{line}"
                if in_components:
                    if words == ["END", "COMPONENTS"]:
                        in_components = False
                        done = True
                        break
                    listed += 1
                    name, master, place = parse_component(words, where)
                    match = STAGE.fullmatch(name)
                    if match:
                        key = (match.group("prefix"), match.group("bit"), int(match.group("stage")))
                        if key in flops:
                            raise Unreadable(f"{where}: a second flop for {name}")
                        flops[key] = {"name": name, "master": master, "place": place, "where": where}
                elif words[0] == "UNITS":
                    if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        raise Unreadable(f"{where}: unparsed UNITS: {' '.join(words)}")
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    if len(words) != 3 or not words[1].isdigit():
                        raise Unreadable(f"{where}: unparsed line: {' '.join(words)}")
                    declared = int(words[1])
                    in_components = True
        except UnicodeDecodeError as error:
            raise Unreadable(f"cannot read DEF {path}: {error}")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS before the components")
    if not done:
        raise Unreadable(f"{path}: no complete COMPONENTS section")
    if declared != listed:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and lists {listed}")
    return units, flops


def centre(flop, sizes, units):
    if flop["place"] is None:
        raise Unreadable(f"{flop['where']}: {flop['name']} is not placed")
    if flop["master"] not in sizes:
        raise Unreadable(f"{flop['where']}: no LEF macro {flop['master']} for {flop['name']}")
    width, height = sizes[flop["master"]]
    x, y, orient = flop["place"]
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# PAIRS
# Stage n is paired with stage n + 1 of the same instance and bit, so the
# third stage of the reset synchronizer is held to its second as well.
def pairs(flops):
    chains = {}
    for (prefix, bit, stage), flop in flops.items():
        chains.setdefault((prefix, bit), {})[stage] = flop
    found, broken = [], []
    for (prefix, bit), stages in sorted(chains.items(), key=lambda item: (item[0][0], int(item[0][1] or -1))):
        label = prefix + (f" bit {bit}" if bit is not None else "")
        numbers = sorted(stages)
        if numbers != list(range(1, len(numbers) + 1)) or len(numbers) < 2:
            broken.append(f"{label} has stages {', '.join(str(number) for number in numbers)}")
            continue
        for stage in numbers[:-1]:
            found.append((label, stage, stages[stage], stages[stage + 1]))
    return found, broken


def main():
    parser = argparse.ArgumentParser(
        description="Check that every synchronizer stage is placed close to the stage before it. Flops named "
                    "PATH.stageN_q or PATH.stageN_q[BIT] in the DEF are paired as stage N and N + 1 of the "
                    "same PATH and BIT, and the straight distance between the centres of their cells is measured.")
    parser.add_argument("def_file", help="placed or routed DEF of the block")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell masters, repeated")
    parser.add_argument("--max-distance", type=float, default=20.0, help="limit between cell centres in um")
    parser.add_argument("--pairs", type=int, help="number of pairs the DEF must contain")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        units, flops = read_def(args.def_file)
        found, broken = pairs(flops)
        measured = []
        for label, stage, first, second in found:
            (x1, y1), (x2, y2) = centre(first, sizes, units), centre(second, sizes, units)
            measured.append((label, stage, math.hypot(x2 - x1, y2 - y1), (x1, y1), (x2, y2)))
    except (Unreadable, ValueError) as error:
        print(f"FAIL  unreadable input: {error}")
        return 1

    failures = 0
    for label, stage, distance, first, second in measured:
        ok = distance <= args.max_distance
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {label}: stage {stage} to {stage + 1} {distance:.2f} um "
              f"({first[0]:.2f} {first[1]:.2f} to {second[0]:.2f} {second[1]:.2f})")
    for text in broken:
        failures += 1
        print(f"FAIL  {text}")
    if not measured:
        failures += 1
        print("FAIL  no synchronizer pair in the DEF")
    if args.pairs is not None and len(measured) != args.pairs:
        failures += 1
        print(f"FAIL  {len(measured)} pairs found, {args.pairs} expected")

    worst = max((item[2] for item in measured), default=0.0)
    summary = f"{len(measured)} pairs, worst {worst:.2f} um, limit {args.max_distance:g} um"
    if failures:
        print(f"FAIL  synchronizer distance: {summary}, {failures} failure(s)")
        return 1
    print(f"PASS  synchronizer distance: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

NUMBER = r"-?\d+(?:\.\d+)?"
SUPPLY_USES = {"POWER", "GROUND"}
SHOWN = 4


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: {text!r} is not a number")


def read_lef(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read LEF {path}: {error}")

    lef = {"macro": None, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    state = ["library"]
    macros = 0
    pin = None
    layer = None
    ended = False
    for index, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        line = " ".join(words)
        where = f"{path}:{index}"
        head = words[0]
        top = state[-1]
        if ended:
            raise Unreadable(f"{where}: text after END LIBRARY: {line}")

        if top == "library":
            if head in {"VERSION", "BUSBITCHARS", "DIVIDERCHAR"} and line.endswith(";"):
                continue
            if line == "UNITS":
                state.append("units")
            elif head == "MACRO" and len(words) == 2:
                macros += 1
                lef["macro"] = words[1]
                state.append("macro")
            elif line == "END LIBRARY":
                ended = True
            else:
                raise Unreadable(f"{where}: unparsed line: {line}")

        elif top == "units":
            if line == "END UNITS":
                state.pop()
            elif not re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                raise Unreadable(f"{where}: unparsed line in UNITS: {line}")

        elif top == "macro":
            size = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", line)
            origin = re.fullmatch(rf"ORIGIN ({NUMBER}) ({NUMBER}) ;", line)
            if head in {"CLASS", "FOREIGN", "SYMMETRY", "SITE"} and line.endswith(";"):
                continue
            if size:
                lef["size"] = (number(size.group(1), where), number(size.group(2), where))
            elif origin:
                lef["origin"] = (number(origin.group(1), where), number(origin.group(2), where))
            elif head == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
                if pin["name"] in lef["pins"]:
                    raise Unreadable(f"{where}: pin {pin['name']} is declared twice")
                lef["pins"][pin["name"]] = pin
                state.append("pin")
            elif line == "OBS":
                state.append("obs")
            elif line == f"END {lef['macro']}":
                state.pop()
            else:
                raise Unreadable(f"{where}: unparsed line in MACRO: {line}")

        elif top == "pin":
            match = re.fullmatch(r"(DIRECTION|USE|SHAPE) (\w+) ;", line)
            if match:
                if match.group(1) == "DIRECTION":
                    pin["direction"] = match.group(2)
                elif match.group(1) == "USE":
                    pin["use"] = match.group(2)
            elif head.startswith("ANTENNA") and line.endswith(";"):
                continue
            elif line == "PORT":
                pin["ports"].append([])
                layer = None
                state.append("port")
            elif words == ["END", pin["name"]]:
                state.pop()
            else:
                raise Unreadable(f"{where}: unparsed line in PIN {pin['name']}: {line}")

        elif top == "port":
            match = re.fullmatch(r"LAYER (\S+) ;", line)
            rect = re.fullmatch(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", line)
            if match:
                layer = match.group(1)
            elif rect:
                if layer is None:
                    raise Unreadable(f"{where}: RECT before any LAYER in PIN {pin['name']}")
                x1, y1, x2, y2 = (number(value, where) for value in rect.groups())
                pin["ports"][-1].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif line == "END":
                state.pop()
            else:
                raise Unreadable(f"{where}: unparsed line in PORT of PIN {pin['name']}: {line}")

        # Obstructions are not compared, but must still be well formed.
        elif top == "obs":
            if line == "END":
                state.pop()
            elif not (re.fullmatch(r"LAYER \S+ ;", line)
                      or re.fullmatch(rf"RECT {NUMBER} {NUMBER} {NUMBER} {NUMBER} ;", line)):
                raise Unreadable(f"{where}: unparsed line in OBS: {line}")

    if state != ["library"]:
        raise Unreadable(f"{path}: ends inside {state[-1].upper()}")
    if macros != 1:
        raise Unreadable(f"{path}: {macros} macros, one expected")
    if lef["size"] is None:
        raise Unreadable(f"{path}: macro {lef['macro']} has no SIZE")
    if not lef["pins"]:
        raise Unreadable(f"{path}: macro {lef['macro']} has no pins")
    return lef


def text(value):
    return format(value.normalize(), "f")


def describe(shapes):
    listed = [f"{layer} {' '.join(text(value) for value in box)}" for layer, box in sorted(shapes)]
    more = len(listed) - SHOWN
    return ", ".join(listed[:SHOWN]) + (f" and {more} more" if more > 0 else "") if listed else "none"


def compare_pin(name, reference, new):
    found = []
    if reference["use"] != new["use"]:
        found.append(f"pin {name}: use changed, reference {reference['use']}, new {new['use']}")
    if reference["direction"] != new["direction"]:
        found.append(f"pin {name}: direction changed, reference {reference['direction']}, new {new['direction']}")
    if len(reference["ports"]) != len(new["ports"]):
        found.append(f"pin {name}: {len(reference['ports'])} ports in the reference, {len(new['ports'])} new")

    old_shapes = Counter(shape for port in reference["ports"] for shape in port)
    new_shapes = Counter(shape for port in new["ports"] for shape in port)
    if old_shapes != new_shapes:
        removed = list((old_shapes - new_shapes).elements())
        added = list((new_shapes - old_shapes).elements())
        old_boxes = Counter(box for _, box in old_shapes.elements())
        same_boxes = old_boxes == Counter(box for _, box in new_shapes.elements())
        same_layers = {layer for layer, _ in old_shapes} == {layer for layer, _ in new_shapes}
        change = "layer changed" if same_boxes else "box changed" if same_layers else "layer and box changed"
        found.append(f"pin {name}: {change}, reference {describe(removed)}, new {describe(added)}")
    return found


def compare(reference, new):
    sections = {"OUTLINE": [], "SIGNAL PINS": [], "SUPPLY PINS": []}
    counts = Counter()

    # OUTLINE
    outline = sections["OUTLINE"]
    if reference["macro"] != new["macro"]:
        outline.append(f"macro name changed, reference {reference['macro']}, new {new['macro']}")
    if reference["size"] != new["size"]:
        outline.append("size changed, reference {} x {} um, new {} x {} um".format(
            *(text(value) for value in reference["size"] + new["size"])))
    if reference["origin"] != new["origin"]:
        outline.append("origin changed, reference {} {}, new {} {}".format(
            *(text(value) for value in reference["origin"] + new["origin"])))

    # PINS
    # A pin is sorted by its use in the reference, or in the new LEF if
    # the reference lacks it.
    for name in sorted(set(reference["pins"]) | set(new["pins"])):
        pin = reference["pins"].get(name) or new["pins"][name]
        section = "SUPPLY PINS" if pin["use"] in SUPPLY_USES else "SIGNAL PINS"
        counts[section] += 1
        if name not in new["pins"]:
            sections[section].append(f"missing pin {name}")
        elif name not in reference["pins"]:
            sections[section].append(f"extra pin {name}")
        else:
            sections[section].extend(compare_pin(name, reference["pins"][name], new["pins"][name]))
    return sections, counts


def main():
    parser = argparse.ArgumentParser(
        description="Compare the pins of a LEF abstract with a reference abstract of the same block.",
        epilog="Compared are the macro name, SIZE and ORIGIN, and for every pin its presence, DIRECTION, USE, "
               "number of PORTs and the LAYER and RECT of every port shape. Shapes are compared as a set per "
               "pin, by value and without tolerance. Antenna figures and obstructions are ignored, since they "
               "change with every routing of the block while the pins stay. Supply pins (USE POWER or GROUND) "
               "are listed in a section of their own, and a difference there fails the comparison just as "
               "one of a signal pin does. Exit code 0 when both abstracts agree, 1 on any difference or on "
               "an input that cannot be read.")
    parser.add_argument("lef", help="abstract to check, as built")
    parser.add_argument("reference", help="committed abstract of the same block")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        new = read_lef(args.lef)
    except Unreadable as error:
        print(f"FAIL  unreadable input: {error}")
        return 1

    sections, counts = compare(reference, new)
    for title, found in sections.items():
        print(title)
        for line in found:
            print(f"FAIL  {line}")
        if not found and title == "OUTLINE":
            print("PASS  name, size and origin agree")
        elif not found:
            print(f"PASS  {counts[title]} pins agree")

    differences = sum(len(found) for found in sections.values())
    summary = f"{args.lef} against {args.reference}, {counts['SIGNAL PINS']} signal and " \
              f"{counts['SUPPLY PINS']} supply pins"
    if differences:
        print(f"FAIL  LEF pins: {summary}, {differences} difference(s)")
        return 1
    print(f"PASS  LEF pins: {summary}, identical by layer and box")
    return 0


if __name__ == "__main__":
    sys.exit(main())

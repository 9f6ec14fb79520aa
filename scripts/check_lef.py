#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

NUMBER = r"-?\d+(?:\.\d+)?"
DEF_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
                "FILLS", "NONDEFAULTRULES", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS",
                "PROPERTYDEFINITIONS"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SUPPLY_USES = {"POWER", "GROUND"}
SHOWN = 5


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: {text!r} is not a number")


def read_text(path, kind):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {kind} {path}: {error}")


# LEF
def read_lef(path):
    lef = {"macro": None, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}, "obstructions": []}
    state = ["library"]
    pin = None
    layer = None
    macros = 0
    ended = False
    for index, raw in enumerate(read_text(path, "LEF"), 1):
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
            if head in {"CLASS", "FOREIGN", "SYMMETRY", "SITE"} and line.endswith(";"):
                continue
            match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", line)
            origin = re.fullmatch(rf"ORIGIN ({NUMBER}) ({NUMBER}) ;", line)
            if match:
                lef["size"] = (number(match.group(1), where), number(match.group(2), where))
            elif origin:
                lef["origin"] = (number(origin.group(1), where), number(origin.group(2), where))
            elif head == "PIN" and len(words) == 2:
                pin = {"name": unescape(words[1]), "direction": None, "use": "SIGNAL", "shapes": []}
                if pin["name"] in lef["pins"]:
                    raise Unreadable(f"{where}: pin {pin['name']} is declared twice")
                lef["pins"][pin["name"]] = pin
                state.append("pin")
            elif line == "OBS":
                layer = None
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
                layer = None
                state.append("port")
            elif len(words) == 2 and head == "END" and unescape(words[1]) == pin["name"]:
                state.pop()
            else:
                raise Unreadable(f"{where}: unparsed line in PIN {pin['name']}: {line}")
        elif top in {"port", "obs"}:
            match = re.fullmatch(r"LAYER (\S+) ;", line)
            rect = re.fullmatch(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", line)
            if match:
                layer = match.group(1)
            elif rect:
                if layer is None:
                    raise Unreadable(f"{where}: RECT before any LAYER")
                box = tuple(number(value, where) for value in rect.groups())
                if top == "port":
                    pin["shapes"].append((layer, box))
                else:
                    lef["obstructions"].append((layer, box))
            elif line == "END":
                state.pop()
            else:
                raise Unreadable(f"{where}: unparsed line in {'PORT' if top == 'port' else 'OBS'}: {line}")
    if state != ["library"]:
        raise Unreadable(f"{path}: ends inside {state[-1].upper()}")
    if macros != 1:
        raise Unreadable(f"{path}: {macros} macros, one expected")
    if lef["size"] is None:
        raise Unreadable(f"{path}: macro {lef['macro']} has no SIZE")
    return lef


# DEF
def def_statements(path):
    section = None
    statement = []
    start = 0
    for index, raw in enumerate(read_text(path, "DEF"), 1):
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if section is not None and section != "PINS":
            if words[:2] == ["END", section]:
                section = None
            continue
        if not statement:
            start = index
            if words[:2] == ["END", "PINS"] and section == "PINS":
                section = None
                continue
            if words[:2] == ["END", "DESIGN"]:
                yield index, "END", ["END", "DESIGN"]
                continue
            if section is None and words[0] in DEF_SECTIONS:
                section = words[0]
                if section == "PINS":
                    yield index, "COUNT", words
                continue
        statement.extend(words)
        if statement[-1] == ";" or statement[-1].endswith(";"):
            if statement[-1] != ";":
                statement[-1] = statement[-1][:-1]
                statement.append(";")
            yield start, section, statement[:-1]
            statement = []
    if statement:
        raise Unreadable(f"{path}:{start}: statement without ';'")


def parse_def_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{where}: unparsed pin: {' '.join(words[:6])}")
    pin = {"name": unescape(words[1]), "direction": None, "use": "SIGNAL", "ports": [{"shapes": [], "place": None}]}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"{where}: unparsed text in pin {pin['name']}: {' '.join(words[index:index + 6])}")
        key = words[index + 1] if index + 1 < len(words) else ""
        fields = []
        index += 2
        while index < len(words) and words[index] != "+":
            fields.append(words[index])
            index += 1
        port = pin["ports"][-1]
        if key in {"NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"} or key.startswith("ANTENNA"):
            continue
        if key == "DIRECTION" and len(fields) == 1:
            pin["direction"] = fields[0]
        elif key == "USE" and len(fields) == 1:
            pin["use"] = fields[0]
        elif key == "PORT" and not fields:
            if port["shapes"] or port["place"]:
                pin["ports"].append({"shapes": [], "place": None})
        elif key == "LAYER" and fields:
            text = " ".join(fields)
            match = re.fullmatch(r"(\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if not match:
                raise Unreadable(f"{where}: unparsed LAYER of pin {pin['name']}: {text}")
            port["shapes"].append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
        elif key in {"FIXED", "PLACED", "COVER"}:
            text = " ".join(fields)
            match = re.fullmatch(r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)", text)
            if not match:
                raise Unreadable(f"{where}: unparsed placement of pin {pin['name']}: {text}")
            port["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
        else:
            raise Unreadable(f"{where}: unparsed field + {key} of pin {pin['name']}")
    return pin


# Orientations as in the database: W is R90, E is R270, FE is MYR90, FW is MXR90.
def oriented(x, y, orient):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[orient]


def placed_shapes(pin, where):
    shapes = []
    for port in pin["ports"]:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise Unreadable(f"{where}: pin {pin['name']} has shapes but no placement")
        x, y, orient = port["place"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            first = oriented(x1, y1, orient)
            second = oriented(x2, y2, orient)
            shapes.append((layer, (x + min(first[0], second[0]), y + min(first[1], second[1]),
                                   x + max(first[0], second[0]), y + max(first[1], second[1]))))
    return shapes


def read_def(path):
    design = {"name": None, "units": None, "die": None, "pins": {}, "count": None}
    ended = False
    for line, section, words in def_statements(path):
        where = f"{path}:{line}"
        if ended:
            raise Unreadable(f"{where}: text after END DESIGN")
        if section == "END":
            ended = True
        elif section == "COUNT":
            if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                raise Unreadable(f"{where}: unparsed line: {' '.join(words)}")
            design["count"] = int(words[1])
        elif section == "PINS":
            pin = parse_def_pin(words, where)
            if pin["name"] in design["pins"]:
                raise Unreadable(f"{where}: pin {pin['name']} is declared twice")
            pin["shapes"] = placed_shapes(pin, where)
            design["pins"][pin["name"]] = pin
        elif section is None:
            if words[0] not in DEF_HEADER:
                raise Unreadable(f"{where}: unparsed statement: {' '.join(words[:6])}")
            if words[0] == "DESIGN" and len(words) == 2:
                design["name"] = words[1]
            elif words[0] == "UNITS":
                if len(words) != 4 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise Unreadable(f"{where}: unparsed UNITS: {' '.join(words)}")
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if not match:
                    raise Unreadable(f"{where}: DIEAREA is not one rectangle: {' '.join(words)}")
                design["die"] = tuple(int(value) for value in match.groups())
        else:
            raise Unreadable(f"{where}: statement in {section}")
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN")
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise Unreadable(f"{path}: no {key.upper() if key != 'name' else 'DESIGN'}")
    if not design["pins"]:
        raise Unreadable(f"{path}: no PINS")
    if design["count"] != len(design["pins"]):
        raise Unreadable(f"{path}: PINS declares {design['count']} pins and lists {len(design['pins'])}")
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1

    def listed(self, items, word):
        if not items:
            return f"none {word}"
        return f"{len(items)} {word}: " + ", ".join(items[:SHOWN]) + (" ..." if len(items) > SHOWN else "")


def to_dbu(value, units):
    scaled = value * units
    if scaled != scaled.to_integral_value():
        raise Unreadable(f"{value} um is off the {units} per um grid")
    return int(scaled)


def edge(box, die):
    sides = []
    if box[0] == die[0]:
        sides.append("west")
    if box[2] == die[2]:
        sides.append("east")
    if box[1] == die[1]:
        sides.append("south")
    if box[3] == die[3]:
        sides.append("north")
    return sides


def micron(value, units):
    return f"{value / units:g}"


def describe(shapes, units):
    return "; ".join(f"{layer} {' '.join(micron(value, units) for value in box)}" for layer, box in sorted(shapes))


def compare(lef, design, args):
    check = Checker()
    units = design["units"]
    die = design["die"]
    x0, y0 = die[0], die[1]

    def absolute(box):
        ox, oy = lef["origin"]
        return (x0 + to_dbu(box[0] + ox, units), y0 + to_dbu(box[1] + oy, units),
                x0 + to_dbu(box[2] + ox, units), y0 + to_dbu(box[3] + oy, units))

    # OUTLINE
    check.result(lef["macro"] == design["name"], "macro name", f"LEF {lef['macro']}, DEF {design['name']}")
    width, height = (to_dbu(value, units) for value in lef["size"])
    ok = (width, height) == (die[2] - die[0], die[3] - die[1])
    check.result(ok, "die size", f"LEF {micron(width, units)} x {micron(height, units)} um, "
                 f"DEF {micron(die[2] - die[0], units)} x {micron(die[3] - die[1], units)} um")

    # PIN NAMES
    lef_names = set(lef["pins"])
    def_names = set(design["pins"])
    only_def = sorted(def_names - lef_names)
    only_lef = sorted(lef_names - def_names)
    check.result(not only_def, "DEF pins in the LEF", f"{len(def_names)} pins, "
                 + check.listed(only_def, "missing"))
    check.result(not only_lef, "LEF pins in the DEF", f"{len(lef_names)} pins, "
                 + check.listed(only_lef, "extra"))

    # DIRECTION, USE, LAYER AND BOX
    directions, uses, boxes = [], [], []
    for name in sorted(lef_names & def_names):
        lef_pin, def_pin = lef["pins"][name], design["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            directions.append(f"{name} LEF {lef_pin['direction']} DEF {def_pin['direction']}")
        if lef_pin["use"] != def_pin["use"]:
            uses.append(f"{name} LEF {lef_pin['use']} DEF {def_pin['use']}")
        lef_shapes = [(layer, absolute(box)) for layer, box in lef_pin["shapes"]]
        if Counter(lef_shapes) != Counter(def_pin["shapes"]):
            boxes.append(f"{name} LEF {describe(lef_shapes, units)} DEF {describe(def_pin['shapes'], units)}")
    check.result(not directions, "pin directions", check.listed(directions, "differ"))
    check.result(not uses, "pin uses", check.listed(uses, "differ"))
    check.result(not boxes, "pin layers and boxes", check.listed(boxes, "differ"))

    # EDGES AND LAYERS
    off_edge, free, empty = [], [], []
    sides = Counter()
    for source, pins in (("LEF", {name: [(layer, absolute(box)) for layer, box in pin["shapes"]]
                                  for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}),
                         ("DEF", {name: pin["shapes"] for name, pin in design["pins"].items()
                                  if pin["use"] not in SUPPLY_USES})):
        for name, shapes in sorted(pins.items()):
            if not shapes:
                empty.append(f"{source} {name}")
            for layer, box in shapes:
                if source == "LEF":
                    sides.update(edge(box, die))
                if not edge(box, die):
                    off_edge.append(f"{source} {name} at {describe([(layer, box)], units)}")
                if layer == args.free_layer:
                    free.append(f"{source} {name}")
    check.result(not empty, "signal pins have shapes", check.listed(empty, "without shapes"))
    counts = ", ".join(f"{side} {sides[side]}" for side in ("north", "south", "west", "east"))
    check.result(not off_edge, "signal pins on the die edge", f"{counts}; " + check.listed(off_edge, "off the edge"))
    check.result(not free, f"no signal pin on {args.free_layer}", check.listed(free, "on it"))

    # SUPPLY PINS
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}
    kinds = sorted({pin["use"] for pin in supplies.values()})
    wrong = sorted({f"{name} {layer}" for name, pin in supplies.items() for layer, _ in pin["shapes"]
                    if layer != args.supply_layer})
    shapes = sum(len(pin["shapes"]) for pin in supplies.values())
    check.result(kinds == ["GROUND", "POWER"] and shapes > 0 and not wrong, f"supply pins on {args.supply_layer}",
                 f"{', '.join(sorted(supplies)) or 'none'} with {shapes} shapes, "
                 + check.listed(wrong, "off the layer"))

    # OBSTRUCTIONS
    blocked = {layer for layer, _ in lef["obstructions"]}
    missing = [layer for layer in args.obstruction_layers if layer not in blocked]
    check.result(not missing, "obstructions", f"on {', '.join(sorted(blocked)) or 'no layer'}, "
                 + check.listed(missing, "missing"))
    used = sorted({f"{name}" for name, pin in lef["pins"].items() for layer, _ in pin["shapes"]
                   if layer == args.free_layer} | ({"OBS"} if args.free_layer in blocked else set()))
    check.result(not used, f"{args.free_layer} free in the LEF", check.listed(used, "using it"))
    return check.failures


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF abstract with its final DEF.")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--free-layer", default="TopMetal2", help="layer the block leaves to the chip")
    parser.add_argument("--supply-layer", default="TopMetal1", help="layer of the supply pins")
    parser.add_argument("--obstruction-layer", action="append", dest="obstruction_layers",
                        help="layer the abstract must block, repeated")
    args = parser.parse_args()
    if not args.obstruction_layers:
        args.obstruction_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        failures = compare(lef, design, args)
    except (Unreadable, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  unreadable input: {error}")
        return 2
    print(f"{failures} check(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

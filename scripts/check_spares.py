#!/usr/bin/env python3
import argparse
import re
import sys
import traceback

import numpy

NUMBER = r"-?\d+(?:\.\d+)?"
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
FILLERS = re.compile(r"sg13g2_(fill|decap)_")
ANTENNA = "sg13g2_antennanp"
BUFFERS = re.compile(r"sg13g2_(buf_|dlygate)")
MACROS = re.compile(r"RM_IHPSG13_")
CLOCK_PIN = "CLK"
LISTED = 20  # detail lines per check before they are only counted


class Unreadable(Exception):
    pass


def open_text(path, kind):
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        raise Unreadable(f"cannot read {kind} {path}: {error}")


# LEF
def read_masters(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path, "LEF") as handle:
            try:
                for index, raw in enumerate(handle, 1):
                    words = raw.split("#", 1)[0].split()
                    if not words:
                        continue
                    if macro is None:
                        if words[0] == "MACRO" and len(words) == 2:
                            macro = words[1]
                            masters[macro] = {"class": None, "size": None, "pins": {}}
                        continue
                    entry = masters[macro]
                    if pin is not None:
                        if words == ["END", pin]:
                            pin = None
                        elif words[0] == "DIRECTION" and len(words) >= 2:
                            entry["pins"][pin]["direction"] = words[1]
                        elif words[0] == "USE" and len(words) >= 2:
                            entry["pins"][pin]["use"] = words[1]
                    elif words == ["END", macro]:
                        if entry["size"] is None:
                            raise Unreadable(f"{path}:{index}: macro {macro} has no SIZE")
                        macro = None
                    elif words[0] == "PIN" and len(words) == 2:
                        pin = words[1]
                        entry["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                    elif words[0] == "CLASS" and len(words) >= 2:
                        entry["class"] = words[1]
                    elif words[0] == "SIZE":
                        match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", " ".join(words))
                        if not match:
                            raise Unreadable(f"{path}:{index}: unparsed SIZE: {' '.join(words)}")
                        entry["size"] = (float(match.group(1)), float(match.group(2)))
            except UnicodeDecodeError as error:
                raise Unreadable(f"cannot read LEF {path}: {error}")
        if macro:
            raise Unreadable(f"{path}: ends inside MACRO {macro}")
    return masters


def signal_pins(masters, master, direction):
    pins = []
    for name, pin in masters[master]["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        if pin["direction"] is None:
            raise Unreadable(f"LEF pin {master} {name} has no DIRECTION")
        if pin["direction"] == direction:
            pins.append(name)
    return pins


# DEF
def parse_component(words, where):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise Unreadable(f"{where}: unparsed component: {' '.join(words[:8])}")
    place = None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise Unreadable(f"{where}: unparsed text in component {words[1]}: {' '.join(words[index:index + 6])}")
        end = index + 2
        while end < len(words) - 1 and words[end] != "+":
            end += 1
        key = words[index + 1] if index + 1 < len(words) else ""
        fields = words[index + 2:end]
        if key in {"PLACED", "FIXED", "COVER"}:
            match = re.fullmatch(r"\( (-?\d+) (-?\d+) \) (\w+)", " ".join(fields))
            if not match or match.group(3) not in ORIENTS:
                raise Unreadable(f"{where}: unparsed placement of {words[1]}: {' '.join(fields)}")
            place = (int(match.group(1)), int(match.group(2)), match.group(3))
        index = end
    return words[1].replace("\\", ""), words[2], place


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.nets = {}
        self.connection = {}


# Only nets that touch a cell for which keep(name) holds are stored, which
# keeps the routed DEF of the full block within a few seconds.
def read_def(path, keep):
    layout = Layout()
    declared = {}
    listed = {"COMPONENTS": 0, "NETS": 0}
    finished = set()
    section = None
    statement = []
    start = 0
    net = None
    in_route = False

    def add_net(name, pins, where):
        listed["NETS"] += 1
        if not any(instance != "PIN" and keep(instance) for instance, _ in pins):
            return
        if name in layout.nets:
            raise Unreadable(f"{where}: net {name} is listed twice")
        layout.nets[name] = pins
        for instance, pin in pins:
            if (instance, pin) in layout.connection:
                raise Unreadable(f"{where}: {instance} pin {pin} is on nets {layout.connection[instance, pin]} and {name}")
            layout.connection[instance, pin] = name

    with open_text(path, "DEF") as handle:
        try:
            for index, raw in enumerate(handle, 1):
                where = f"{path}:{index}"

                # NETS
                if section == "NETS":
                    if in_route:
                        if raw.rstrip().endswith(";"):
                            add_net(*net, where)
                            net, in_route = None, False
                        continue
                    words = raw.split()
                    if not words or words[0].startswith("#"):
                        continue
                    if net is None:
                        if words == ["END", "NETS"]:
                            section = None
                            finished.add("NETS")
                            continue
                        if words[0] != "-" or len(words) < 2:
                            raise Unreadable(f"{where}: unparsed net: {' '.join(words[:8])}")
                        net = (words[1].replace("\\", ""), [])
                        words = words[2:]
                    position = 0
                    while position < len(words):
                        word = words[position]
                        if word == "(":
                            if position + 3 >= len(words) or words[position + 3] != ")":
                                raise Unreadable(f"{where}: unparsed connection in net {net[0]}: "
                                                 f"{' '.join(words[position:position + 4])}")
                            net[1].append((words[position + 1].replace("\\", ""), words[position + 2]))
                            position += 4
                        elif word == "+":
                            if words[-1].endswith(";"):
                                add_net(*net, where)
                                net = None
                            else:
                                in_route = True
                            break
                        elif word == ";" and position == len(words) - 1:
                            add_net(*net, where)
                            net = None
                            break
                        else:
                            raise Unreadable(f"{where}: unparsed text in net {net[0]}: {' '.join(words[position:position + 4])}")
                    continue

                # other sections, statement by statement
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
                statement.extend(words)
                if not statement[-1].endswith(";"):
                    continue
                if statement[-1] != ";":
                    statement[-1] = statement[-1][:-1]
                    statement.append(";")
                words, statement = statement, []
                where = f"{path}:{start}"
                if section == "COMPONENTS":
                    listed["COMPONENTS"] += 1
                    name, master, place = parse_component(words, where)
                    if name in layout.components:
                        raise Unreadable(f"{where}: component {name} is listed twice")
                    layout.components[name] = {"master": master, "place": place, "where": where}
                elif section is None and words[0] == "UNITS":
                    if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        raise Unreadable(f"{where}: unparsed UNITS: {' '.join(words)}")
                    layout.units = int(words[3])
                elif section is None and words[0] in {"COMPONENTS", "NETS"}:
                    if len(words) != 3 or not words[1].isdigit():
                        raise Unreadable(f"{where}: unparsed line: {' '.join(words)}")
                    section = words[0]
                    declared[section] = int(words[1])
                elif section is None and len(words) == 3 and words[1].isdigit():
                    section = words[0]
        except UnicodeDecodeError as error:
            raise Unreadable(f"cannot read DEF {path}: {error}")

    if statement or net is not None:
        raise Unreadable(f"{path}: ends inside a statement")
    if layout.units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in finished:
            raise Unreadable(f"{path}: no complete {name} section")
        if declared[name] != listed[name]:
            raise Unreadable(f"{path}: {name} declares {declared[name]} and lists {listed[name]}")
    return layout


def outline(name, component, masters, units):
    if component["place"] is None:
        raise Unreadable(f"{component['where']}: {name} is not placed")
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in ROTATED:
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def parse_mix(text, masters):
    words = text.replace(":", " ").split()
    if not words or len(words) % 2:
        raise Unreadable(f"unparsed --mix: '{text}' (give MASTER:COUNT or MASTER COUNT pairs)")
    mix = {}
    for master, count in zip(words[0::2], words[1::2]):
        if not count.isdigit() or int(count) < 1:
            raise Unreadable(f"unparsed --mix count for {master}: {count}")
        if master not in masters:
            raise Unreadable(f"--mix names {master}, which no LEF defines")
        if master in TIES:
            raise Unreadable(f"--mix names the tie cell {master}")
        mix[master] = mix.get(master, 0) + int(count)
    return mix


# CONNECTION LIST OF A CHANGE
def read_changes(path):
    changes = []
    with open_text(path, "connection list") as handle:
        try:
            for index, raw in enumerate(handle, 1):
                words = raw.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "connect" and len(words) == 4:
                    changes.append(("connect", words[1], words[2], words[3]))
                elif words[0] == "disconnect" and len(words) == 3:
                    changes.append(("disconnect", words[1], words[2], None))
                else:
                    raise Unreadable(f"{path}:{index}: unparsed line: {' '.join(words)}")
        except UnicodeDecodeError as error:
            raise Unreadable(f"cannot read connection list {path}: {error}")
    if not any(action == "connect" for action, _, _, _ in changes):
        raise Unreadable(f"{path}: no connect line")
    return changes


def parse_kept(text):
    kept = {}
    for entry in filter(None, (word.strip() for word in text.split(","))):
        match = re.fullmatch(r"([^:=\s]+):([^:=\s]+)=([01])", entry)
        if not match:
            raise Unreadable(f"unparsed --kept-ties entry '{entry}' (give SPARE:PIN=0 or SPARE:PIN=1)")
        kept[match.group(1), match.group(2)] = int(match.group(3))
    if not kept:
        raise Unreadable("--kept-ties names no pin")
    return kept


class Report:
    def __init__(self):
        self.failed = []

    def detail(self, lines):
        for text in lines[:LISTED]:
            print(f"FAIL  {text}")
        if len(lines) > LISTED:
            print(f"FAIL  ... and {len(lines) - LISTED} more")

    def result(self, check, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {check}: {text}")
        if not ok:
            self.failed.append(check)


def main():
    parser = argparse.ArgumentParser(
        description="Check the spare cell groups and the tie cells of the metal-programmable ID in the final DEF: "
                    "the number of spares, the mix of each group, the distance from every cell to a complete "
                    "group, the tie connections of every spare input, and the ID ties with their partners.")
    parser.add_argument("def_file", help="final DEF of the block")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell masters, repeated")
    parser.add_argument("--mix", required=True,
                        help="cells every group must contain, as MASTER:COUNT or MASTER COUNT pairs")
    parser.add_argument("--group-pattern", default=r"^spare_(\d+)_(\d+)_",
                        help="regular expression whose match, without its last '_', names the group of a spare")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of every spare cell")
    parser.add_argument("--min-fraction", type=float, default=0.015,
                        help="spare cells, ties excluded, per logic cell of the block")
    parser.add_argument("--reach", type=float, default=150.0,
                        help="Manhattan limit in um from a cell centre to the centre of a complete group")
    parser.add_argument("--tie-fanout", type=int, default=8, help="pins one tie cell of a group may drive")
    parser.add_argument("--id-pattern", default=r"^u_ring_ctrl\.u_id\.g_bit\[(\d+)\](?:\.g_high|\.g_low)?\.u_cell$",
                        help="regular expression of the ID tie cells, the bit as first group")
    parser.add_argument("--id-partner", default="spare_id_{bit}", help="name of the partner tie of an ID bit")
    parser.add_argument("--id-bits", type=int, default=16, help="width of the ID")
    parser.add_argument("--id-distance", type=float, default=10.0,
                        help="Manhattan limit in um between an ID tie and its partner, centre to centre")
    parser.add_argument("--id-value", type=lambda text: int(text, 0), help="value the ID ties must encode")
    parser.add_argument("--used", metavar="FILE",
                        help="connection list of a metal-only change, whose connected spares count as used")
    parser.add_argument("--kept-ties", metavar="SPARE:PIN=VALUE,...",
                        help="inputs of used spares that stay on a tie of VALUE (0 or 1), comma separated")
    args = parser.parse_args()
    if args.kept_ties is not None and args.used is None:
        print("FAIL  cannot check: --kept-ties needs --used")
        return 2

    try:
        group_pattern = re.compile(args.group_pattern)
        id_pattern = re.compile(args.id_pattern)
    except re.error as error:
        print(f"FAIL  cannot check: unparsed pattern: {error}")
        return 2

    listed = set()

    def keep(name):
        return name.startswith(args.spare_prefix) or id_pattern.match(name) is not None or name in listed

    # A crash must not end with the exit code of a failed check.
    try:
        changes = read_changes(args.used) if args.used else None
        kept = parse_kept(args.kept_ties) if args.kept_ties is not None else {}
        listed.update(instance for _, instance, _, _ in changes or [])
        masters = read_masters(args.lef)
        mix = parse_mix(args.mix, masters)
        layout = read_def(args.def_file, keep)
        for name, component in layout.components.items():
            if component["master"] not in masters:
                raise Unreadable(f"{component['where']}: no LEF macro {component['master']} for {name}")
        for net, pins in layout.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                if instance not in layout.components:
                    raise Unreadable(f"net {net} connects {instance}, which is no component")
                if pin not in masters[layout.components[instance]["master"]]["pins"]:
                    raise Unreadable(f"net {net} connects {instance} pin {pin}, which "
                                     f"{layout.components[instance]['master']} does not have")
        status = check(args, layout, masters, mix, group_pattern, id_pattern, changes, kept)
    except (Unreadable, ValueError) as error:
        for text in str(error).splitlines():
            print(f"FAIL  cannot check: {text}")
        return 2
    except Exception:
        traceback.print_exc()
        print("FAIL  cannot check: the script stopped on an error")
        return 2
    return status


def check(args, layout, masters, mix, group_pattern, id_pattern, changes, kept):
    units = layout.units
    components = layout.components
    connection = layout.connection
    nets = layout.nets
    report = Report()

    # CLASSIFY
    groups = {}
    group_of = {}
    ties_of = {}
    id_ties = {}
    partners = set()
    strays = []
    logic = []
    reached = []
    partner_names = {args.id_partner.format(bit=bit): bit for bit in range(args.id_bits)}
    for name, component in components.items():
        master = component["master"]
        if name.startswith(args.spare_prefix):
            match = group_pattern.match(name)
            if match:
                key = match.group(0).rstrip("_")
                group_of[name] = key
                if master in TIES:
                    ties_of.setdefault(key, []).append(name)
                else:
                    groups.setdefault(key, []).append(name)
            elif name in partner_names:
                partners.add(name)
            else:
                strays.append(name)
            continue
        match = id_pattern.match(name)
        if match:
            id_ties.setdefault(int(match.group(1)), []).append(name)
        standard = masters[master]["class"] == "CORE" and not MACROS.match(master)
        if not standard or master in TIES or master == ANTENNA or FILLERS.match(master):
            continue
        reached.append(name)
        if not BUFFERS.match(master):
            logic.append(name)

    for key in ties_of:
        groups.setdefault(key, [])
    problems = []
    if not groups:
        problems.append(f"no spare cell matches {args.group_pattern} in {args.def_file}")
    if not id_ties:
        problems.append(f"no ID tie cell matches {args.id_pattern} in {args.def_file}")
    if not logic:
        problems.append(f"no logic cell in {args.def_file}")
    if problems:
        raise Unreadable("\n".join(problems))

    # used spares in the order of the list
    used = []
    for action, instance, _, _ in changes or []:
        if action == "connect" and instance in group_of and instance not in used \
                and components[instance]["master"] not in TIES:
            used.append(instance)

    # COUNT
    spare_count = sum(len(cells) for cells in groups.values()) - len(used)
    fraction = spare_count / len(logic)
    if changes is None:
        count_text = f"{spare_count} spare cells"
    else:
        count_text = f"{spare_count} unused spare cells ({len(used)} used)"
    report.result("count", fraction >= args.min_fraction,
                  f"{count_text} for {len(logic)} logic cells, fraction {fraction:.4f}, "
                  f"limit {args.min_fraction:g}")

    # MIX
    complete = []
    lacking = []
    used_groups = {}
    for name in used:
        used_groups.setdefault(group_of[name], []).append(name)
    for key in sorted(groups):
        held = {}
        for name in groups[key]:
            held[components[name]["master"]] = held.get(components[name]["master"], 0) + 1
        missing = [f"{master} x{count - held.get(master, 0)}" for master, count in mix.items()
                   if held.get(master, 0) < count]
        if missing:
            lacking.append(f"mix: group {key} lacks {', '.join(missing)}")
        elif key not in used_groups:
            complete.append(key)
    for text in lacking:
        print(f"FAIL  {text}")

    def kind(name):
        return components[name]["master"].replace("sg13g2_", "")

    mix_text = f"{len(groups)} groups, {len(complete)} complete"
    if changes is not None:
        for key in sorted(used_groups):
            print(f"USED  mix: group {key}: {', '.join(f'{name} ({kind(name)})' for name in used_groups[key])}")
        mix_text += f", used {len(used_groups)}"
        if used_groups:
            mix_text += ": " + "; ".join(f"{key} ({', '.join(kind(name) for name in used_groups[key])})"
                                         for key in sorted(used_groups))
    report.result("mix", not lacking, mix_text)

    # REACH
    boxes = {}
    for key in groups:
        corners = [outline(name, components[name], masters, units) for name in groups[key] + ties_of.get(key, [])]
        boxes[key] = (min(box[0] for box in corners), min(box[1] for box in corners),
                      max(box[2] for box in corners), max(box[3] for box in corners))
    group_x = numpy.array([centre(boxes[key])[0] for key in complete])
    group_y = numpy.array([centre(boxes[key])[1] for key in complete])
    points = numpy.array([centre(outline(name, components[name], masters, units)) for name in reached])
    nearest = numpy.full(len(reached), numpy.inf)
    nearest_group = numpy.zeros(len(reached), dtype=int)
    if complete:
        for first in range(0, len(reached), 8192):
            block = points[first:first + 8192]
            distance = (numpy.abs(block[:, 0:1] - group_x[None, :]) +
                        numpy.abs(block[:, 1:2] - group_y[None, :]))
            nearest_group[first:first + 8192] = distance.argmin(axis=1)
            nearest[first:first + 8192] = distance.min(axis=1)
    beyond = numpy.flatnonzero(nearest > args.reach)
    worst = int(nearest.argmax())
    if complete:
        worst_text = (f"worst {nearest[worst]:.2f} um from {reached[worst]} to "
                      f"{complete[nearest_group[worst]]}")
    else:
        worst_text = "no complete group"
    # After a change the groups it used are no longer complete, so the
    # reach is reported against the limit but does not fail; the limit
    # holds for the layout as it was placed.
    reach_text = f"{len(reached)} cells, {len(beyond)} beyond {args.reach:g} um, {worst_text}"
    if changes is not None and complete:
        print(f"NOTE  reach after the change: {reach_text}")
    else:
        report.detail([f"reach: {reached[index]} is {nearest[index]:.2f} um from the nearest complete group"
                       if complete else f"reach: {reached[index]} has no complete group" for index in beyond])
        report.result("reach", not len(beyond), reach_text)

    # CONNECTION
    faults = []
    listed_net = {(instance, pin): net for action, instance, pin, net in changes or [] if action == "connect"}

    def is_driver(instance, pin):
        if instance == "PIN":
            return True
        return masters[components[instance]["master"]]["pins"][pin]["direction"] in {"OUTPUT", "INOUT"}

    # A used spare input on a tie passes only as a kept tie of the right
    # value, or where the list itself connects it to the tie net (the
    # register's reset on the group's tiehi).
    def used_faults(name):
        found = []
        master = components[name]["master"]
        for pin in signal_pins(masters, master, "INPUT"):
            net = connection.get((name, pin))
            if net is None:
                found.append(f"used {name} pin {pin} is floating")
                continue
            others = [(instance, other) for instance, other in nets[net] if (instance, other) != (name, pin)]
            drivers = [(instance, other) for instance, other in others if is_driver(instance, other)]
            ties = [TIES[components[instance]["master"]] for instance, _ in drivers
                    if instance != "PIN" and components[instance]["master"] in TIES]
            value = kept.get((name, pin))
            if not drivers:
                found.append(f"used {name} pin {pin} is on net {net}, which nothing drives")
            elif value is not None:
                if len(drivers) != 1 or ties != [value]:
                    if not ties:
                        held = "which no tie drives"
                    elif len(drivers) == 1:
                        held = f"tied to {ties[0]}"
                    else:
                        held = f"with {len(ties)} tie cell(s) among {len(drivers)} driver(s)"
                    found.append(f"used {name} pin {pin} must stay tied to {value} but is on net {net} {held}")
            elif ties and listed_net.get((name, pin)) != net:
                found.append(f"used {name} pin {pin} is still on tie net {net} and is no kept tie")
            elif ties and len(drivers) != 1:
                found.append(f"used {name} pin {pin} is on tie net {net} with {len(drivers)} drivers")
        for pin in signal_pins(masters, master, "OUTPUT"):
            net = connection.get((name, pin))
            loads = [instance for instance, other in nets.get(net, [])
                     if (instance, other) != (name, pin) and (instance == "PIN" or not is_driver(instance, other))]
            if net is None:
                found.append(f"used {name} pin {pin} is open")
            elif not loads:
                found.append(f"used {name} pin {pin} drives net {net}, which has no load")
        return found

    # An unused register may hang on a clock leaf of its own: a buffer that
    # is no spare and clocks nothing but spare registers.
    def on_clock_leaf(name, pin, net):
        if pin != CLOCK_PIN:
            return False
        drivers = [instance for instance, other in nets[net] if instance != "PIN" and is_driver(instance, other)]
        loads = [(instance, other) for instance, other in nets[net] if instance not in drivers]
        return (len(drivers) == 1 and not drivers[0].startswith(args.spare_prefix)
                and BUFFERS.match(components[drivers[0]]["master"]) is not None
                and all(instance in group_of and other == CLOCK_PIN for instance, other in loads))

    for name in strays:
        faults.append(f"{name} belongs to no group and is no ID partner")
    load_count = {}
    clocked = 0
    for key in sorted(groups):
        ties = set(ties_of.get(key, []))
        for name in sorted(groups[key]):
            master = components[name]["master"]
            if name in used:
                faults += used_faults(name)
                continue
            for pin in signal_pins(masters, master, "INPUT"):
                net = connection.get((name, pin))
                if net is None:
                    faults.append(f"{name} pin {pin} is floating")
                    continue
                if on_clock_leaf(name, pin, net):
                    clocked += 1
                    continue
                others = [(instance, other) for instance, other in nets[net] if (instance, other) != (name, pin)]
                drivers = [instance for instance, _ in others if instance in ties]
                foreign = [f"{instance} {other}" for instance, other in others
                           if instance == "PIN" or not instance.startswith(args.spare_prefix)]
                if foreign:
                    faults.append(f"{name} pin {pin} shares net {net} with {foreign[0]}")
                elif len(drivers) != 1:
                    faults.append(f"{name} pin {pin} is on net {net} with {len(drivers)} tie cells of {key}")
            for pin in signal_pins(masters, master, "OUTPUT"):
                net = connection.get((name, pin))
                if net is not None and len(nets[net]) > 1:
                    faults.append(f"{name} pin {pin} drives net {net} with {len(nets[net]) - 1} pin(s)")
        for tie in sorted(ties):
            pins = [(instance, pin) for pin in signal_pins(masters, components[tie]["master"], "OUTPUT")
                    for instance, other in nets.get(connection.get((tie, pin)), []) if (instance, other) != (tie, pin)]
            load_count[tie] = len(pins)
            outside = [f"{instance} {pin}" for instance, pin in pins if group_of.get(instance) != key]
            if outside:
                faults.append(f"{tie} drives {outside[0]}, which is outside {key}")
            if len(pins) > args.tie_fanout:
                faults.append(f"{tie} drives {len(pins)} pins, limit {args.tie_fanout}")
    for name in sorted(partners):
        for pin in signal_pins(masters, components[name]["master"], "OUTPUT"):
            spares = [f"{instance} {other}" for instance, other in nets.get(connection.get((name, pin)), [])
                      if instance.startswith(args.spare_prefix) and (instance, other) != (name, pin)]
            if spares:
                faults.append(f"{name} pin {pin} drives {spares[0]}")

    # pins of the list against the layout
    for action, instance, pin, net in changes or []:
        if instance not in components:
            faults.append(f"the list names {instance}, which is not in the layout")
            continue
        if pin not in masters[components[instance]["master"]]["pins"]:
            faults.append(f"the list names pin {pin} of {instance}, which {components[instance]['master']} "
                          f"does not have")
            continue
        actual = connection.get((instance, pin))
        if action == "connect" and actual != net:
            faults.append(f"{instance} pin {pin} is on {f'net {actual}' if actual else 'no net'}, "
                          f"the list connects it to {net}")
        elif action == "disconnect" and actual is not None and len(nets[actual]) > 1:
            faults.append(f"{instance} pin {pin} is still on net {actual}, the list disconnects it")
    for (name, pin), value in sorted(kept.items()):
        if name not in used:
            faults.append(f"kept tie {name}:{pin}={value} names no used spare")
        elif pin not in signal_pins(masters, components[name]["master"], "INPUT"):
            faults.append(f"kept tie {name}:{pin}={value} names no input of {components[name]['master']}")

    report.detail([f"connection: {text}" for text in faults])
    most = max(load_count.values(), default=0)
    connection_text = (f"{sum(len(ties) for ties in ties_of.values())} tie cells in the groups, at most {most} "
                       f"pins per tie, limit {args.tie_fanout}, {clocked} unused registers on a clock leaf")
    if changes is not None:
        connection_text += f", {len(used)} used spares, {len(changes)} listed pins, {len(kept)} kept ties"
    report.result("connection", not faults, f"{connection_text}, {len(faults)} fault(s)")

    # ID
    faults = []
    value = 0
    decoded = 0
    worst_pair = 0.0
    for bit in sorted(set(id_ties) | set(range(args.id_bits))):
        cells = id_ties.get(bit, [])
        if bit >= args.id_bits:
            faults.append(f"{', '.join(cells)} is bit {bit}, outside 0..{args.id_bits - 1}")
            continue
        if len(cells) != 1:
            faults.append(f"bit {bit} has {len(cells)} tie cells")
            continue
        name = cells[0]
        master = components[name]["master"]
        if master not in TIES:
            faults.append(f"{name} is a {master}, no tie cell")
            continue
        partner = args.id_partner.format(bit=bit)
        if partner not in components:
            faults.append(f"bit {bit} has no partner {partner}")
            continue
        if components[partner]["master"] not in TIES or TIES[components[partner]["master"]] == TIES[master]:
            faults.append(f"{partner} is a {components[partner]['master']} beside the {master} of bit {bit}")
        (x1, y1) = centre(outline(name, components[name], masters, units))
        (x2, y2) = centre(outline(partner, components[partner], masters, units))
        distance = abs(x2 - x1) + abs(y2 - y1)
        worst_pair = max(worst_pair, distance)
        if distance > args.id_distance:
            faults.append(f"{partner} is {distance:.2f} um from {name}, limit {args.id_distance:g} um")

        # read net on exactly one tie of the pair
        pair = (name, partner)
        driving = []
        for cell in pair:
            for pin in signal_pins(masters, components[cell]["master"], "OUTPUT"):
                net = connection.get((cell, pin))
                # An open output drops the tie from the netlist, and the
                # bit could then move only by adding a cell.
                if net is None:
                    faults.append(f"{cell} pin {pin} has no net")
                    continue
                others = [(instance, other) for instance, other in nets.get(net, []) if instance not in pair]
                if any(instance == "PIN" or not instance.startswith(args.spare_prefix) for instance, _ in others):
                    driving.append((cell, net))
                elif others or len(nets.get(net, [])) > 1:
                    faults.append(f"{cell} pin {pin} drives net {net} with no load outside the spares")
        if not driving:
            faults.append(f"bit {bit}: neither {name} nor {partner} drives a load")
        elif len(driving) > 1:
            read_nets = sorted({net for _, net in driving})
            faults.append(f"bit {bit}: both {name} and {partner} drive {', '.join(read_nets)}")
        elif components[driving[0][0]]["master"] in TIES:
            value |= TIES[components[driving[0][0]]["master"]] << bit
            decoded += 1
    complete_id = decoded == args.id_bits
    digits = (args.id_bits + 3) // 4
    value_text = f"0x{value:0{digits}X}" if complete_id else "unknown"
    if args.id_value is not None and (not complete_id or value != args.id_value):
        faults.append(f"the ties encode {value_text}, expected 0x{args.id_value:0{digits}X}")
    report.detail([f"id: {text}" for text in faults])
    report.result("id", not faults,
                  f"{sum(len(cells) for cells in id_ties.values())} tie cells for {args.id_bits} bits, value "
                  f"{value_text}, partners within {worst_pair:.2f} um, limit {args.id_distance:g} um")

    # FIGURES
    print()
    print(f"  logic cells        {len(logic)}")
    print(f"  cells to reach     {len(reached)}")
    if changes is None:
        print(f"  spare cells        {spare_count} ({100 * fraction:.2f} % of the logic cells)")
        print(f"  groups             {len(groups)}, {len(complete)} complete")
    else:
        print(f"  spare cells        {spare_count} unused ({100 * fraction:.2f} % of the logic cells), "
              f"{len(used)} used")
        print(f"  groups             {len(groups)}, {len(complete)} complete, {len(used_groups)} used")
    print(f"  worst reach        {nearest[worst]:.2f} um ({reached[worst]})")
    print(f"  ID value           {value_text}")
    print()

    if report.failed:
        print(f"FAIL  spare cells: {', '.join(report.failed)} failed")
        return 1
    if changes is None:
        print("PASS  spare cells: count, mix, reach, connection and id pass")
    else:
        print("PASS  spare cells: count, mix, connection and id pass, reach reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())

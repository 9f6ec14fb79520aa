#!/usr/bin/env python3
import argparse
import re
import sys

GRATING = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MIRROR = "RM_IHPSG13_1P_512x32_c2_bm_bist"
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
FORBIDDEN_LAYERS = {"TopMetal2", "TopVia2"}

# FLOORPLAN TARGETS
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
DIE_ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CORE_MARGIN = (19.5, 23.0)
MIN_HALO = 10.0
MAP_CHANNEL = (95.0, 105.0)
ACT_CHANNEL_HEIGHT = 100.0
# widest hole in the actuator channel blockage, around the derivative's bank
ACT_BANK_HOLE = 450.0
EDGE_TOLERANCE = 1.0

PIN_SIDES = [
    ("core_clk", "west"), ("ring_clk", "west"), ("core_rst_n", "west"),
    ("ring_rst_n", "west"), ("sns_data", "south"), ("sns_strobe", "south"),
    ("fus_pos", "north"), ("fus_slot", "north"), ("fus_valid", "north"),
    ("fus_handover", "north"), ("act_in", "west"), ("act_out", "east"),
    ("ring_in_data", "west"), ("ring_in_valid", "west"), ("ring_out_data", "west"),
    ("ring_out_valid", "west"), ("bist_", "west"), ("scan_mode", "west"),
    ("scan_en", "west"), ("scan_in", "west"), ("scan_out", "west"),
]


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# LEF
def read_lef(paths):
    macros = {}
    sites = {}
    layers = set()
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                lines = handle.readlines()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}")
        current = None
        kind = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if kind == "properties":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    kind = None
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                kind = "properties"
            elif words[0] == "MACRO" and len(words) > 1:
                current, kind = words[1], "macro"
                macros[current] = {"class": None, "size": None}
            elif words[0] == "SITE" and len(words) > 1 and kind != "macro":
                current, kind = words[1], "site"
            elif words[0] == "LAYER" and len(words) > 1 and kind is None and line.startswith("LAYER"):
                layers.add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current, kind = None, None
            elif kind == "macro" and words[0] == "CLASS":
                macros[current]["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4 and current:
                size = (float(words[1]), float(words[3]))
                if kind == "macro":
                    macros[current]["size"] = size
                elif kind == "site":
                    sites[current] = size
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE")
    return macros, sites, layers


# DEF
def def_statements(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    text = re.sub(r"^\s*#.*$", "", text, flags=re.MULTILINE)
    section = None
    for raw in text.split(";"):
        words = raw.split()
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) >= 2 and words[1] == section:
            section = None
            words = words[2:]
            if not words:
                continue
            head = words[0]
        if section is None and head in {"COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS",
                                        "VIAS", "SCANCHAINS", "GROUPS", "REGIONS", "FILLS",
                                        "NONDEFAULTRULES", "PROPERTYDEFINITIONS"}:
            if head == "PROPERTYDEFINITIONS":
                section = head
                continue
            section = head
            words = words[2:]
            if not words:
                continue
        yield section, words


def parse_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "special_layers": set(), "net_layers": set()}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[-1])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Unreadable("DIEAREA is not a rectangle")
                design["die"] = numbers
            elif words[0] == "ROW":
                numbers = words[3:]
                design["rows"].append({"site": words[2], "x": int(numbers[0]), "y": int(numbers[1]),
                                       "count": int(numbers[4]), "step": int(numbers[8])})
        elif section == "COMPONENTS":
            if words[0] != "-":
                raise Unreadable(f"unparsed component: {' '.join(words[:4])}")
            component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in {"PLACED", "FIXED", "FIRM", "COVER"}:
                    component["status"] = word
                    component["x"] = int(words[index + 2])
                    component["y"] = int(words[index + 3])
                    component["orient"] = words[index + 5]
            design["components"][unescape(words[1])] = component
        elif section == "PINS":
            pin = {"net": None, "layers": [], "x": None, "y": None, "box": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    pin["box"] = [int(words[index + 3]), int(words[index + 4]),
                                  int(words[index + 7]), int(words[index + 8])]
                elif word in {"PLACED", "FIXED", "COVER"}:
                    pin["x"] = int(words[index + 2])
                    pin["y"] = int(words[index + 3])
            design["pins"][unescape(words[1])] = pin
        elif section == "BLOCKAGES":
            numbers = []
            for index, word in enumerate(words):
                if word == "RECT":
                    numbers = [int(words[index + 2]), int(words[index + 3]),
                               int(words[index + 6]), int(words[index + 7])]
            blockage = {"kind": words[1], "rect": numbers, "component": None,
                        "partial": None, "soft": "SOFT" in words, "layer": None}
            if "COMPONENT" in words:
                blockage["component"] = unescape(words[words.index("COMPONENT") + 1])
            if "PARTIAL" in words:
                blockage["partial"] = float(words[words.index("PARTIAL") + 1])
            if "LAYER" in words:
                blockage["layer"] = words[words.index("LAYER") + 1]
            if len(numbers) != 4:
                raise Unreadable(f"blockage without a rectangle: {' '.join(words[:6])}")
            design["blockages"].append(blockage)
        elif section == "NETS":
            if words[0] != "-":
                raise Unreadable(f"unparsed net: {' '.join(words[:4])}")
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            design["nets"][unescape(words[1])] = [(unescape(inst), pin) for inst, pin in pins]
            for index, word in enumerate(words):
                if word in {"ROUTED", "NEW", "FIXED", "COVER"} and index + 1 < len(words):
                    design["net_layers"].add(words[index + 1])
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD"} and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
                elif word == "LAYER" and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
    for key in ("units", "die"):
        if design[key] is None:
            raise Unreadable(f"{path} has no {key.upper()}")
    if not design["rows"]:
        raise Unreadable(f"{path} has no ROW")
    if not design["components"] or not design["pins"]:
        raise Unreadable(f"{path} has no COMPONENTS or no PINS")
    return design


class Checker:
    def __init__(self, macros, sites, edge_gap=0.0, lanes=2):
        self.macros = macros
        self.sites = sites
        self.edge_gap = edge_gap
        self.lanes = lanes
        self.failures = 0
        self.pending = {}
        self.opened = set()

    def result(self, ok, name, detail):
        if not ok and name in self.pending:
            print(f"OPEN  {name}: {detail} (signoff/pending: {self.pending[name]})")
            self.opened.add(name)
            return
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1

    def geometry(self, design):
        units = design["units"]
        die = [value / units for value in design["die"]]
        lows, highs = [], []
        for row in design["rows"]:
            site = self.sites.get(row["site"])
            if site is None:
                raise Unreadable(f"site {row['site']} is in no LEF")
            lows.append((row["x"] / units, row["y"] / units))
            highs.append((row["x"] / units + row["count"] * row["step"] / units,
                          row["y"] / units + site[1]))
        core = [min(x for x, _ in lows), min(y for _, y in lows),
                max(x for x, _ in highs), max(y for _, y in highs)]
        return die, core

    def box(self, design, name):
        component = design["components"][name]
        macro = self.macros.get(component["master"])
        if macro is None:
            raise Unreadable(f"master {component['master']} is in no LEF")
        width, height = macro["size"]
        if component["orient"] in {"E", "W", "FE", "FW"}:
            width, height = height, width
        units = design["units"]
        x, y = component["x"] / units, component["y"] / units
        return [x, y, x + width, y + height]

    # OUTLINE AND UTILIZATION
    def check_outline(self, design):
        die, core = self.geometry(design)
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        self.result(abs(aspect - DIE_ASPECT) <= ASPECT_TOLERANCE, "die aspect",
                    f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.3f}:1")
        margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
        self.result(all(CORE_MARGIN[0] <= margin <= CORE_MARGIN[1] for margin in margins),
                    "core margin", " ".join(f"{margin:.2f}" for margin in margins) + " um")

    def check_utilization(self, design):
        _, core = self.geometry(design)
        area = 0.0
        for name, component in design["components"].items():
            macro = self.macros.get(component["master"])
            if macro is None:
                raise Unreadable(f"master {component['master']} of {name} is in no LEF")
            if component["status"] is None:
                raise Unreadable(f"{name} is not placed")
            if re.search(r"fill|decap|tap", component["master"]):
                continue
            area += macro["size"][0] * macro["size"][1]
        utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
        self.result(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                    f"{100 * utilization:.2f} % (target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")

    # MACROS
    def srams(self, design):
        found = {}
        for name, component in design["components"].items():
            if component["master"] not in (GRATING, MIRROR):
                continue
            match = re.search(r"g_lane\[(\d+)\]", name)
            if not match:
                self.result(False, "macro lane", f"{name} belongs to no lane")
                continue
            role = "grating" if component["master"] == GRATING else "mirror"
            found[(role, int(match.group(1)))] = name
        return found

    def check_macros(self, design):
        _, core = self.geometry(design)
        srams = self.srams(design)
        expected = {("grating", 0): "N", ("grating", 1): "FN", ("mirror", 0): "FS", ("mirror", 1): "S"}
        # the derivative's lanes 2 and 3, mirrored into the south corners
        if self.lanes == 4:
            expected.update({("grating", 2): "FS", ("grating", 3): "S", ("mirror", 2): "N", ("mirror", 3): "FN"})
        for key, orient in expected.items():
            if key not in srams:
                self.result(False, "macro present", f"no {key[0]} SRAM in lane {key[1]}")
                continue
            name = srams[key]
            component = design["components"][name]
            self.result(component["status"] in {"FIXED", "FIRM", "COVER"} and component["orient"] == orient,
                        "macro orientation", f"{name} {component['status']} {component['orient']} (want {orient})")
            box = self.box(design, name)
            lane = key[1]
            side_gap = box[0] - core[0] if lane % 2 == 0 else core[2] - box[2]
            at_side = abs(side_gap - self.edge_gap) <= EDGE_TOLERANCE
            if lane >= 2 and key[0] == "grating":
                at_bottom = abs(box[1] - core[1]) <= EDGE_TOLERANCE
                self.result(at_side and at_bottom, "macro position",
                            f"{name} at {box[0]:.2f} {box[1]:.2f}, in the {'south-west' if lane == 2 else 'south-east'} corner, "
                            f"{side_gap:.2f} um from the side (want {self.edge_gap:.2f})")
            elif lane >= 2 and ("grating", lane) in srams:
                grating = self.box(design, srams[("grating", lane)])
                channel = box[1] - grating[3]
                self.result(at_side and MAP_CHANNEL[0] <= channel <= MAP_CHANNEL[1], "macro position",
                            f"{name} at {box[0]:.2f} {box[1]:.2f}, {channel:.2f} um above the grating map")
            elif key[0] == "grating":
                at_top = abs(box[3] - core[3]) <= EDGE_TOLERANCE
                self.result(at_side and at_top, "macro position",
                            f"{name} at {box[0]:.2f} {box[1]:.2f}, in the {'north-west' if lane == 0 else 'north-east'} corner, "
                            f"{side_gap:.2f} um from the side (want {self.edge_gap:.2f})")
            elif ("grating", lane) in srams:
                grating = self.box(design, srams[("grating", lane)])
                channel = grating[1] - box[3]
                self.result(at_side and MAP_CHANNEL[0] <= channel <= MAP_CHANNEL[1], "macro position",
                            f"{name} at {box[0]:.2f} {box[1]:.2f}, {channel:.2f} um below the grating map")
        boxes = [(name, self.box(design, name)) for name in srams.values()]
        for index, (name, box) in enumerate(boxes):
            inside = core[0] - 0.001 <= box[0] and box[2] <= core[2] + 0.001 and core[1] - 0.001 <= box[1] and box[3] <= core[3] + 0.001
            if not inside:
                self.result(False, "macro inside core", name)
            for other, second in boxes[index + 1:]:
                if box[0] < second[2] and second[0] < box[2] and box[1] < second[3] and second[1] < box[3]:
                    self.result(False, "macro overlap", f"{name} and {other}")
        return srams

    # KEEP-OUTS
    def check_keepouts(self, design, srams):
        die, core = self.geometry(design)
        units = design["units"]
        for name in srams.values():
            box = self.box(design, name)
            halos = [blockage for blockage in design["blockages"]
                     if blockage["kind"] == "PLACEMENT" and blockage["component"] == name]
            ok = False
            for blockage in halos:
                rect = [value / units for value in blockage["rect"]]
                margins = [box[0] - rect[0] if box[0] - core[0] > EDGE_TOLERANCE else MIN_HALO,
                           box[1] - rect[1] if box[1] - core[1] > EDGE_TOLERANCE else MIN_HALO,
                           rect[2] - box[2] if core[2] - box[2] > EDGE_TOLERANCE else MIN_HALO,
                           rect[3] - box[3] if core[3] - box[3] > EDGE_TOLERANCE else MIN_HALO]
                ok = ok or (not blockage["partial"] and not blockage["soft"] and min(margins) >= MIN_HALO - 0.01)
            self.result(ok, "halo", f"{name}: {len(halos)} blockage(s) of the macro, {MIN_HALO:.0f} um needed")
        middle = (core[1] + core[3]) / 2
        act = False
        spans = []
        partial = []
        for blockage in design["blockages"]:
            rect = [value / units for value in blockage["rect"]]
            if not (blockage["kind"] == "PLACEMENT" and blockage["component"] is None
                    and (blockage["partial"] or blockage["soft"])):
                continue
            partial.append(rect)
            if rect[1] < middle < rect[3] and rect[3] - rect[1] >= ACT_CHANNEL_HEIGHT:
                spans.append((rect[0], rect[2]))
                if rect[0] <= core[0] + EDGE_TOLERANCE and rect[2] >= core[2] - EDGE_TOLERANCE:
                    act = True
        if act:
            self.result(True, "actuator channel blockage", "partial blockage across the core at mid-height")
        else:
            # The derivative's actuator bank stands in the channel, whose
            # blockage is cut around it: each hole must stay narrow and keep
            # blockage above and below the bank.
            holes = []
            reach = core[0]
            for left, right in sorted(spans):
                if left > reach + EDGE_TOLERANCE:
                    holes.append((reach, left))
                reach = max(reach, right)
            if reach < core[2] - EDGE_TOLERANCE:
                holes.append((reach, core[2]))
            closed = bool(spans) and all(
                right - left <= ACT_BANK_HOLE
                and any(rect[0] <= left + EDGE_TOLERANCE and rect[2] >= right - EDGE_TOLERANCE and rect[3] <= middle for rect in partial)
                and any(rect[0] <= left + EDGE_TOLERANCE and rect[2] >= right - EDGE_TOLERANCE and rect[1] >= middle for rect in partial)
                for left, right in holes)
            self.result(closed, "actuator channel blockage",
                        f"partial blockage across the core at mid-height, with {len(holes)} hole(s) around fixed cells "
                        + ", ".join(f"{left:.1f} .. {right:.1f} um" for left, right in holes))
        for lane in range(self.lanes):
            if ("grating", lane) not in srams or ("mirror", lane) not in srams:
                continue
            grating = self.box(design, srams[("grating", lane)])
            mirror = self.box(design, srams[("mirror", lane)])
            lower, upper = (mirror, grating) if lane < 2 else (grating, mirror)
            found = False
            for blockage in design["blockages"]:
                rect = [value / units for value in blockage["rect"]]
                if (blockage["kind"] == "PLACEMENT" and blockage["component"] is None
                        and (blockage["partial"] or blockage["soft"])
                        and rect[1] >= lower[3] - 0.01 and rect[3] <= upper[1] + 0.01
                        and rect[0] < grating[2] and grating[0] < rect[2]):
                    found = True
            self.result(found, "map channel blockage", f"lane {lane}")

    # PINS
    def side(self, design, pin):
        units = design["units"]
        die = [value / units for value in design["die"]]
        x, y = pin["x"] / units, pin["y"] / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        return side if distances[side] <= 2.0 else "inside"

    def check_pins(self, design, srams):
        die, core = self.geometry(design)
        units = design["units"]
        wrong, layers, unplaced = [], [], []
        for name, pin in design["pins"].items():
            if pin["net"] in {"VDD", "VSS"} or name in {"VDD", "VSS"}:
                continue
            if pin["x"] is None:
                unplaced.append(name)
                continue
            want = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
            if want is None:
                wrong.append(f"{name} (not in the port table)")
            elif self.side(design, pin) != want:
                wrong.append(f"{name} on {self.side(design, pin)}, not {want}")
            if not pin["layers"] or any(layer not in PIN_LAYERS for layer in pin["layers"]):
                layers.append(f"{name} on {pin['layers']}")
        self.result(not unplaced, "pins placed", f"{len(unplaced)} unplaced {unplaced[:5]}")
        self.result(not wrong, "pin sides", f"{len(wrong)} wrong {wrong[:5]}")
        self.result(not layers, "pin layers", f"{len(layers)} outside Metal2..Metal5 {layers[:5]}")

        def places(prefix):
            return sorted((bus_index(name), pin["x"] / units, pin["y"] / units)
                          for name, pin in design["pins"].items()
                          if re.fullmatch(re.escape(prefix) + r"\[\d+\]", name) and pin["x"] is not None)

        middle = (die[1] + die[3]) / 2
        centre = (die[0] + die[2]) / 2
        sns = places("sns_data")
        in_order = all(first[1] < second[1] for first, second in zip(sns, sns[1:]))
        self.result(len(sns) == 768 and in_order, "sns_data order", f"{len(sns)} pins, west to east by bit: {in_order}")
        strobe = design["pins"].get("sns_strobe")
        if strobe is None or strobe["x"] is None:
            self.result(False, "sns_strobe", "missing")
        else:
            offset = strobe["x"] / units - centre
            self.result(abs(offset) <= 5.0, "sns_strobe at centre", f"{offset:+.2f} um from the centre")
        if sns:
            span = (sns[0][1] + sns[-1][1]) / 2 - centre
            self.result(abs(span) <= 5.0, "sns_data centred", f"middle {span:+.2f} um from the centre")
        if ("grating", 0) in srams and ("grating", 1) in srams:
            west = self.box(design, srams[("grating", 0)])[2]
            east = self.box(design, srams[("grating", 1)])[0]
            north = [(name, pin["x"] / units) for name, pin in design["pins"].items()
                     if name.startswith("fus_") and pin["x"] is not None]
            outside = [name for name, x in north if not west < x < east]
            self.result(bool(north) and not outside, "fus pins in the centre gap",
                        f"{len(north)} pins between {west:.1f} and {east:.1f} um, {len(outside)} outside")
        for bus in ("act_in", "act_out"):
            bits = places(bus)
            if len(bits) != 192:
                self.result(False, f"{bus} at mid-height", f"{len(bits)} pins")
                continue
            low, high = min(bit[2] for bit in bits), max(bit[2] for bit in bits)
            self.result(low < middle < high and high - low <= 120.0, f"{bus} at mid-height",
                        f"{low:.1f} .. {high:.1f} um, middle {middle:.1f}")
        for clock in ("core_clk", "ring_clk"):
            pin = design["pins"].get(clock)
            ok = pin is not None and pin["y"] is not None and abs(pin["y"] / units - middle) <= 100.0
            detail = f"{pin['y'] / units - middle:+.1f} um from mid-height" if ok or (pin and pin["y"] is not None) else "missing"
            self.result(ok, f"{clock} near mid-height", detail)

    # LAYERS
    def check_layers(self, design):
        signal = sorted(layer for layer in design["net_layers"] if layer not in SIGNAL_LAYERS)
        self.result(not signal, "signal layers", f"wires above Metal5: {signal}" if signal else "none above Metal5")
        used = set(design["special_layers"]) | set(design["net_layers"])
        for pin in design["pins"].values():
            used.update(pin["layers"])
        for blockage in design["blockages"]:
            if blockage["layer"]:
                used.add(blockage["layer"])
        forbidden = sorted(used & FORBIDDEN_LAYERS)
        self.result(not forbidden, "TopMetal2 empty", f"shapes on {forbidden}" if forbidden else "no shape")

    # SCAN CHAINS
    def check_chains(self, design, count, limit):
        loads = {}
        drivers = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                if pin in {"Q", "X", "Y", "L_LO", "L_HI"}:
                    drivers[(inst, pin)] = net
            loads[net] = pins
        stitched = any(pin == "SCD" for pins in loads.values() for _, pin in pins)
        if not stitched:
            print("SKIP  scan chains: not stitched yet")
            return
        port_net = {pin: net for net, pins in loads.items() for inst, pin in pins if inst == "PIN"}
        lengths = []
        for chain in range(count):
            net = port_net.get(f"scan_in[{chain}]")
            if net is None:
                self.result(False, "scan chain", f"scan_in[{chain}] drives nothing")
                continue
            length, seen, ended = 0, set(), False
            while net is not None and length <= len(design["components"]):
                nxt = None
                frontier = [net]
                while frontier and nxt is None:
                    current = frontier.pop()
                    for inst, pin in loads.get(current, []):
                        if inst == "PIN" and pin == f"scan_out[{chain}]" and length > 0:
                            ended = True
                        elif pin == "SCD" and inst not in seen:
                            nxt = inst
                            break
                        elif pin == "A" and inst in design["components"] and \
                                (re.match(r"sg13g2_buf_", design["components"][inst]["master"]) or
                                 inst == f"scan_out_gate_{chain}"):
                            output = drivers.get((inst, "X"))
                            if output:
                                frontier.append(output)
                if nxt is None:
                    break
                seen.add(nxt)
                length += 1
                net = drivers.get((nxt, "Q"))
                if ended:
                    break
            self.result(ended, "scan chain", f"{chain}: {length} flops, ends on scan_out[{chain}]: {ended}")
            lengths.append(length)
        if lengths and min(lengths) > 0:
            balance = max(lengths) / min(lengths)
            self.result(len(lengths) == count and balance <= limit, "scan balance",
                        f"{len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, {balance:.3f} (limit {limit})")
        else:
            self.result(False, "scan balance", "a chain is empty")


# Rows of the project's own open items are 'floorplan-ITEM reason' for the
# two-lane block and 'floorplan-x4-ITEM reason' for the four-lane derivative,
# with ITEM a check name of this script (spaces as hyphens).
def pending_prefix(lanes):
    return "floorplan-x4-" if lanes == 4 else "floorplan-"


def read_pending(path, lanes):
    prefix = pending_prefix(lanes)
    items = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or not words[0].startswith(prefix):
            continue
        if lanes != 4 and words[0].startswith(pending_prefix(4)):
            continue
        if len(words) < 2 or not words[1].strip():
            raise Unreadable(f"{path}: row {words[0]} gives no reason")
        items[words[0][len(prefix):].replace("-", " ")] = words[1].strip()
    return items


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the leucite-SFU floorplan.")
    parser.add_argument("def_file", help="placed DEF to check")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeated")
    parser.add_argument("--first-placement", help="DEF of the first global placement, for utilization")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=float, default=1.10)
    parser.add_argument("--edge-gap", type=float, default=0.0, help="gap between the SRAM stacks and the core side, um")
    parser.add_argument("--pending", help="open items: rows 'floorplan-ITEM reason' of signoff/pending")
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=2)
    args = parser.parse_args()
    try:
        macros, sites, _ = read_lef(args.lef)
        checker = Checker(macros, sites, args.edge_gap, args.lanes)
        if args.pending:
            checker.pending = read_pending(args.pending, args.lanes)
        design = parse_def(args.def_file)
        first = parse_def(args.first_placement) if args.first_placement else design
        checker.check_outline(design)
        checker.check_utilization(first)
        srams = checker.check_macros(design)
        checker.check_keepouts(design, srams)
        checker.check_pins(design, srams)
        checker.check_layers(design)
        checker.check_chains(design, args.chains, args.balance)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  unreadable input: {error}")
        return 2
    # A listed item that passes must leave the list.
    for name in sorted(set(checker.pending) - checker.opened):
        print(f"FAIL  signoff/pending: {pending_prefix(args.lanes)}{name.replace(' ', '-')} is listed but the item passes "
              "or was not checked")
        checker.failures += 1
    if checker.opened:
        print(f"{len(checker.opened)} check(s) open, listed in signoff/pending: {', '.join(sorted(checker.opened))}")
    print(f"{checker.failures} check(s) failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())

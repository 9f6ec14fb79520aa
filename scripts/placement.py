import os
import re


class Unreadable(Exception):
    pass


# UNITS
# A cell belongs to the unit named by the first level of its hierarchical
# name. Cells without one (clock tree, repair and port buffers, ties, top
# level glue) and cells of units not listed here fall into "rest".
UNITS = [
    ("lane0", re.compile(r"^g_lane\[0\]$")),
    ("lane1", re.compile(r"^g_lane\[1\]$")),
    ("lane2", re.compile(r"^g_lane\[2\]$")),
    ("lane3", re.compile(r"^g_lane\[3\]$")),
    ("network", re.compile(r"^u_(benes|slots)$")),
    ("capture", re.compile(r"^u_capture$")),
    ("ring", re.compile(r"^(u_ring\w*|g_ring_lane\[\d+\]|u_bist)$")),
    ("actuator", re.compile(r"^u_act$")),
]


# The four-lane derivative's cells are named below its instance of the
# block, which INSTANCE_PREFIX gives.
PREFIX = os.environ.get("INSTANCE_PREFIX", "")


def unit_of(name):
    if PREFIX and name.startswith(PREFIX):
        name = name[len(PREFIX):]
    if "." not in name:
        return "rest"
    top = name.split(".", 1)[0]
    for unit, pattern in UNITS:
        if pattern.match(top):
            return unit
    return "rest"


# LEF
def read_lef(paths):
    masters = {}
    site_height = None
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                lines = handle.readlines()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}")
        current = None
        site = False
        properties = False
        for line in lines:
            words = line.split()
            if not words:
                continue
            if properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[0] == "MACRO" and len(words) > 1:
                current = words[1]
                masters[current] = {"class": None, "size": None}
            elif words[0] == "SITE" and len(words) > 1 and current is None:
                site = True
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif words[0] == "END" and site:
                site = False
            elif words[0] == "CLASS" and current:
                masters[current]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if current:
                    masters[current]["size"] = size
                elif site and site_height is None:
                    site_height = size[1]
    for name, master in masters.items():
        if master["size"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE")
    if not masters:
        raise Unreadable("no macros in the LEF files")
    if site_height is None:
        raise Unreadable("no SITE in the LEF files")
    return masters, site_height


# DEF
# Only the outline, rows, components and blockages are read; reading stops
# at the end of the blockages, ahead of the nets.
SWAPPED = {"E", "W", "FE", "FW"}


def read_def(path, masters, site_height):
    design = {"die": None, "core": None, "cells": [], "macros": [], "channels": []}
    rows = []
    units = None
    declared = None
    section = None
    statement = []
    seen = set()
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                        raise Unreadable(f"unparsed row: {line.strip()}")
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in {"COMPONENTS", "BLOCKAGES"}:
                    section = words[0]
                    seen.add(section)
                    if section == "COMPONENTS":
                        declared = int(words[1])
                elif words[0] in {"NETS", "SPECIALNETS"} and "BLOCKAGES" in seen:
                    break
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise Unreadable(f"unterminated statement in {section}: {' '.join(statement[:4])}")
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                if units is None:
                    raise Unreadable(f"{path} has no UNITS ahead of its components")
                add_component(design, statement, masters, units)
            else:
                add_blockage(design, statement)
            statement = []
    if section is not None:
        raise Unreadable(f"{path} ends inside {section}")
    if units is None or design["die"] is None or len(design["die"]) != 4:
        raise Unreadable(f"{path} has no UNITS or no rectangular DIEAREA")
    if not rows:
        raise Unreadable(f"{path} has no ROW")
    if "COMPONENTS" not in seen:
        raise Unreadable(f"{path} has no COMPONENTS")
    if len(design["cells"]) + len(design["macros"]) != declared:
        raise Unreadable(f"{path} declares {declared} components and lists "
                         f"{len(design['cells']) + len(design['macros'])}")
    scale = 1.0 / units
    design["die"] = [value * scale for value in design["die"]]
    height = round(site_height * units)
    design["core"] = [min(row[0] for row in rows) * scale, min(row[1] for row in rows) * scale,
                      max(row[0] + row[2] * row[3] for row in rows) * scale,
                      max(row[1] + height for row in rows) * scale]
    design["row_area"] = sum(row[2] * row[3] * height for row in rows) * scale * scale
    for key in ("cells", "macros", "channels"):
        for item in design[key]:
            item["box"] = [value * scale for value in item["box"]]
    return design


def add_component(design, words, masters, units):
    if words[0] != "-" or len(words) < 4:
        raise Unreadable(f"unparsed component: {' '.join(words[:4])}")
    name = words[1].replace("\\", "")
    master = masters.get(words[2])
    if master is None:
        raise Unreadable(f"component {name} is of {words[2]}, which no LEF defines")
    place = None
    for index, word in enumerate(words):
        if word in {"PLACED", "FIXED", "COVER"}:
            place = words[index + 2:index + 6]
    if place is None or place[2] != ")":
        raise Unreadable(f"component {name} is not placed")
    width, height = master["size"]
    if place[3] in SWAPPED:
        width, height = height, width
    x, y = int(place[0]), int(place[1])
    box = [x, y, x + round(width * units), y + round(height * units)]
    kind = master["class"] or ""
    if kind.startswith("BLOCK"):
        design["macros"].append({"name": name, "box": box})
    elif kind.startswith("CORE"):
        unit = "fill" if kind == "CORE SPACER" else unit_of(name)
        design["cells"].append({"name": name, "unit": unit, "box": box})
    else:
        raise Unreadable(f"component {name} is of class {kind or 'none'}, neither core cell nor block")


# Partial placement blockages are the channels; the full ones are the SRAM
# halos, which the picture does not draw.
def add_blockage(design, words):
    if words[0] != "-" or "RECT" not in words:
        raise Unreadable(f"unparsed blockage: {' '.join(words[:6])}")
    if words[1] == "PLACEMENT" and "PARTIAL" in words:
        index = words.index("RECT")
        box = [int(words[index + 2]), int(words[index + 3]), int(words[index + 6]), int(words[index + 7])]
        design["channels"].append({"box": box})

#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

TITLE = "# layout manifest written by scripts/layout_manifest.py"

# DEF sections that open with a count and close with END
DEF_SECTIONS = {
    "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
}
DEF_HEADER = {"DESIGN", "UNITS", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY"}
# VERSION follows the DEF writer and HISTORY holds banners, so neither is kept
DEF_SKIPPED = {"VERSION", "HISTORY"}


class Unreadable(Exception):
    pass


def sha(text):
    return hashlib.sha256(text.encode()).hexdigest()


def combine(digests):
    return sha("\n".join(sorted(digests)))


# DEF
class Group:
    def __init__(self):
        self.digests = []

    def add(self, statement):
        self.digests.append(sha(statement))

    def line(self, key):
        return f"def {key} {len(self.digests)} {combine(self.digests)}"


def read_def(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    if "#" in text:
        text = re.sub(r"(?m)(^|\s)#.*$", r"\1", text)

    groups = {}
    section = None
    declared = 0
    ended = False
    for chunk in text.split(";"):
        tokens = chunk.split()
        while len(tokens) >= 2 and tokens[0] == "END":
            name = tokens[1]
            if name == "DESIGN":
                ended = True
            elif name != section:
                raise Unreadable(f"DEF has END {name} outside its section")
            else:
                found = len(groups.setdefault(section, Group()).digests)
                if declared is not None and found != declared:
                    raise Unreadable(f"DEF section {section} declares {declared} items and holds {found}")
                section = None
            tokens = tokens[2:]
        if not tokens:
            continue
        if ended:
            raise Unreadable(f"DEF has text after END DESIGN: {' '.join(tokens[:6])}")
        if section is not None:
            groups[section].add(" ".join(tokens))
            continue
        keyword = tokens[0]
        if keyword in DEF_SECTIONS and len(tokens) == 2 and tokens[1].isdigit():
            section = keyword
            declared = int(tokens[1])
            groups.setdefault(section, Group())
        elif keyword == "PROPERTYDEFINITIONS":
            # this section has no count, and its first item shares the chunk
            section = keyword
            declared = None
            groups.setdefault(section, Group())
            if len(tokens) > 1:
                groups[section].add(" ".join(tokens[1:]))
        elif keyword in DEF_SKIPPED:
            continue
        elif keyword in DEF_HEADER:
            groups.setdefault("header", Group()).add(" ".join(tokens))
        elif re.fullmatch(r"[A-Z]+", keyword):
            groups.setdefault(keyword, Group()).add(" ".join(tokens))
        else:
            raise Unreadable(f"DEF statement not understood: {' '.join(tokens[:6])}")
    if not ended:
        raise Unreadable(f"DEF {path} has no END DESIGN (truncated?)")
    if "COMPONENTS" not in groups or "NETS" not in groups:
        raise Unreadable(f"DEF {path} has no COMPONENTS or no NETS")
    return [groups[key].line(key) for key in groups]


# KIT LAYER NAMES
def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for entry in tree.getroot().iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = entry.findtext("name")
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise Unreadable(f"no layer found in {path}")
    return names


# GDS
def shape_text(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        text = str(shape.polygon)
    elif shape.is_path():
        text = "path " + str(shape.path)
    elif shape.is_text():
        text = "text " + str(shape.text)
    else:
        text = str(shape)
    if shape.has_prop_id():
        text += " " + repr(sorted(shape.properties().items()))
    return text


def placement_text(array):
    if array.is_complex():
        text = str(array.cplx_trans)
    else:
        text = str(array.trans)
    if array.is_regular_array():
        text += f" array {array.a} {array.b} {array.na} {array.nb}"
    return text


def read_gds(path, layer_map):
    layer_names = read_layer_names(layer_map)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read GDS {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise Unreadable(f"GDS {path} has {len(tops)} top cells: {' '.join(sorted(tops)[:10])}")
    top = layout.top_cell()
    cells = [top.cell_index()] + list(top.called_cells())

    # PLACEMENTS PER PARENT AND CHILD
    placements = {}
    for index in cells:
        per_child = {}
        for instance in layout.cell(index).each_inst():
            array = instance.cell_inst
            entry = per_child.setdefault(array.cell_index, [[], 0])
            entry[0].append(placement_text(array))
            entry[1] += array.size()
        placements[index] = {child: (combine(texts), count) for child, (texts, count) in per_child.items()}

    # FLAT MULTIPLICITY
    multiplicity = {index: 0 for index in cells}
    multiplicity[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if index not in multiplicity or multiplicity[index] == 0:
            continue
        for child, (digest, count) in placements[index].items():
            multiplicity[child] += multiplicity[index] * count

    order = [index for index in layout.each_cell_bottom_up() if index in multiplicity]
    lines = []

    # SHAPES PER LAYER
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = 0
        tree = {}
        for index in order:
            shapes = layout.cell(index).shapes(layer)
            own = None
            if shapes.size():
                own = combine(shape_text(shape) for shape in shapes.each())
                total += shapes.size() * multiplicity[index]
            children = [tree[child] + digest for child, (digest, count) in placements[index].items()
                        if tree.get(child)]
            if own or children:
                tree[index] = sha(f"shapes {own}\n" + "\n".join(sorted(children)))
        if top.cell_index() not in tree:
            continue
        number = f"{info.layer}/{info.datatype}"
        name = layer_names.get((info.layer, info.datatype))
        key = f"{number}:{name}" if name else number
        lines.append(f"gds {key} {total} {tree[top.cell_index()]}")

    # CELLS AND HIERARCHY
    names = sorted(layout.cell(index).name for index in cells)
    lines.append(f"gds cells {len(names)} {combine(names)}")
    structure = {}
    for index in order:
        children = [structure[child] + digest for child, (digest, count) in placements[index].items()]
        structure[index] = sha(f"dbu {layout.dbu}\n" + "\n".join(sorted(children)))
    instances = sum(multiplicity[index] for index in cells) - 1
    lines.append(f"gds top:{top.name} {instances} {structure[top.cell_index()]}")
    return lines


def manifest(def_path, gds_path, layer_map):
    for path in (def_path, gds_path):
        if not os.path.isfile(path):
            raise Unreadable(f"no such file: {path}")
    # DEF and GDS side by side
    with ProcessPoolExecutor(max_workers=2) as pool:
        def_lines = pool.submit(read_def, def_path)
        gds_lines = pool.submit(read_gds, gds_path, layer_map)
        lines = def_lines.result() + gds_lines.result()
    return [TITLE] + sorted(lines)


# CHECK AGAINST A REFERENCE
def parse(lines, source):
    if not lines or lines[0] != TITLE:
        raise Unreadable(f"{source} does not begin with '{TITLE}'")
    entries = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("def", "gds") or not fields[2].isdigit() \
                or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
            raise Unreadable(f"{source} line {number} not understood: {line}")
        key = (fields[0], fields[1])
        if key in entries:
            raise Unreadable(f"{source} line {number} repeats {fields[0]} {fields[1]}")
        entries[key] = line
    return entries


def check(found_lines, reference):
    try:
        with open(reference, encoding="utf-8") as handle:
            expected_lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read reference {reference}: {error}")
    expected = parse(expected_lines, reference)
    found = parse(found_lines, "this layout")
    differing = 0
    for key in sorted(set(expected) | set(found)):
        if expected.get(key) == found.get(key):
            continue
        differing += 1
        print(f"DIFFERS  {key[0]} {key[1]}")
        print(f"  expected  {expected.get(key, '(absent)')}")
        print(f"  found     {found.get(key, '(absent)')}")
    if differing:
        print(f"FAIL  {differing} of {len(expected)} manifest lines differ from {reference}")
        return 1
    print(f"PASS  all {len(expected)} manifest lines equal {reference}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check a date-free manifest of a final layout (DEF and GDS).")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--layer-map", help="the kit's KLayout layer properties (default: sg13g2.lyp under $PDK_ROOT)")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--output", help="manifest to write")
    action.add_argument("--check", help="manifest to compare against")
    args = parser.parse_args()

    layer_map = args.layer_map
    if layer_map is None:
        if not os.environ.get("PDK_ROOT"):
            print("ERROR  PDK_ROOT is not set and no --layer-map given")
            return 2
        layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        lines = manifest(args.def_path, args.gds, layer_map)
        if args.check:
            return check(lines, args.check)
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    except Unreadable as error:
        print(f"ERROR  {error}")
        return 2
    except Exception as error:
        print(f"ERROR  {type(error).__name__}: {error}")
        return 2
    print(f"wrote {args.output}: {len(lines) - 1} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())

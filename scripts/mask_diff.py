#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LAYER CLASSES
METAL_STACK = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}
# MIM, Vmim and Passiv are masks above the front end, but a metal-only change must
# keep them as they are, so they are held to the same rule as the base layers
BASE = {
    "Activ", "GatPoly", "NWell", "PWell", "nBuLay", "pSD", "nSD", "SalBlock", "ThickGateOx", "Cont",
    "MIM", "Vmim", "Passiv",
}
MARKERS = {
    "TEXT", "Recog", "DigiBnd", "DigiSub", "SRAM", "RES", "TRANS", "HeatTrans", "HeatRes", "NoRCX",
    "NoMetFiller", "NoDRC", "IC", "prBoundary", "PolyRes", "Substrate", "EdgeSeal",
    "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4",
}
MASK_PURPOSES = {"drawing", "filler", "slit", "block", "mask", "OPC", "iOPC"}
MARKER_PURPOSES = {"label", "pin", "net", "boundary", "text", "lvs", "nofill", "noqrc", "res", "iprobe", "diffprb"}

# The kit's SRAM cells draw their outline on 235/4, which the kit's layer
# properties do not name. Datatype 4 is the boundary purpose on every layer.
UNNAMED = {(235, 4): ("unnamed.boundary", "none")}


class Failure(Exception):
    pass


def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for entry in tree.getroot().iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = entry.findtext("name")
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise Failure(f"no layer found in {path}")
    return names


def classify(name):
    layer, _, purpose = name.partition(".")
    if purpose in MARKER_PURPOSES or layer in MARKERS:
        return "none"
    if purpose not in MASK_PURPOSES:
        return None
    if layer in METAL_STACK:
        return "metal"
    if layer in BASE:
        return "base"
    return None


def layer_table(names):
    table = {}
    for number, name in names.items():
        table[number] = (name, classify(name))
    table.update(UNNAMED)
    return table


def read_gds(path):
    if not os.path.isfile(path):
        raise Failure(f"no such file: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells")
    return layout


def layers_of(layout):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found.add((info.layer, info.datatype))
    return found


def layer_region(layout, number, store, texts):
    index = layout.layer(number[0], number[1])
    shapes = layout.top_cell().begin_shapes_rec(index)
    if texts:
        # texts become 2 by 2 dbu boxes that carry their string, so that a moved
        # or renamed label counts as a difference
        return db.Texts(shapes, store).polygons(1, "text")
    return db.Region(shapes, store)


def holds(shapes, flags):
    for _ in shapes.each(flags):
        return True
    return False


def shape_kinds(layout, number):
    index = layout.find_layer(number[0], number[1])
    polygons = texts = False
    if index is None:
        return polygons, texts
    top = layout.top_cell()
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        shapes = layout.cell(cell_index).shapes(index)
        texts = texts or holds(shapes, db.Shapes.STexts)
        polygons = polygons or holds(shapes, db.Shapes.SAll - db.Shapes.STexts)
    return polygons, texts


def compare(old, new, number, store):
    old_polygons, old_texts = shape_kinds(old, number)
    new_polygons, new_texts = shape_kinds(new, number)
    count = 0
    if old_polygons or new_polygons:
        old_region = layer_region(old, number, store, False)
        new_region = layer_region(new, number, store, False)
        count += (old_region ^ new_region).count()
    if old_texts or new_texts:
        old_region = layer_region(old, number, store, True)
        new_region = layer_region(new, number, store, True)
        same = db.PropertyConstraint.SamePropertiesConstraint
        count += old_region.not_(new_region, same).count() + new_region.not_(old_region, same).count()
    return count


def format_table(rows):
    header = ("Layer", "GDS", "Class", "XOR shapes")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(4)]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0]), str(row[1]).ljust(widths[1]),
                 str(row[2]).ljust(widths[2]), str(row[3]).rjust(widths[3])]
        return " ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer and hold the base layers unchanged.")
    parser.add_argument("old", nargs="?", help="GDS of the released layout")
    parser.add_argument("new", nargs="?", help="GDS of the metal-only change")
    parser.add_argument("--output", help="table to write (it is printed as well)")
    parser.add_argument("--layer-map", help="the kit's KLayout layer properties (default: sg13g2.lyp under $PDK_ROOT)")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5), metavar="1-4")
    parser.add_argument("--classes", action="store_true", help="print the class of every kit layer and stop")
    args = parser.parse_args()

    layer_map = args.layer_map
    if layer_map is None:
        if not os.environ.get("PDK_ROOT"):
            print("ERROR  PDK_ROOT is not set and no --layer-map given")
            return 2
        layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

    try:
        table = layer_table(read_layer_names(layer_map))
        if args.classes:
            rows = [(name, f"{number[0]}/{number[1]}", kind or "UNCLASSED", "")
                    for number, (name, kind) in sorted(table.items())]
            print("\n".join(format_table(rows)))
            return 0
        if not (args.old and args.new and args.output):
            parser.error("two GDS files and --output are needed")

        start = time.time()
        old = read_gds(args.old)
        new = read_gds(args.new)
        if old.top_cell().name != new.top_cell().name:
            raise Failure(f"top cells differ: {old.top_cell().name} and {new.top_cell().name}")
        if abs(old.dbu - new.dbu) > 1e-9:
            raise Failure(f"database units differ: {old.dbu} and {new.dbu}")

        numbers = sorted(layers_of(old) | layers_of(new))
        if not numbers:
            raise Failure("neither GDS holds a layer")
        unclassed = [number for number in numbers if number not in table or table[number][1] is None]
        if unclassed:
            listed = ", ".join(f"{layer}/{datatype} ({table.get((layer, datatype), ('not in the kit map',))[0]})"
                               for layer, datatype in unclassed)
            raise Failure(f"layers that cannot be classed: {listed}")

        # COMPARE
        store = db.DeepShapeStore()
        store.threads = args.threads
        rows = []
        for number in numbers:
            name, kind = table[number]
            rows.append((name, f"{number[0]}/{number[1]}", kind, compare(old, new, number, store)))
        elapsed = time.time() - start
    except Failure as error:
        print(f"ERROR  {error}")
        return 2
    except Exception as error:
        print(f"ERROR  {type(error).__name__}: {error}")
        return 2

    # REPORT
    changed = [row for row in rows if row[3]]
    base = [row for row in changed if row[2] == "base"]
    if base:
        verdict = "FAIL  base layers changed: " + ", ".join(f"{row[0]} ({row[1]}) {row[3]}" for row in base)
    elif changed:
        verdict = "PASS  only metal-stack and non-mask layers changed: " + \
            ", ".join(f"{row[0]} ({row[1]}) {row[3]}" for row in changed)
    else:
        verdict = f"PASS  no difference on any of {len(rows)} layers"
    lines = [
        ".. generated by scripts/mask_diff.py",
        "",
        f"Released layout: {args.old}",
        "",
        f"Changed layout: {args.new}",
        "",
    ] + format_table(rows) + ["", verdict, "", f"{len(rows)} layers compared in {elapsed:.0f} s with {args.threads} threads"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write(text)
    except OSError as error:
        print(f"ERROR  cannot write {args.output}: {error}")
        return 2
    return 1 if base else 0


if __name__ == "__main__":
    sys.exit(main())

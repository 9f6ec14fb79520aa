# Run as: klayout -zz -r scripts/gds_merge.py -rd def_file=DEF -rd lefs="LEF ..." -rd gds="GDS ..."
#   -rd map=MAP -rd top=NAME -rd out=GDS
import sys

import pya


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# READ THE DEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.map_file = map
lefdef.dbu = 0.001
lefdef.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF has no cell {top}")

# CELL LAYOUTS
# The cells that the DEF brought are abstracts from their LEF: they are
# emptied and filled again from the kit's GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)
missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
# the SRAMs hold empty placeholder cells of their own
missing = [name for name in missing if not name.startswith("RM_IHPSG13_1P_BITKIT")]
if missing:
    fail(f"{len(missing)} cells have no layout: {missing[:10]}")

# PINS
# Pin shapes come out on the pin datatype alone; each one is drawn on the
# metal's drawing datatype too, so that the decks see the metal.
copied = 0
for number in (8, 10, 30, 50, 67, 126):
    pin = layout.find_layer(number, 2)
    if pin is None:
        continue
    drawing = layout.layer(number, 0)
    shapes = pya.Region(top_cell.shapes(pin)) - pya.Region(top_cell.shapes(drawing))
    top_cell.shapes(drawing).insert(shapes)
    copied += shapes.count()
print(f"pin shapes drawn on metal: {copied}")

# WRITE THE TOP CELL ALONE
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
result.write(out)
print(f"wrote {out}")

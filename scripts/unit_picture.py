"""Draw a placed database with its standard cells coloured by unit.

usage: openroad -python -no_splash -exit scripts/unit_picture.py ODB PNG [WIDTH]
The unit of a cell is the first component of its instance name, split at '/' or '.'. Cells at the top
level (hold and repair buffers, for the most part) and the cells of units of fewer than SMALL cells are drawn
grey: the clock tree's buffers take the name of the gated net that they drive ("clkbuf_leaf_68_g_lane[0].lane...")
and would otherwise each count as a unit of one cell.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import odb

database_file, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
UNIT = re.compile(r"^([^/.]+)[/.]")
PALETTE = (
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf, 0xaec7e8,
    0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5, 0xc49c94, 0xf7b6d2, 0xdbdb8d, 0x9edae5, 0x393b79, 0x637939,
)
TOP_COLOUR = 0xb4b4b4
SMALL = 50


def unit_of(name):
    match = UNIT.match(name.replace("\\", ""))
    return match.group(1) if match else "top"


if not os.path.isfile(database_file):
    sys.exit(f"no database {database_file}")
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()

# cells by unit, macros
cells = {}
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    rectangle = db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isBlock():
        macros.append(rectangle)
    elif master.isCore() and not master.getType().startswith("CORE_"):
        cells.setdefault(unit_of(instance.getName()), []).append(rectangle)
if not cells or not macros:
    sys.exit(f"no standard cells or no macros in {database_file}")
for unit in [unit for unit in cells if unit != "top" and len(cells[unit]) < SMALL]:
    cells.setdefault("top", []).extend(cells.pop(unit))

drawing = db.Layout()
drawing.dbu = 1.0 / block.getDefUnits()
canvas = drawing.create_cell("picture")
units = sorted((unit for unit in cells if unit != "top"), key=lambda unit: -len(cells[unit]))
if len(units) > len(PALETTE):
    sys.exit(f"{len(units)} units and {len(PALETTE)} colours")
styles = []


def add_layer(colour, dither, line_width=1):
    layer = drawing.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, colour, dither, line_width))
    return layer


for unit in ["top"] + units:
    layer = add_layer(TOP_COLOUR if unit == "top" else PALETTE[units.index(unit)], 0)
    for rectangle in cells[unit]:
        canvas.shapes(layer).insert(rectangle)

macro_layer = add_layer(0x000000, 1, 2)
for rectangle in macros:
    canvas.shapes(macro_layer).insert(rectangle)

# die outline
outline = block.getDieAreaPolygon()
points = [db.Point(point.getX(), point.getY()) for point in outline.getPoints()]
outline_layer = add_layer(0x000000, 1, 2)
canvas.shapes(outline_layer).insert(db.Polygon(points))

# legend in the notch, which holds no cells
# The notch is the empty northeast quarter of the outline's bounding box.
die = db.Polygon(points).bbox()
notch_left = die.left + die.width() // 2 + die.width() // 20
line_height = die.height() // 2 // (len(units) + 3)
swatch = line_height * 6 // 10
text_layer = add_layer(0x000000, 1)
for row, unit in enumerate(["top"] + units):
    top = die.top - (row + 1) * line_height
    layer = drawing.layer(row + 1, 0)
    canvas.shapes(layer).insert(db.Box(notch_left, top, notch_left + swatch, top + swatch))
    label = f"{unit} ({len(cells[unit])})" if unit != "top" else f"top level and units under {SMALL} cells ({len(cells['top'])})"
    text = db.Text(label, db.Trans(notch_left + swatch * 3 // 2, top + swatch // 2))
    text.valign = db.VAlign.VAlignCenter
    canvas.shapes(text_layer).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.active_cellview().layout().assign(drawing)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, colour, dither, line_width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, width * die.height() // die.width())

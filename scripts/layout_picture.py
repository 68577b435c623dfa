#!/usr/bin/env python3
"""Draw a placed DEF as a small PNG: layout_picture.py DEF PNG [WIDTH]."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
macros = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, name + ".lef") for name in (
    "asap7_tech_1x_201209",
    "asap7sc7p5t_28_L_1x_220121a",
    "asap7sc7p5t_28_R_1x_220121a",
    "asap7sc7p5t_28_SL_1x_220121a",
) + macros]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
source = db.Layout()
source.read(definition, options)
top = source.top_cell()

# a flat drawing: die, cells by kind, macros, pins and M9 straps
drawing = db.Layout()
drawing.dbu = source.dbu
canvas = drawing.create_cell("picture")
layers = {kind: drawing.layer(number, 0) for number, kind in enumerate(
    ("die", "logic", "flop", "physical", "macro", "pin", "strap"), start=1)}

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name in macros:
        kind = "macro"
    elif name.startswith(("TAPCELL", "FILLER", "DECAP")):
        kind = "physical"
    elif name.startswith(("SDF", "DFF")):
        kind = "flop"
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(instance.bbox())

for info_name, kind in (("OUTLINE", "die"), ("M4.PIN", "pin"), ("M5.PIN", "pin"), ("M9", "strap")):
    for index in source.layer_indexes():
        if source.get_info(index).name == info_name:
            for shape in top.shapes(index).each():
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    canvas.shapes(layers[kind]).insert(shape.polygon)

styles = {
    "die": (0x000000, 0xffffff, 1),
    "logic": (0x6a8fc8, 0x6a8fc8, 0),
    "flop": (0x2e7d32, 0x2e7d32, 0),
    "physical": (0xb0b0b0, 0xb0b0b0, 0),
    "macro": (0x303030, 0x909090, 0),
    "pin": (0xd00000, 0xd00000, 0),
    "strap": (0xe0a000, 0xe0a000, 1),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(drawing)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
    properties.frame_color, properties.fill_color, properties.dither_pattern = styles[kind]
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, int(width * 2 / 3))

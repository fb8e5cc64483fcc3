import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Drawing layers of the kit (layer, datatype), listed bottom up
LAYERS = {
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
}

# Signal layers dark, the grid layers bright. Metal1 is left out: inside the cells it hides the rest.
COLOURS = {
    "Metal2": 0x2050A0,
    "Metal3": 0x208050,
    "Metal4": 0x806020,
    "Metal5": 0xB03838,
    "TopMetal1": 0xF0D070,
}
MACRO_COLOUR = 0xF0F0F0
BACKGROUND = 0x101018

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=720)
parser.add_argument("--macro", action="append", default=[], help="cell names drawn as outlines")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
if top is None:
    sys.exit(f"routed_image: {arguments.gds} has no single top cell")
box = top.dbbox()
if box.width() <= 0 or box.height() <= 0:
    sys.exit(f"routed_image: {arguments.gds} is empty")

# MACRO OUTLINES
# Drawn on a spare layer of the copy in memory, so that the SRAMs show as boxes over the wiring
outline_layer = layout.layer(db.LayerInfo(255, 0, "macros"))
found = 0
for instance in top.each_inst():
    if instance.cell.name in arguments.macro:
        outline = instance.dbbox()
        top.shapes(outline_layer).insert(db.DPath([outline.p1, db.DPoint(outline.left, outline.top), outline.p2,
                                                   db.DPoint(outline.right, outline.bottom), outline.p1],
                                                  4.0))
        found += 1
if arguments.macro and found == 0:
    sys.exit("routed_image: none of the named macros is placed in the top cell")

view = lay.LayoutView()
view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()

for name, (number, datatype) in LAYERS.items():
    if layout.find_layer(number, datatype) is None:
        sys.exit(f"routed_image: layer {name} ({number}/{datatype}) is missing from {arguments.gds}")
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = COLOURS[name]
    properties.frame_color = COLOURS[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

properties = lay.LayerPropertiesNode()
properties.source = "255/0@1"
properties.fill_color = MACRO_COLOUR
properties.frame_color = MACRO_COLOUR
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

height = int(arguments.width * box.height() / box.width())
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(arguments.image, arguments.width, height)
print(f"routed_image: {arguments.image}, {arguments.width} x {height} pixels, {found} macros outlined")

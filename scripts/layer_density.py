import argparse
import sys

import klayout.db as db

# Drawing layers that the kit's density rules count (layer, datatype)
LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--window", type=float, default=800.0, help="window edge in um")
parser.add_argument("--step", type=float, default=400.0, help="window step in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
if top is None:
    sys.exit(f"layer_density: {arguments.gds} has no single top cell")
die = top.bbox()
die_area = die.area() * layout.dbu * layout.dbu
if die_area <= 0:
    sys.exit(f"layer_density: {arguments.gds} is empty")

window = int(arguments.window / layout.dbu)
step = int(arguments.step / layout.dbu)
print(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
      f"windows {arguments.window:.0f} um at a {arguments.step:.0f} um step")
print(f"{'layer':10} {'global %':>9} {'window min %':>13} {'window max %':>13}")

for name, (number, datatype) in LAYERS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"layer_density: layer {name} ({number}/{datatype}) is missing")
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    global_pct = 100.0 * region.area() * layout.dbu * layout.dbu / die_area

    # WINDOWS
    # Windows that would cross the die edge are pulled back inside it, as the kit's deck does at the border
    ratios = []
    x_starts = list(range(die.left, max(die.right - window, die.left) + 1, step))
    y_starts = list(range(die.bottom, max(die.top - window, die.bottom) + 1, step))
    if x_starts[-1] + window < die.right:
        x_starts.append(die.right - window)
    if y_starts[-1] + window < die.top:
        y_starts.append(die.top - window)
    for x in x_starts:
        for y in y_starts:
            box = db.Box(x, y, min(x + window, die.right), min(y + window, die.top))
            inside = region & db.Region(box)
            ratios.append(100.0 * inside.area() / box.area())
    print(f"{name:10} {global_pct:9.1f} {min(ratios):13.1f} {max(ratios):13.1f}")

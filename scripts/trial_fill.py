import argparse
import os
import sys
import time

import klayout.db as db

FILLER = 22
NOFILL = 23
SLIT = 24
PIN = 2
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
MACRO_PREFIX = "RM_IHPSG13_"
UNFILLED = [("GatPoly", 5)]

SQUARES = [(4.5, 4.5, 5.1, 5.1), (2.4, 2.4, 3.0, 3.0), (1.0, 1.0, 1.5, 1.5)]

# FILL LAYERS
# Patterns are (width, height, pitch x, pitch y) in um, filled largest first into what the last one left.
# Keep-out is the kit's least fill space to drawn shapes of the layer, and trans_keepout its space to TRANS.
# The metal squares lie far closer than the kit's filler script places them. At the script's
# spacing Metal1 to Metal5 stayed 3 to 7 points under the 35% minimum.
# GatPoly is not filled, since the block already holds 21.6% against a minimum of 15%.
LAYERS = [
    {"name": "Activ", "layer": 1, "keepout": 1.1, "trans_keepout": 1.0, "cells": "all",
     "patterns": [(4.5, 4.5, 5.0, 5.0), (1.5, 1.5, 2.0, 2.0)]},
    {"name": "Metal1", "layer": 8, "keepout": 0.42, "trans_keepout": 1.0, "cells": "macros",
     "patterns": SQUARES},
    {"name": "Metal2", "layer": 10, "keepout": 0.42, "trans_keepout": 1.0, "cells": "macros",
     "patterns": SQUARES},
    {"name": "Metal3", "layer": 30, "keepout": 0.42, "trans_keepout": 1.0, "cells": "macros",
     "patterns": SQUARES},
    {"name": "Metal4", "layer": 50, "keepout": 0.42, "trans_keepout": 1.0, "cells": "macros",
     "patterns": SQUARES},
    {"name": "Metal5", "layer": 67, "keepout": 0.42, "trans_keepout": 1.0, "cells": None,
     "patterns": SQUARES},
    {"name": "TopMetal1", "layer": 126, "keepout": 3.0, "trans_keepout": 4.9, "cells": None,
     "patterns": [(5.0, 10.0, 8.05, 13.05)]},
    {"name": "TopMetal2", "layer": 134, "keepout": 3.0, "trans_keepout": 4.9, "cells": None,
     "patterns": [(5.0, 10.0, 8.05, 13.05)]},
]


def fail(message):
    print(f"trial_fill: {message}", file=sys.stderr)
    sys.exit(1)


def dbu(value, layout):
    return int(round(value / layout.dbu))


def drawn(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def cell_outlines(top, which):
    outlines = db.Region()
    for instance in top.each_inst():
        if which == "all" or instance.cell.name.startswith(MACRO_PREFIX):
            outlines.insert(instance.bbox())
    outlines.merge()
    return outlines


def window_boxes(die, size, step):
    starts = []
    for low, high in ((die.left, die.right), (die.bottom, die.top)):
        axis = list(range(low, max(high - size, low) + 1, step))
        if axis[-1] + size < high:
            axis.append(high - size)
        starts.append(axis)
    return [db.Box(x, y, min(x + size, die.right), min(y + size, die.top)) for x in starts[0] for y in starts[1]]


def density(region, die, windows):
    ratios = [100.0 * (region & db.Region(window)).area() / window.area() for window in windows]
    return 100.0 * region.area() / die.area(), min(ratios), max(ratios)


def fill_layer(layout, top, spec, drawing, outlines):
    die = top.bbox()
    number = spec["layer"]
    keepout = dbu(spec["keepout"], layout)

    # KEEP-OUT
    # Activ stays off every cell's bounding box, since sign-off allows no device layer over a cell.
    # Metal1 to Metal4 stay off the SRAMs, whose LEFs obstruct those layers.
    blocked = drawing.dup()
    for datatype in (PIN, FILLER, NOFILL, SLIT):
        blocked += drawn(layout, top, number, datatype)
    blocked = blocked.sized(keepout)
    blocked += drawn(layout, top, *TRANS).sized(dbu(spec["trans_keepout"], layout))
    if number != 1:
        blocked += drawn(layout, top, *NO_METAL_FILL)
    if spec["cells"]:
        blocked += outlines[spec["cells"]].sized(keepout)

    # Fill keeps its spacing from the die edge too, since the chip's wires may run along it.
    free = db.Region(die).sized(-keepout) - blocked

    # PATTERNS
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    scratch_top = scratch.create_cell("FILL")
    scratch_layer = scratch.layer(number, FILLER)
    origin = db.Point(die.left + keepout, die.bottom + keepout)
    for width, height, pitch_x, pitch_y in spec["patterns"]:
        box = db.Box(0, 0, dbu(width, layout), dbu(height, layout))
        pattern = scratch.create_cell(f"{spec['name']}_{width}")
        pattern.shapes(scratch_layer).insert(box)
        parts, untouched = db.Region(), db.Region()
        margin = db.Vector(dbu(pitch_x - width, layout), dbu(pitch_y - height, layout))
        scratch_top.fill_region(free, pattern.cell_index(), box,
                                db.Vector(dbu(pitch_x, layout), 0), db.Vector(0, dbu(pitch_y, layout)),
                                origin, parts, margin, untouched)
        free = parts + untouched

    # Fill goes into the top cell as flat boxes, since sign-off takes it there and wants no new cells.
    fill = db.Region()
    fill.insert(scratch_top.begin_shapes_rec(scratch_layer))
    top.shapes(layout.layer(number, FILLER)).insert(fill)
    return fill


def main():
    parser = argparse.ArgumentParser(description="Trial metal and Activ fill on a copy of a block's GDS")
    parser.add_argument("gds", help="unfilled GDS of the block")
    parser.add_argument("output", help="filled copy, under the repository's build folder")
    parser.add_argument("--top", default="siaya_cr")
    parser.add_argument("--layers", default=",".join(spec["name"] for spec in LAYERS))
    parser.add_argument("--window", type=float, default=800.0, help="density window edge in um")
    parser.add_argument("--step", type=float, default=400.0, help="density window step in um")
    arguments = parser.parse_args()

    # PATHS
    repository = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
    build = os.path.realpath(os.path.join(repository, "build"))
    output = os.path.realpath(arguments.output)
    if not os.path.isfile(arguments.gds):
        fail(f"no input GDS {arguments.gds}")
    if not os.path.isdir(build):
        fail(f"no build folder {build}")
    if os.path.commonpath([build, output]) != build:
        fail(f"{arguments.output} is not under {build}")
    if output == os.path.realpath(arguments.gds):
        fail("the output would overwrite the input")
    names = arguments.layers.split(",")
    unknown = set(names) - {spec["name"] for spec in LAYERS}
    if unknown:
        fail(f"unknown layers {', '.join(sorted(unknown))}")

    # READ
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.top:
        fail(f"{arguments.gds} has top cells {[cell.name for cell in tops]}, expected {arguments.top} alone")
    top = tops[0]
    for spec in LAYERS:
        index = layout.find_layer(spec["layer"], FILLER)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            fail(f"{arguments.gds} already holds {spec['name']} fill")
    outlines = {"all": cell_outlines(top, "all"), "macros": cell_outlines(top, "macros")}
    die = top.bbox()
    print(f"read {arguments.gds}, die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{time.time() - start:.0f} s")

    windows = window_boxes(die, dbu(arguments.window, layout), dbu(arguments.step, layout))

    # FILL
    table = []
    for spec in LAYERS:
        if spec["name"] not in names:
            continue
        step = time.time()
        drawing = drawn(layout, top, spec["layer"], 0)
        drawing.merge()
        fill = fill_layer(layout, top, spec, drawing, outlines)
        if fill.is_empty():
            fail(f"no {spec['name']} fill placed")
        print(f"{spec['name']:10} {fill.count():9d} boxes  {time.time() - step:4.0f} s", flush=True)
        table.append((spec["name"], density(drawing, die, windows), density(drawing + fill, die, windows)))

    # UNFILLED LAYERS
    for name, number in UNFILLED:
        drawing = drawn(layout, top, number, 0)
        drawing.merge()
        table.insert(1, (name, density(drawing, die, windows), density(drawing, die, windows)))

    # DENSITY
    print(f"\ndensity in %, windows of {arguments.window:.0f} um at a {arguments.step:.0f} um step, "
          f"{len(windows)} windows")
    print(f"{'layer':10} {'before':>7} {'min':>6} {'max':>6} {'after':>7} {'min':>6} {'max':>6}")
    for name, before, after in table:
        print(f"{name:10} {before[0]:7.1f} {before[1]:6.1f} {before[2]:6.1f} "
              f"{after[0]:7.1f} {after[1]:6.1f} {after[2]:6.1f}")

    # WRITE
    os.makedirs(os.path.dirname(output), exist_ok=True)
    partial = output + ".partial"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    try:
        layout.write(partial, options)
    except RuntimeError as error:
        fail(f"cannot write {partial}: {error}")
    os.replace(partial, output)
    print(f"wrote {arguments.output}, {time.time() - start:.0f} s in all")


if __name__ == "__main__":
    main()

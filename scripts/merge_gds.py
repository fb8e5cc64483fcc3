"""Streams the finished DEF to GDS with the kit's cell layouts in place of the LEF abstracts.

The run stops when a cell of the DEF finds no layout, when a via layer comes out empty (vias lost to a LEF
that was not read), or when the top cell is not the design. Pin shapes on a metal's pin datatype are
copied to its drawing datatype where the drawn metal does not already cover them, so that the deck sees
metal under every pin.
"""
import argparse
import re
import sys

import klayout.db as db

# Signals route on Metal1 to Metal5, so each of these cut layers must hold vias
ROUTED_VIAS = ("Via1", "Via2", "Via3", "Via4")


def read_map(path):
    """(drawing, pin) GDS layer pairs of each routing layer, and the GDS layer of each via."""
    drawing, pin, vias = {}, {}, {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#") or not words[2].isdigit():
            continue
        name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if "NET" in purposes:
            drawing[name] = (number, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            pin[name] = (number, datatype)
        elif purposes == ["VIA"]:
            vias[name] = (number, datatype)
    metals = {name: (drawing[name], pin[name]) for name in drawing if name in pin}
    return metals, vias


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    return {match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True, help="design name, the top cell")
    parser.add_argument("--map", required=True, help="layer map of the DEF's layers and purposes")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS files with the cell layouts")
    args = parser.parse_args()
    metals, vias = read_map(args.map)

    # CELL LAYOUTS
    known = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        known.update(cell.name for cell in library.each_cell())
    missing = sorted(def_masters(args.def_file) - known)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells of the DEF: {' '.join(missing[:10])}")

    # DEF WITH THE CELLS' OWN LAYOUTS
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.cells
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"merge_gds: top cells {tops}, expected {args.top}")
    top = layout.top_cell()

    # VIAS
    for name in ROUTED_VIAS:
        index = layout.find_layer(*vias[name])
        if index is None or top.begin_shapes_rec(index).at_end():
            sys.exit(f"merge_gds: no shapes on {name}; were the LEFs read?")

    # PINS ON DRAWN METAL
    copied = 0
    for name, (drawing, pin) in sorted(metals.items()):
        pin_index = layout.find_layer(*pin)
        if pin_index is None:
            continue
        drawn_index = layout.layer(*drawing)
        pins = db.Region(top.shapes(pin_index))
        bare = pins - db.Region(top.begin_shapes_rec(drawn_index))
        if not bare.is_empty():
            top.shapes(drawn_index).insert(bare)
            copied += bare.count()
    layout.write(args.gds_file)
    print(f"merge_gds: {args.gds_file}, top {args.top}, {len(known)} cell layouts read, "
          f"{copied} pin shapes copied to drawn metal")


if __name__ == "__main__":
    main()

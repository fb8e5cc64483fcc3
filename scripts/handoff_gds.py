#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

from lef_abstract import LefError, read_macro

TOLERANCE = 1   # database units


def fail(message):
    print(f"CHECK FAIL: {message}")
    sys.exit(1)


def read_layers(path):
    """GDS (layer, datatype) of each metal's pin shapes and pin labels, from the flow's layer map."""
    pins, labels = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#") or not words[2].isdigit():
            continue
        number, datatype = int(words[2]), int(words[3])
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (number, datatype)
        elif words[1] == "PIN,LEFPIN":
            pins[words[0]] = (number, datatype)
    return pins, labels


def read_placement(path, instance):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"no placement of the block: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    match = re.search(rf"^\s*- {re.escape(instance)} (\S+) \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                      text, re.M)
    if not units or not match:
        fail(f"{path} does not place {instance}")
    scale = float(units.group(1))
    return match.group(1), float(match.group(2)) / scale, float(match.group(3)) / scale, match.group(4)


def netlist_masters(path):
    text = open(path).read()
    module = re.search(r"^module (\w+)", text, re.M)
    masters = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    masters -= {"module", "input", "output", "inout", "wire", "assign"}
    return module.group(1) if module else None, masters


def main():
    parser = argparse.ArgumentParser(description="Block GDS placed in a top cell and compared with its LEF")
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--placement", required=True, help="DEF of the top floorplan that places the block")
    parser.add_argument("--map", required=True, help="layer map of the flow")
    parser.add_argument("--netlist", required=True, help="block netlist, for the cells the GDS must hold")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--out", required=True, help="GDS of the top cell")
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef)
    except (LefError, OSError) as error:
        fail(str(error))
    if macro.unread_shapes:
        fail(f"{args.lef} has {macro.unread_shapes} polygon or via shapes, which this check cannot compare")
    pin_layers, label_layers = read_layers(args.map)
    master, place_x, place_y, orient = read_placement(args.placement, args.instance)
    if master != macro.name:
        fail(f"{args.instance} is a {master}, the LEF holds {macro.name}")
    if orient != "N":
        fail(f"{args.instance} is placed {orient}; only N is compared")
    faults = []

    # CELL LAYOUTS
    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro.name]:
        fail(f"top cells {tops} in {args.gds}, expected {macro.name}")
    block = layout.cell(macro.name)
    module, masters = netlist_masters(args.netlist)
    if module != macro.name or not masters:
        fail(f"{args.netlist} holds no module {macro.name} with instances")
    children = {layout.cell(index).name: layout.cell(index) for index in block.each_child_cell()}
    missing = sorted(masters - set(children))
    empty = sorted(name for name in masters & set(children) if children[name].bbox().empty())
    if missing:
        faults.append(f"{len(missing)} cells of the netlist have no layout in the GDS: {' '.join(missing[:8])}")
    if empty:
        faults.append(f"{len(empty)} cells of the netlist are empty in the GDS: {' '.join(empty[:8])}")
    active = layout.find_layer(1, 0)
    with_devices = sum(1 for name in masters & set(children)
                       if active is not None and not children[name].begin_shapes_rec(active).at_end())
    print(f"cells: {len(masters)} masters in the netlist, {len(children)} cells under {macro.name}, "
          f"{with_devices} with Activ, {len(missing)} missing, {len(empty)} empty")

    # TOP CELL
    top = layout.create_cell(f"{macro.name}_top")
    offset = db.Vector(round(place_x / dbu), round(place_y / dbu))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(offset)))
    layout.write(args.out)
    placed = top.bbox()

    # OUTLINE
    width, height = (round(value / dbu) for value in macro.size)
    origin = db.Point(round(macro.origin[0] / dbu), round(macro.origin[1] / dbu))
    outline = db.Box(-origin.x, -origin.y, width - origin.x, height - origin.y).moved(offset)
    gaps = [abs(a - b) for a, b in zip((placed.left, placed.bottom, placed.right, placed.top),
                                         (outline.left, outline.bottom, outline.right, outline.top))]
    print(f"outline: LEF {outline.to_dtype(dbu)}, GDS {placed.to_dtype(dbu)} in the top cell")
    if max(gaps) > TOLERANCE:
        faults.append(f"the GDS's bounding box {placed.to_dtype(dbu)} differs from the LEF's outline "
                      f"{outline.to_dtype(dbu)} by up to {max(gaps) * dbu:.3f} um")

    # PIN SHAPES AND LABELS
    # The block's own pins lie in its cell; its cells' pins below it are not the block's
    moved = db.Trans(offset)
    gds_pins = {}
    gds_labels = {}
    for layer_name, spec in pin_layers.items():
        index = layout.find_layer(*spec)
        if index is not None:
            gds_pins[layer_name] = [shape.bbox().transformed(moved) for shape in block.shapes(index).each()
                                    if not shape.is_text()]
    for layer_name, spec in label_layers.items():
        index = layout.find_layer(*spec)
        if index is None:
            continue
        for shape in block.shapes(index).each(db.Shapes.STexts):
            text = shape.text.transformed(moved)
            gds_labels.setdefault(layer_name, []).append((text.string, text.x, text.y))

    matched = {layer_name: set() for layer_name in gds_pins}
    lef_shapes = 0
    for pin in macro.pins.values():
        for layer_name, x1, y1, x2, y2 in pin.shapes:
            lef_shapes += 1
            box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)).moved(offset - origin)
            found = [number for number, shape in enumerate(gds_pins.get(layer_name, []))
                     if max(abs(shape.left - box.left), abs(shape.bottom - box.bottom),
                            abs(shape.right - box.right), abs(shape.top - box.top)) <= TOLERANCE]
            if not found:
                faults.append(f"pin {pin.name}: no GDS pin shape on {layer_name} at {box.to_dtype(dbu)}")
            matched.setdefault(layer_name, set()).update(found)
        boxes = [(layer_name, db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu),
                                     round(y2 / dbu)).moved(offset - origin))
                 for layer_name, x1, y1, x2, y2 in pin.shapes]
        labelled = [(layer_name, x, y) for layer_name, texts in gds_labels.items()
                    for name, x, y in texts if name == pin.name]
        if not labelled:
            faults.append(f"pin {pin.name}: no label in the GDS")
        for layer_name, x, y in labelled:
            if not any(layer == layer_name and box.contains(db.Point(x, y)) for layer, box in boxes):
                faults.append(f"pin {pin.name}: label on {layer_name} at ({x * dbu:.3f}, {y * dbu:.3f}) "
                              f"lies on none of its LEF shapes")

    extra = [(layer_name, gds_pins[layer_name][number]) for layer_name in gds_pins
             for number in range(len(gds_pins[layer_name])) if number not in matched.get(layer_name, set())]
    for layer_name, shape in extra[:10]:
        faults.append(f"GDS pin shape on {layer_name} at {shape.to_dtype(dbu)} has no LEF pin shape")
    unknown = sorted({name for texts in gds_labels.values() for name, _, _ in texts} - set(macro.pins))
    if unknown:
        faults.append(f"{len(unknown)} GDS labels name no LEF pin: {' '.join(unknown[:8])}")
    labels = sum(len(texts) for texts in gds_labels.values())
    gds_shapes = sum(len(shapes) for shapes in gds_pins.values())
    print(f"pins: {len(macro.pins)} LEF pins with {lef_shapes} shapes, {gds_shapes} GDS pin shapes, "
          f"{labels} GDS labels")

    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} differences between {args.gds} and {args.lef}")
    print(f"GDS PASS: {macro.name} at ({place_x:.2f}, {place_y:.2f}) in {args.out}, outline and "
          f"{len(macro.pins)} pins agree with the LEF")


if __name__ == "__main__":
    main()

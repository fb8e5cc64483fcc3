#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

import numpy as np

from layout_image import write_png
from spare_map import DIGITS, die_area
from spare_reach import MACRO_PREFIX, SPARE_NAME, InputError, classify, plain, read_components, read_lef_sizes

STDCELL_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEFS = "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef"
CHANGE_KINDS = ("spare", "stand-in", "rewired", "rerouted", "clock", "opened")
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

BACKGROUND = (16, 16, 24)
DIE_EDGE = (110, 110, 130)
MACRO_EDGE = (245, 215, 150)
CLUSTER = (175, 175, 185)
USED_SPARE = (255, 255, 255)
ZOOM_EDGE = (200, 200, 210)
LABEL = (235, 235, 235)
CELL_FILL = (46, 46, 58)
LAYER_COLOURS = {
    "Metal1": (150, 150, 150),
    "Metal2": (60, 140, 255),
    "Metal3": (60, 220, 90),
    "Metal4": (255, 170, 40),
    "Metal5": (255, 60, 150),
    "TopMetal1": (240, 220, 120),
    "TopMetal2": (200, 120, 255),
}
OTHER_LAYER = (255, 255, 255)
BLOCK = 6
SEPARATOR = 8

# 3 x 5 letters for the legend
LETTERS = dict(DIGITS, **{
    "A": "010101111101101", "C": "111100100100111", "D": "110101101101110", "E": "111100111100111",
    "H": "101101111101101", "L": "100100100100111", "M": "101111111101101", "O": "111101101101111",
    "P": "111101111100100", "R": "110101110101101", "S": "111100111001111", "T": "111010010010010",
    "U": "101101101101111", " ": "000000000000000",
})


# INPUTS

def default_lefs():
    flow, kit = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow or not kit:
        raise InputError("no --lef given and FLOW_HOME or PDK_ROOT is not set")
    srams = sorted(glob.glob(os.path.join(kit, SRAM_LEFS)))
    if not srams:
        raise InputError(f"no SRAM LEF matches {os.path.join(kit, SRAM_LEFS)}")
    return [os.path.join(flow, STDCELL_LEF)] + srams


def read_changes(path):
    spares, nets = {}, {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in CHANGE_KINDS:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        if words[0] == "spare":
            found = [word for word in words[1:] if SPARE_NAME.fullmatch(word)]
            if len(found) != 1:
                raise InputError(f"{path}:{number}: no single spare instance in '{line.strip()}'")
            spares.setdefault(found[0], number)
        elif words[0] == "rerouted":
            if len(words) != 2:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            nets.setdefault(plain(words[1]), words[1])
    if not nets:
        raise InputError(f"{path} names no rerouted net")
    return list(spares), nets


def def_units(path):
    with open(path) as handle:
        header = handle.read(1 << 20)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    return float(units.group(1))


def net_statements(path, wanted):
    found = {}
    declared, count = None, 0
    current, name = None, None
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*NETS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            tokens = line.split()
            if current is None and tokens[:2] == ["END", "NETS"]:
                break
            for token in tokens:
                if current is None:
                    if token != "-":
                        raise InputError(f"{path}: cannot read '{line.strip()}' in NETS")
                    current, name = [], None
                elif token == ";":
                    count += 1
                    if name in wanted:
                        found[name] = current
                    current = None
                elif name is None:
                    name = plain(token)
                elif name in wanted:
                    current.append(token)
        else:
            if declared is None:
                raise InputError(f"{path} has no NETS section")
            raise InputError(f"{path}: NETS has no END NETS")
    if count != declared:
        raise InputError(f"{path}: NETS declares {declared} nets, {count} were read")
    return found


def coordinate(text, previous, net, path):
    if text == "*":
        if previous is None:
            raise InputError(f"{path}: net {net} repeats a coordinate before giving one")
        return previous
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}: net {net} has '{text}' where a coordinate belongs")


def route_shapes(tokens, units, net, path):
    wires, patches = [], []
    layer, last, index = None, None, 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            layer, last = None, None
            if tokens[index + 1:index + 2] and tokens[index + 1] in ROUTE_STARTS:
                if index + 2 >= len(tokens):
                    raise InputError(f"{path}: net {net} ends after {tokens[index + 1]}")
                layer = tokens[index + 2]
                index += 3
            else:
                index += 1
        elif layer is None:
            index += 1
        elif token == "NEW":
            if index + 1 >= len(tokens):
                raise InputError(f"{path}: net {net} ends after NEW")
            layer, last = tokens[index + 1], None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            if last is None or tokens[index + 1:index + 2] != ["("] or tokens[index + 6:index + 7] != [")"]:
                raise InputError(f"{path}: net {net} has a RECT that cannot be read")
            low_x, low_y, high_x, high_y = [coordinate(text, None, net, path) for text in tokens[index + 2:index + 6]]
            patches.append((layer, (last[0] + low_x) / units, (last[1] + low_y) / units,
                            (last[0] + high_x) / units, (last[1] + high_y) / units))
            index += 7
        elif token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            start = index + 1 if virtual else index
            try:
                end = tokens.index(")", start)
            except ValueError:
                end = -1
            if tokens[start:start + 1] != ["("] or end - start not in (3, 4):
                raise InputError(f"{path}: net {net} has a point that cannot be read near "
                                 f"'{' '.join(tokens[index:index + 5])}'")
            x = coordinate(tokens[start + 1], last[0] if last else None, net, path)
            y = coordinate(tokens[start + 2], last[1] if last else None, net, path)
            if last is not None and not virtual:
                wires.append((layer, last[0] / units, last[1] / units, x / units, y / units))
            last = (x, y)
            index = end + 1
        else:
            # Via name: no wire of its own, and a point after it stays on the layer of its NEW
            index += 1
    return wires, patches


# DRAWING

class Panel:
    def __init__(self, image, top, view, width, height):
        self.image, self.top = image, top
        self.view, self.width, self.height = view, width, height
        self.scale = width / (view[2] - view[0])

    def columns(self, x):
        return np.floor((np.asarray(x, dtype=float) - self.view[0]) * self.scale).astype(int)

    def rows(self, y):
        return self.height - 1 - np.floor((np.asarray(y, dtype=float) - self.view[1]) * self.scale).astype(int)

    def fill(self, left, top, right, bottom, colour):
        left, right = max(left, 0), min(right, self.width - 1)
        top, bottom = max(top, 0), min(bottom, self.height - 1)
        if left <= right and top <= bottom:
            self.image[self.top + top:self.top + bottom + 1, left:right + 1] = colour

    def outline(self, box, colour, thickness=1):
        left, right = int(self.columns(box[0])), int(self.columns(box[2]))
        top, bottom = int(self.rows(box[3])), int(self.rows(box[1]))
        for step in range(thickness):
            self.fill(left + step, top + step, right - step, top + step, colour)
            self.fill(left + step, bottom - step, right - step, bottom - step, colour)
            self.fill(left + step, top + step, left + step, bottom - step, colour)
            self.fill(right - step, top + step, right - step, bottom - step, colour)

    def ring(self, x, y, size, colour):
        column, row = int(self.columns(x)), int(self.rows(y))
        half = size // 2
        for left, top, right, bottom in ((-half, -half, half, -half + 1), (-half, half - 1, half, half),
                                          (-half, -half, -half + 1, half), (half - 1, -half, half, half)):
            self.fill(column + left, row + top, column + right, row + bottom, colour)

    def line(self, x0, y0, x1, y1, colour, thickness):
        column0, row0 = int(self.columns(x0)), int(self.rows(y0))
        column1, row1 = int(self.columns(x1)), int(self.rows(y1))
        steps = max(abs(column1 - column0), abs(row1 - row0)) + 1
        columns = np.linspace(column0, column1, steps).round().astype(int)
        rows = np.linspace(row0, row1, steps).round().astype(int)
        low = -(thickness // 2)
        for offset_row in range(low, low + thickness):
            for offset_column in range(low, low + thickness):
                inside_columns = columns + offset_column
                inside_rows = rows + offset_row
                inside = ((inside_columns >= 0) & (inside_columns < self.width)
                          & (inside_rows >= 0) & (inside_rows < self.height))
                self.image[self.top + inside_rows[inside], inside_columns[inside]] = colour

    def text(self, column, row, words, colour, size=2):
        for character in words:
            for bit, value in enumerate(LETTERS[character]):
                if value == "1":
                    top = row + (bit // 3) * size
                    left = column + (bit % 3) * size
                    self.fill(left, top, left + size - 1, top + size - 1, colour)
            column += 4 * size


def draw_density(panel, boxes):
    centres = (boxes[:, :2] + boxes[:, 2:]) / 2
    columns, rows = panel.columns(centres[:, 0]), panel.rows(centres[:, 1])
    inside = (columns >= 0) & (columns < panel.width) & (rows >= 0) & (rows < panel.height)
    area = (boxes[inside, 2] - boxes[inside, 0]) * (boxes[inside, 3] - boxes[inside, 1])
    coverage = np.zeros((panel.height // BLOCK + 1, panel.width // BLOCK + 1))
    np.add.at(coverage, (rows[inside] // BLOCK, columns[inside] // BLOCK), area)
    coverage /= (BLOCK / panel.scale) ** 2
    level = np.kron(np.clip(coverage, 0, 1), np.ones((BLOCK, BLOCK)))[:panel.height, :panel.width]
    occupied = level > 0
    grey = (BACKGROUND[0] + 14 + 56 * level).astype(np.uint8)
    region = panel.image[panel.top:panel.top + panel.height]
    for channel in range(3):
        region[..., channel][occupied] = grey[occupied]


def draw_cells(panel, boxes):
    view = panel.view
    inside = (boxes[:, 2] > view[0]) & (boxes[:, 0] < view[2]) & (boxes[:, 3] > view[1]) & (boxes[:, 1] < view[3])
    for box in boxes[inside]:
        left, right = int(panel.columns(box[0])), int(panel.columns(box[2])) - 1
        top, bottom = int(panel.rows(box[3])) + 1, int(panel.rows(box[1]))
        panel.fill(left, top, max(left, right), max(top, bottom), CELL_FILL)


def draw_panel(panel, base, die, wires, patches, used, thickness, mark):
    panel.image[panel.top:panel.top + panel.height] = BACKGROUND

    # CELLS
    if panel.scale < 1.5:
        draw_density(panel, base["logic"])
    else:
        draw_cells(panel, base["logic"])

    # DIE, MACROS AND CLUSTERS
    panel.outline(die, DIE_EDGE)
    for box in base["macros"]:
        panel.outline(box, MACRO_EDGE, 2)
    for x, y in base["clusters"]:
        column, row = int(panel.columns(x)), int(panel.rows(y))
        panel.fill(column - 3, row - 3, column + 3, row + 3, (0, 0, 0))
        panel.fill(column - 2, row - 2, column + 2, row + 2, CLUSTER)

    # REROUTED NETS
    rank = {layer: position for position, layer in enumerate(LAYER_COLOURS)}
    for layer, left, bottom, right, top in sorted(patches, key=lambda shape: rank.get(shape[0], len(rank))):
        colour = LAYER_COLOURS.get(layer, OTHER_LAYER)
        panel.fill(int(panel.columns(left)), int(panel.rows(top)), int(panel.columns(right)),
                   int(panel.rows(bottom)), colour)
    for layer, x0, y0, x1, y1 in sorted(wires, key=lambda shape: rank.get(shape[0], len(rank))):
        panel.line(x0, y0, x1, y1, LAYER_COLOURS.get(layer, OTHER_LAYER), thickness)

    # USED SPARES
    for x, y in used:
        panel.ring(x, y, mark, (0, 0, 0))
        panel.ring(x, y, mark - 2, USED_SPARE)


def draw_legend(panel, layers):
    entries = [(LAYER_COLOURS[layer], layer.upper().replace("TOPMETAL", "TM"), "wire")
               for layer in LAYER_COLOURS if layer in layers]
    if any(layer not in LAYER_COLOURS for layer in layers):
        entries.append((OTHER_LAYER, "OTHER", "wire"))
    entries += [(USED_SPARE, "USED SPARE", "ring"), (CLUSTER, "SPARE CLUSTER", "square"), (MACRO_EDGE, "MACRO", "box")]
    width = 30 + 8 * max(len(label) for _, label, _ in entries)
    height = 10 + 16 * len(entries)
    left, top = panel.width - width - 10, 10
    panel.fill(left, top, left + width, top + height, (0, 0, 0))
    for position, (colour, label, kind) in enumerate(entries):
        row = top + 8 + 16 * position
        if kind == "wire":
            panel.fill(left + 6, row + 3, left + 20, row + 6, colour)
        elif kind == "ring":
            panel.fill(left + 9, row, left + 17, row + 8, colour)
            panel.fill(left + 11, row + 2, left + 15, row + 6, (0, 0, 0))
        elif kind == "square":
            panel.fill(left + 10, row + 1, left + 16, row + 7, (60, 60, 70))
            panel.fill(left + 11, row + 2, left + 15, row + 6, colour)
        else:
            panel.fill(left + 6, row, left + 20, row + 9, colour)
            panel.fill(left + 8, row + 2, left + 18, row + 7, (0, 0, 0))
        panel.text(left + 26, row, label, LABEL)


def zoom_view(shapes, width, limit):
    left = min(min(shape[1], shape[3]) for shape in shapes)
    right = max(max(shape[1], shape[3]) for shape in shapes)
    bottom = min(min(shape[2], shape[4]) for shape in shapes)
    top = max(max(shape[2], shape[4]) for shape in shapes)
    margin = max(20.0, 0.08 * max(right - left, top - bottom))
    left, right, bottom, top = left - margin, right + margin, bottom - margin, top + margin
    scale = min(width / (right - left), limit / (top - bottom))
    height = int(math.ceil((top - bottom) * scale))
    middle = (left + right) / 2
    return (middle - width / scale / 2, bottom, middle + width / scale / 2, bottom + height / scale), height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("changes")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append",
                        help="default: the standard cell LEF under FLOW_HOME and the SRAM LEFs under PDK_ROOT")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--no-zoom", action="store_true", help="leave out the panel on the rerouted nets")
    args = parser.parse_args()
    if args.width < 200:
        raise InputError("the width must be 200 pixels or more")
    for path in [args.start_def, args.eco_def, args.changes] + (args.lef or []):
        if not os.path.isfile(path):
            raise InputError(f"{path} does not exist")

    # CHANGES
    used_names, nets = read_changes(args.changes)

    # PLACEMENT
    sizes = read_lef_sizes(args.lef or default_lefs())
    die = die_area(args.start_def)
    if die != die_area(args.eco_def):
        raise InputError(f"{args.start_def} and {args.eco_def} have different die areas")
    start_names, start_masters, start_boxes = read_components(args.start_def, sizes)
    spares, logic = classify(start_names, start_masters, args.start_def)
    clusters = {}
    centres = (start_boxes[:, :2] + start_boxes[:, 2:]) / 2
    for placed in spares.values():
        for index, cluster in placed:
            clusters.setdefault(cluster, []).append(centres[index])
    base = {
        "logic": start_boxes[logic],
        "macros": [start_boxes[index] for index, master in enumerate(start_masters) if master.startswith(MACRO_PREFIX)],
        "clusters": [np.mean(members, axis=0) for _, members in sorted(clusters.items())],
    }

    # USED SPARES
    start_spares = {start_names[index]: start_boxes[index] for placed in spares.values() for index, _ in placed}
    eco_names, _, eco_boxes = read_components(args.eco_def, sizes)
    eco_places = dict(zip(eco_names, eco_boxes))
    used = []
    for name in used_names:
        if name not in eco_places:
            raise InputError(f"{args.changes} uses spare {name}, which {args.eco_def} does not place")
        if name not in start_spares:
            raise InputError(f"{args.changes} uses spare {name}, which is no spare in {args.start_def}")
        if not np.allclose(start_spares[name], eco_places[name]):
            raise InputError(f"spare {name} sits elsewhere in {args.eco_def} than in {args.start_def}")
        used.append(tuple((eco_places[name][:2] + eco_places[name][2:]) / 2))

    # ROUTES
    units = def_units(args.eco_def)
    statements = net_statements(args.eco_def, set(nets))
    missing = [nets[name] for name in nets if name not in statements]
    if missing:
        listed = ", ".join(missing[:5])
        raise InputError(f"{args.eco_def} has no net {listed}{' and more' if len(missing) > 5 else ''} "
                         f"({len(missing)} of the {len(nets)} rerouted nets in {args.changes})")
    wires, patches, unrouted = [], [], []
    for name in nets:
        net_wires, net_patches = route_shapes(statements[name], units, nets[name], args.eco_def)
        if not net_wires and not net_patches:
            unrouted.append(nets[name])
        wires += net_wires
        patches += net_patches
    if not wires and not patches:
        raise InputError(f"{args.eco_def} holds no routing for any of the {len(nets)} rerouted nets")
    length = sum(math.hypot(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in wires)
    layers = {shape[0] for shape in wires + patches}

    # PICTURE
    width = args.width
    full_height = int(round((die[3] - die[1]) * width / (die[2] - die[0])))
    panels = [(die, full_height)]
    if not args.no_zoom:
        view, zoom_height = zoom_view(wires + patches, width, full_height)
        panels.append((view, zoom_height))
    height = sum(panel_height for _, panel_height in panels) + SEPARATOR * (len(panels) - 1)
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:] = (60, 60, 70)
    top = 0
    drawn = []
    for position, (view, panel_height) in enumerate(panels):
        panel = Panel(image, top, view, width, panel_height)
        draw_panel(panel, base, die, wires, patches, used, 2 if position == 0 else 3, 9 if position == 0 else 13)
        drawn.append(panel)
        top += panel_height + SEPARATOR
    if len(drawn) > 1:
        drawn[0].outline(drawn[1].view, ZOOM_EDGE)
    draw_legend(drawn[0], layers)
    write_png(args.png_file, image)

    routed = len(nets) - len(unrouted)
    note = f", without routing: {', '.join(unrouted)}" if unrouted else ""
    print(f"eco image: {args.png_file}, {width} x {height} pixels, {routed} of {len(nets)} rerouted nets drawn, "
          f"{length:.1f} um routed, {len(used)} spares used{note}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"eco image: FAIL, {error}")
        sys.exit(1)
    except OSError as error:
        print(f"eco image: FAIL, {error.filename}: {error.strerror}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np

from layout_image import write_png
from spare_reach import (AXIL_MARKER, InputError, classify, nearest, read_components, read_lef_sizes,
                         scopes_with_defaults, served_by)

BACKGROUND = (16, 16, 24)
DIE_EDGE = (110, 110, 130)
MACRO_FILL = (150, 110, 70)
MACRO_EDGE = (245, 215, 150)
FULL_CLUSTER = (60, 220, 120)
PARTIAL_CLUSTER = (255, 150, 40)
AXIL_RING = (230, 90, 230)
LABEL = (235, 235, 235)
DIAMOND = (70, 130, 210)
OUT_OF_REACH = (200, 40, 40)
STRANDED_CELL = (255, 70, 70)
FARTHEST = (255, 255, 255)
BLOCK = 3

# 3 x 5 digits for the cluster numbers
DIGITS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111",
}


def die_area(path):
    text = open(path).read(1 << 20)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or no rectangular DIEAREA in its header")
    return [float(value) / float(units.group(1)) for value in die.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--kind", help="draw the reach of this kind's spares and shade what lies beyond it")
    parser.add_argument("--reach", type=float, default=300.0)
    parser.add_argument("--scope", action="append", default=[], metavar="KIND=GLOB")
    args = parser.parse_args()
    if args.width < 100 or args.reach <= 0:
        raise InputError("the width must be 100 pixels or more and the reach positive")

    die = die_area(args.def_file)
    names, masters, boxes = read_components(args.def_file, read_lef_sizes(args.lef))
    centres = (boxes[:, :2] + boxes[:, 2:]) / 2
    spares, logic = classify(names, masters, args.def_file)
    if args.kind and args.kind not in spares:
        raise InputError(f"{args.def_file} holds no spare of kind {args.kind}")

    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))

    def column(x):
        return np.clip(((np.asarray(x) - die[0]) * scale).astype(int), 0, width - 1)

    def row(y):
        return np.clip((height - 1 - (np.asarray(y) - die[1]) * scale).astype(int), 0, height - 1)

    def rectangle(box, colour, fill=None):
        left, right = column(box[0]), column(box[2])
        top, bottom = row(box[3]), row(box[1])
        if fill:
            image[top:bottom + 1, left:right + 1] = fill
        image[top, left:right + 1] = colour
        image[bottom, left:right + 1] = colour
        image[top:bottom + 1, left] = colour
        image[top:bottom + 1, right] = colour

    # CELL DENSITY
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    area = (boxes[logic, 2] - boxes[logic, 0]) * (boxes[logic, 3] - boxes[logic, 1])
    coverage = np.zeros((height // BLOCK + 1, width // BLOCK + 1))
    np.add.at(coverage, (row(centres[logic, 1]) // BLOCK, column(centres[logic, 0]) // BLOCK), area)
    coverage /= (BLOCK / scale) ** 2
    level = np.kron(np.clip(coverage, 0, 1), np.ones((BLOCK, BLOCK)))[:height, :width]
    grey = (40 + 150 * level).astype(np.uint8)
    occupied = level > 0
    for channel in range(3):
        image[..., channel][occupied] = grey[occupied]

    # REACH OF ONE KIND
    farthest = None
    if args.kind:
        positions = centres[[index for index, _ in spares[args.kind]]]
        pixel_x = die[0] + (np.arange(width) + 0.5) / scale
        pixel_y = die[1] + (height - np.arange(height) - 0.5) / scale
        field = np.full((height, width), np.inf)
        for x, y in positions:
            field = np.minimum(field, np.abs(pixel_y - y)[:, None] + np.abs(pixel_x - x)[None, :])
        beyond = field > args.reach
        image[beyond] = (image[beyond] * 0.6 + np.array(OUT_OF_REACH) * 0.4).astype(np.uint8)

        served = logic[served_by(args.kind, scopes_with_defaults(args.scope), [names[index] for index in logic])]
        distance, _ = nearest(centres[served], positions)
        outside = served[distance > args.reach]
        for offset_row in (-1, 0, 1):
            for offset_column in (-1, 0, 1):
                image[np.clip(row(centres[outside, 1]) + offset_row, 0, height - 1),
                      np.clip(column(centres[outside, 0]) + offset_column, 0, width - 1)] = STRANDED_CELL
        farthest = served[int(distance.argmax())], float(distance.max())

        steps = np.linspace(0, 4, 4000, endpoint=False)
        along = np.minimum(steps % 2, 2 - steps % 2) * 2 - 1
        across = np.where(steps < 2, 1, -1) * (1 - np.abs(along))
        for x, y in positions:
            outline_x = x + along * args.reach
            outline_y = y + across * args.reach
            inside = (outline_x >= die[0]) & (outline_x <= die[2]) & (outline_y >= die[1]) & (outline_y <= die[3])
            image[row(outline_y[inside]), column(outline_x[inside])] = DIAMOND

    # MACROS AND DIE
    rectangle(die, DIE_EDGE)
    for index, master in enumerate(masters):
        if master.startswith("RM_IHPSG13_"):
            rectangle(boxes[index], MACRO_EDGE, MACRO_FILL)

    # CLUSTERS
    main_kinds = {kind for kind in spares if not kind.startswith(AXIL_MARKER)}
    members = {}
    for kind, placed in spares.items():
        for index, cluster in placed:
            members.setdefault(cluster, []).append((kind, index))
    partial = 0
    for cluster, contents in sorted(members.items()):
        kinds = {kind for kind, _ in contents}
        x, y = centres[[index for _, index in contents]].mean(axis=0)
        centre_column, centre_row = int(column(x)), int(row(y))
        colour = FULL_CLUSTER
        if not main_kinds <= kinds:
            colour = PARTIAL_CLUSTER
            partial += 1
        if any(kind.startswith(AXIL_MARKER) for kind in kinds):
            image[max(0, centre_row - 7):centre_row + 8, max(0, centre_column - 7):centre_column + 8] = AXIL_RING
            image[max(0, centre_row - 5):centre_row + 6, max(0, centre_column - 5):centre_column + 6] = BACKGROUND
        image[max(0, centre_row - 3):centre_row + 4, max(0, centre_column - 3):centre_column + 4] = colour
        label = f"{cluster:02d}"
        label_column = centre_column + 10
        image[max(0, centre_row - 6):centre_row + 6, label_column - 1:label_column + 8 * len(label)] = BACKGROUND
        for digit in label:
            for bit, value in enumerate(DIGITS[digit]):
                if value == "1":
                    top = centre_row - 5 + (bit // 3) * 2
                    left = label_column + (bit % 3) * 2
                    if 0 <= top < height - 1 and 0 <= left < width - 1:
                        image[top:top + 2, left:left + 2] = LABEL
            label_column += 8

    # FARTHEST CELL
    if farthest:
        cell_column, cell_row = int(column(centres[farthest[0], 0])), int(row(centres[farthest[0], 1]))
        for offset in range(-6, 7):
            image[min(max(cell_row + offset, 0), height - 1), cell_column] = FARTHEST
            image[cell_row, min(max(cell_column + offset, 0), width - 1)] = FARTHEST

    write_png(args.png_file, image)
    count = sum(len(placed) for placed in spares.values())
    print(f"spare map: {args.png_file}, {width} x {height} pixels, {count} spares in {len(members)} clusters, "
          f"{partial} without every kind")
    if farthest:
        print(f"spare map: {args.kind} within {args.reach:g} um of all but {len(outside)} of {len(served)} cells, "
              f"farthest {names[farthest[0]]} at {farthest[1]:.1f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"spare map: FAIL, {error}")
        sys.exit(1)
    except OSError as error:
        print(f"spare map: FAIL, {error.filename}: {error.strerror}")
        sys.exit(1)

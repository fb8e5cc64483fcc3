import argparse
import re
import struct
import zlib

import numpy as np

ROTATED = {"W", "E", "FW", "FE"}
PIN_COLOURS = {
    "s_axis": (80, 200, 255),
    "m_axis": (255, 140, 60),
    "s_axil": (120, 230, 120),
    "scan": (230, 90, 230),
}
OTHER_PIN = (255, 255, 255)
MACRO_FILL = (150, 110, 70)
MACRO_EDGE = (245, 215, 150)
HALO_EDGE = (170, 170, 70)
BLOCKAGE_EDGE = (200, 60, 60)
BACKGROUND = (16, 16, 24)
CORE_EDGE = (110, 110, 130)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells, macros = [], []
    for item in def_statements(text, "COMPONENTS"):
        words = item.split()
        master = words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not place or master not in sizes:
            continue
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        width, height = sizes[master]
        if place.group(3) in ROTATED:
            width, height = height, width
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", item)
        box = (x, y, x + width, y + height)
        if master.startswith("RM_IHPSG13"):
            margins = [float(value) / units for value in halo.groups()] if halo else [0.0] * 4
            macros.append((box, margins))
        else:
            cells.append(box)
    pins = []
    for item in def_statements(text, "PINS"):
        name = item.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if place and "USE POWER" not in item and "USE GROUND" not in item:
            pins.append((name, float(place.group(1)) / units, float(place.group(2)) / units))
    blockages = []
    for item in def_statements(text, "BLOCKAGES"):
        if "PARTIAL" in item:
            numbers = [float(value) / units for value in re.findall(r"-?\d+", item.split("RECT", 1)[1])]
            blockages.append(tuple(numbers[:4]))
    return die, cells, macros, pins, blockages


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=720)
    args = parser.parse_args()

    die, cells, macros, pins, blockages = read_def(args.def_file, lef_sizes(args.lef))
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))

    def to_pixels(box):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = height - max(1, int((box[3] - die[1]) * scale))
        y1 = height - int((box[1] - die[1]) * scale)
        return max(0, x0), min(args.width, x1), max(0, y0), min(height, y1)

    # Cell area over blocks of four by four pixels, shown in eight grey steps
    block = 4
    coverage = np.zeros((height // block + 1, args.width // block + 1))
    for box in cells:
        column = int(((box[0] + box[2]) / 2 - die[0]) * scale) // block
        row = (height - int(((box[1] + box[3]) / 2 - die[1]) * scale)) // block
        if 0 <= row < coverage.shape[0] and 0 <= column < coverage.shape[1]:
            coverage[row, column] += (box[2] - box[0]) * (box[3] - box[1])
    coverage /= (block / scale) ** 2
    level = np.clip(np.ceil(coverage * 8), 0, 8) / 8.0
    level = np.kron(level, np.ones((block, block)))[:height, :args.width]
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    cells_here = level > 0
    grey = (50 + 190 * level).astype(np.uint8)
    for channel in range(3):
        image[..., channel][cells_here] = grey[cells_here]

    def outline(box, colour, fill=None):
        x0, x1, y0, y1 = to_pixels(box)
        if fill:
            image[y0:y1, x0:x1] = fill
        image[y0, x0:x1] = colour
        image[y1 - 1, x0:x1] = colour
        image[y0:y1, x0] = colour
        image[y0:y1, x1 - 1] = colour

    outline(die, CORE_EDGE)
    for box, (left, bottom, right, top) in macros:
        outline((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top), HALO_EDGE)
        outline(box, MACRO_EDGE, MACRO_FILL)
    for box in blockages:
        outline(box, BLOCKAGE_EDGE)
    for name, x, y in pins:
        colour = next((value for prefix, value in PIN_COLOURS.items() if name.startswith(prefix)), OTHER_PIN)
        px = min(args.width - 3, max(0, int((x - die[0]) * scale) - 1))
        py = min(height - 3, max(0, height - int((y - die[1]) * scale) - 1))
        image[py:py + 3, px:px + 3] = colour
    write_png(args.png_file, image)


if __name__ == "__main__":
    main()

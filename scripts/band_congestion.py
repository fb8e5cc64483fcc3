#!/usr/bin/env python3
"""Global-route use of the gcells inside a region (the tracking band by default), per layer, from the tables
that scripts/gap_grid.tcl writes. With two tables it prints them side by side."""

import argparse
import sys


def fail(message):
    sys.exit(f"band congestion: FAIL, {message}")


def read_grid(path):
    gridx = gridy = None
    cells = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "gridx":
            gridx = [float(value) for value in fields[1:]]
        elif fields[0] == "gridy":
            gridy = [float(value) for value in fields[1:]]
        elif fields[0] == "gcell":
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed gcell line")
            try:
                cells.append((fields[1], int(fields[2]), int(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                fail(f"{path}:{number}: unparsed gcell line")
        elif fields[0] not in ("core", "die", "macro"):
            fail(f"{path}:{number}: unparsed line")
    if not gridx or not gridy or not cells:
        fail(f"{path} holds no gcell grid")
    return gridx, gridy, cells


def band_figures(path, box):
    gridx, gridy, cells = read_grid(path)
    x0, y0, x1, y1 = box
    figures = {}
    for layer, i, j, capacity, usage in cells:
        if i + 1 >= len(gridx) or j + 1 >= len(gridy):
            continue
        if gridx[i] < x0 or gridx[i + 1] > x1 or gridy[j] < y0 or gridy[j + 1] > y1 or capacity == 0:
            continue
        entry = figures.setdefault(layer, {"gcells": 0, "capacity": 0, "usage": 0, "over": 0, "full": 0})
        entry["gcells"] += 1
        entry["capacity"] += capacity
        entry["usage"] += usage
        entry["over"] += usage > capacity
        entry["full"] += usage * 10 >= capacity * 9
    if not figures:
        fail(f"no gcell of {path} lies inside {box}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grids", nargs="+", help="LABEL=TABLE")
    parser.add_argument("--box", nargs=4, type=float, default=[150.0, 790.0, 1660.0, 1180.0],
                        metavar=("X0", "Y0", "X1", "Y1"))
    arguments = parser.parse_args()

    results = []
    for item in arguments.grids:
        label, _, path = item.partition("=")
        if not path:
            fail(f"give a table as LABEL=PATH, not {item}")
        results.append((label, band_figures(path, arguments.box)))

    print(f"gcells inside {' '.join(f'{value:g}' for value in arguments.box)} um: use of capacity, gcells at 90% "
          "or more, gcells over")
    layers = sorted({layer for _, figures in results for layer in figures})
    print(f"{'layer':8s}" + "".join(f"{label:>28s}" for label, _ in results))
    for layer in layers + ["all"]:
        row = f"{layer:8s}"
        for _, figures in results:
            entries = list(figures.values()) if layer == "all" else [figures.get(layer)]
            if None in entries:
                row += f"{'-':>28s}"
                continue
            capacity = sum(entry["capacity"] for entry in entries)
            usage = sum(entry["usage"] for entry in entries)
            full = sum(entry["full"] for entry in entries)
            over = sum(entry["over"] for entry in entries)
            row += f"{100.0 * usage / capacity:>12.1f}%{int(full):>9d}{int(over):>6d}"
        print(row)


if __name__ == "__main__":
    main()

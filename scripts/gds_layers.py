#!/usr/bin/env python3
"""Compares two GDS files layer by layer and fails where a layer outside the allowed list differs.

A metal-only ECO may change only the metal and via masks that it reroutes. Each layer and datatype of
either file is compared as merged polygons over the whole hierarchy (XOR), and the report lists every mask
that differs, for the hand-off. Exit 0: only allowed layers differ. 1: another layer differs. 2: the
check could not run.
"""

import argparse
import pathlib
import sys


def cannot_run(message):
    print(f"gds-layers: cannot run: {message}")
    sys.exit(2)


def read_map(path):
    names = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            cannot_run(f"unparsed line in {path}: {line!r}")
        name = fields[0]
        if name in ("NAME", "COMP", "DIEAREA"):
            continue
        names.setdefault((int(fields[2]), int(fields[3])), name)
    if not names:
        cannot_run(f"no layers in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--map", required=True, help="the platform's layer map (LEF layer name to GDS layer)")
    parser.add_argument("--may-change", required=True,
                        help="layer names, separated by spaces or commas, that may differ")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        cannot_run("the klayout module is missing")
    for path in (arguments.base, arguments.changed, arguments.map):
        if not pathlib.Path(path).is_file() or pathlib.Path(path).stat().st_size == 0:
            cannot_run(f"{path} is missing or empty")
    names = read_map(arguments.map)
    allowed = {name for name in arguments.may_change.replace(",", " ").split()}
    unknown = allowed - set(names.values())
    if unknown:
        cannot_run(f"not in the layer map: {' '.join(sorted(unknown))}")

    layouts = []
    for path in (arguments.base, arguments.changed):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            cannot_run(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    base, changed = layouts
    if abs(base.dbu - changed.dbu) > 1e-12:
        cannot_run("the two files have different database units")

    pairs = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    lines, failures, changed_masks = [], [], []
    for layer, datatype in pairs:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.top_cell()
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        polygons = difference.count()
        area = difference.area() * base.dbu * base.dbu if polygons else 0.0
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        if polygons:
            verdict = "allowed" if name in allowed else "NOT ALLOWED"
            changed_masks.append(name)
            if name not in allowed:
                failures.append(f"{name} ({layer}/{datatype}): {polygons} polygons, {area:.3f} um2")
        else:
            verdict = "equal"
        lines.append(f"{name:<12} {layer:>4}/{datatype:<3} {polygons:>8} {area:>14.3f}  {verdict}")

    report = [f"{'layer':<12} {'gds':>8} {'polygons':>8} {'xor um2':>14}  result"] + lines
    if failures:
        report.append("GDS LAYERS FAIL: " + "; ".join(failures))
    else:
        report.append("GDS LAYERS PASS: changed " + (", ".join(dict.fromkeys(changed_masks)) or "nothing"))
    text = "\n".join(report) + "\n"
    print(text, end="")
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import numpy as np

ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
DIODE = "sg13g2_antennanp"
MACRO_PREFIX = "RM_IHPSG13_"
CELL_PREFIX = "sg13g2_"
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_c(\d+)_(\w+?)_(\d+)")
AXIL_MARKER = "axil_"
DEFAULT_SCOPES = ["axil_sdfrbpq_1=u_regs.*"]  # AXI-Lite flop spares serve the register block alone
ROWS_PER_BLOCK = 4096


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        definitions = False
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO":
                if len(words) != 2:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                try:
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError
                    sizes[macro] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                if macro not in sizes:
                    raise InputError(f"{path}:{number}: macro {macro} has no SIZE")
                macro = None
    if not sizes:
        raise InputError(f"no macro with a size in {', '.join(paths)}")
    return sizes


def read_components(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    units = float(units.group(1))
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))

    # STATEMENTS
    statements, current = [], []
    for token in section.group(2).split():
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise InputError(f"{path}: unterminated component '{' '.join(current[:6])}'")
    if len(statements) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} instances, {len(statements)} were read")
    if not statements:
        raise InputError(f"{path}: COMPONENTS is empty")

    # PLACEMENT AND CENTRES
    names, masters, boxes = [], [], []
    unplaced, unknown = [], set()
    for tokens in statements:
        if len(tokens) < 3 or tokens[0] != "-":
            raise InputError(f"{path}: cannot read component '{' '.join(tokens[:8])}'")
        name, master = plain(tokens[1]), tokens[2]
        place = None
        for index, token in enumerate(tokens[3:], 3):
            if token in ("PLACED", "FIXED", "COVER"):
                words = tokens[index + 1:index + 6]
                if len(words) != 5 or words[0] != "(" or words[3] != ")" or words[4] not in ORIENTS:
                    raise InputError(f"{path}: cannot read the placement of {name}")
                try:
                    place = (float(words[1]) / units, float(words[2]) / units, words[4])
                except ValueError:
                    raise InputError(f"{path}: cannot read the placement of {name}")
                break
        if master not in sizes:
            unknown.add(master)
            continue
        if place is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        if place[2] in ROTATED:
            width, height = height, width
        names.append(name)
        masters.append(master)
        boxes.append((place[0], place[1], place[0] + width, place[1] + height))
    if unknown:
        listed = ", ".join(sorted(unknown)[:5])
        raise InputError(f"{path}: no size in the LEF files given for {len(unknown)} masters ({listed})")
    if unplaced:
        raise InputError(f"{path}: {len(unplaced)} instances are not placed (first {unplaced[0]})")
    return names, masters, np.array(boxes)


def parse_scopes(texts):
    scopes = {}
    for text in texts:
        kind, separator, pattern = text.partition("=")
        if not separator or not kind or not pattern:
            raise InputError(f"cannot read scope '{text}', expected KIND=GLOB")
        scopes.setdefault(kind, []).append(pattern)
    return scopes


def scopes_with_defaults(texts):
    scopes = parse_scopes(DEFAULT_SCOPES)
    scopes.update(parse_scopes(texts))
    return scopes


def served_by(kind, scopes, cell_names):
    if kind not in scopes:
        return np.ones(len(cell_names), dtype=bool)
    expression = re.compile("|".join(fnmatch.translate(pattern) for pattern in scopes[kind]))
    served = np.array([bool(expression.match(name)) for name in cell_names])
    if not served.any():
        raise InputError(f"the scope of {kind} ({' '.join(scopes[kind])}) holds no logic cell")
    return served


def nearest(cells, spares):
    distance = np.empty(len(cells))
    which = np.empty(len(cells), dtype=int)
    for start in range(0, len(cells), ROWS_PER_BLOCK):
        block = cells[start:start + ROWS_PER_BLOCK]
        manhattan = (np.abs(block[:, None, 0] - spares[None, :, 0])
                     + np.abs(block[:, None, 1] - spares[None, :, 1]))
        column = manhattan.argmin(axis=1)
        which[start:start + len(block)] = column
        distance[start:start + len(block)] = manhattan[np.arange(len(block)), column]
    return distance, which


def classify(names, masters, source):
    spares = {}
    logic = []
    for index, (name, master) in enumerate(zip(names, masters)):
        if name.startswith(SPARE_PREFIX):
            match = SPARE_NAME.fullmatch(name)
            if not match:
                raise InputError(f"spare {name} does not follow spare_c<NN>_<type>_<k>")
            # The kind comes from the name, because the AXI-Lite flop spares share their master with the others
            kind = match.group(2)
            base = kind[len(AXIL_MARKER):] if kind.startswith(AXIL_MARKER) else kind
            if master != CELL_PREFIX + base:
                raise InputError(f"spare {name} is a {master}, its name says {CELL_PREFIX + base}")
            spares.setdefault(kind, []).append((index, int(match.group(1))))
        elif master.startswith(MACRO_PREFIX) or master.startswith(FILL_PREFIXES) or master == DIODE:
            continue
        else:
            logic.append(index)
    if not spares:
        raise InputError(f"{source} holds no instance named {SPARE_PREFIX}*")
    if not logic:
        raise InputError(f"{source} holds no logic cells")
    return spares, np.array(logic)


def check(args):
    sizes = read_lef_sizes(args.lef)
    names, masters, boxes = read_components(args.def_file, sizes)
    centres = (boxes[:, :2] + boxes[:, 2:]) / 2
    spares, logic = classify(names, masters, args.def_file)
    logic_names = [names[index] for index in logic]

    # SCOPES
    wanted = [kind for text in args.types for kind in text.split(",") if kind]
    kinds = sorted(set(spares) | set(wanted))
    for kind in parse_scopes(args.scope):
        if kind not in kinds:
            raise InputError(f"the scope names {kind}, which is neither placed nor listed in --types")
    scopes = scopes_with_defaults(args.scope)

    # NEAREST SPARE OF EACH KIND
    rows, failures = [], []
    for kind in kinds:
        if kind not in spares:
            failures.append(f"{kind} has no spare")
            rows.append({"kind": kind, "spares": 0, "clusters": 0, "cells": 0, "result": "FAIL"})
            continue
        served = served_by(kind, scopes, logic_names)
        spare_indices = [index for index, _ in spares[kind]]
        distance, which = nearest(centres[logic[served]], centres[spare_indices])
        worst = int(distance.argmax())
        cell = logic[served][worst]
        row = {
            "kind": kind,
            "spares": len(spare_indices),
            "clusters": len({cluster for _, cluster in spares[kind]}),
            "cells": int(served.sum()),
            "max": float(distance[worst]),
            "p95": float(np.percentile(distance, 95)),
            "cell": names[cell],
            "x": float(centres[cell][0]),
            "y": float(centres[cell][1]),
            "spare": names[spare_indices[which[worst]]],
        }
        row["result"] = "PASS" if row["max"] <= args.reach else "FAIL"
        if row["result"] == "FAIL":
            failures.append(f"{kind} reaches {row['max']:.1f} um")
        rows.append(row)
    return rows, failures, len(logic), spares


def report(rows, failures, logic_count, spares, args):
    print(f"{'kind':<16} {'spares':>6} {'clusters':>8} {'cells':>6} {'max um':>8} {'p95 um':>8}  result  farthest cell")
    for row in rows:
        if row["spares"] == 0:
            print(f"{row['kind']:<16} {0:>6} {0:>8} {'-':>6} {'-':>8} {'-':>8}  FAIL    no spare placed")
            continue
        print(f"{row['kind']:<16} {row['spares']:>6} {row['clusters']:>8} {row['cells']:>6} {row['max']:>8.1f} "
              f"{row['p95']:>8.1f}  {row['result']:<6}  {row['cell']} at ({row['x']:.1f}, {row['y']:.1f}), "
              f"nearest {row['spare']}")
    placed = [row for row in rows if row["spares"]]
    worst = max(placed, key=lambda row: row["max"])
    clusters = {cluster for members in spares.values() for _, cluster in members}
    count = sum(len(members) for members in spares.values())
    print(f"total: {len(rows)} kinds, {count} spares in {len(clusters)} clusters, {logic_count} logic cells, "
          f"worst maximum {worst['max']:.1f} um ({worst['kind']}), reach {args.reach:g} um")
    if args.out:
        columns = ["kind", "spares", "clusters", "cells", "max", "p95", "result", "cell", "x", "y", "spare"]
        with open(args.out, "w") as handle:
            handle.write("\t".join(columns) + "\n")
            for row in rows:
                values = []
                for column in columns:
                    value = row.get(column, "")
                    values.append(f"{value:.2f}" if isinstance(value, float) else str(value))
                handle.write("\t".join(values) + "\n")
    if failures:
        print(f"SPARE REACH FAIL: {'; '.join(failures)}")
        return 1
    print(f"SPARE REACH PASS: {len(rows)} kinds, every cell they serve within {args.reach:g} um of one")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan, centre to centre")
    parser.add_argument("--scope", action="append", default=[], metavar="KIND=GLOB",
                        help=f"cells that a kind must serve (default {' '.join(DEFAULT_SCOPES)})")
    parser.add_argument("--types", action="extend", nargs="+", default=[], help="kinds that must be placed")
    parser.add_argument("--out", help="per-kind table, tab separated")
    args = parser.parse_args()
    if args.reach <= 0:
        print("SPARE REACH FAIL: the reach must be positive")
        return 1
    try:
        rows, failures, logic_count, spares = check(args)
        return report(rows, failures, logic_count, spares, args)
    except InputError as error:
        print(f"SPARE REACH FAIL: {error}")
        return 1
    except OSError as error:
        print(f"SPARE REACH FAIL: cannot write {error.filename}: {error.strerror}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

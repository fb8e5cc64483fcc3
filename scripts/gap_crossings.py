#!/usr/bin/env python3
"""Nets across the macro rows of a routed layout, by gap, at global route and after detailed route.

Reads the macro outlines and gcell capacities that scripts/gap_grid.tcl wrote, the global routes that the RC
correlation wrote, its table of the worst setup paths and the routed DEF. Cuts each band of the floorplan in
which two macros or more stand side by side at its middle, and lists for each gap on the cut its width, its
tracks, the gcells that cover it with the capacity and use that global routing gave them, and the nets that
cross it on each route. Then lists every net whose global route is longer than its detailed route by more than
the detour limit. Exit 1 when an input is missing or cannot be read, and, with --fail-on-worst, when a net of
the worst paths is such a detour.
"""
import argparse
import collections
import pathlib
import re
import sys

VERTICAL = ("Metal2", "Metal4")
ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
MIN_BAND = 20.0


def fail(message):
    print(f"CHECK FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip("{}")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--grid", required=True, help="the table of scripts/gap_grid.tcl")
parser.add_argument("--segments", required=True, help="the global routes of the RC correlation")
parser.add_argument("--paths", required=True, help="the RC correlation's table of worst paths")
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
parser.add_argument("--detour", type=float, default=200.0, help="limit on global over detailed length, um")
parser.add_argument("--out", help="write the detoured nets here as a table")
parser.add_argument("--fail-on-worst", action="store_true")
args = parser.parse_args()
for path in (args.grid, args.segments, args.paths, args.def_file):
    if not pathlib.Path(path).is_file():
        fail(f"missing {path}")

# OUTLINES AND GCELLS
core = None
die = None
macros = {}
grid_x, grid_y = [], []
gcells = {}
for line in open(args.grid):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "core":
        core = [float(value) for value in fields[1:5]]
    elif fields[0] == "die":
        die = [float(value) for value in fields[1:5]]
    elif fields[0] == "macro":
        macros[fields[1]] = [float(value) for value in fields[2:6]]
    elif fields[0] == "gridx":
        grid_x = [float(value) for value in fields[1:]]
    elif fields[0] == "gridy":
        grid_y = [float(value) for value in fields[1:]]
    elif fields[0] == "gcell":
        gcells[fields[1], int(fields[2]), int(fields[3])] = (float(fields[4]), float(fields[5]))
    else:
        fail(f"unparsed line in {args.grid}: {line.strip()}")
if core is None or die is None or not macros or len(grid_x) < 2 or len(grid_y) < 2 or not gcells:
    fail(f"{args.grid} lacks the core, macros or gcells")


def short_name(macro):
    parts = macro.split(".")
    return parts[-2] if len(parts) > 1 else macro


def gcell_index(value, lines):
    index = 0
    while index + 1 < len(lines) and lines[index + 1] <= value:
        index += 1
    return index


# CUT LINES
edges = sorted({edge for box in macros.values() for edge in (box[1], box[3])})
cuts = []
for low, high in zip(edges, edges[1:]):
    middle = (low + high) / 2
    standing = [name for name, box in macros.items() if box[1] < middle < box[3]]
    if high - low >= MIN_BAND and len(standing) >= 2:
        cuts.append(middle)
if not cuts:
    fail("no band with two macros side by side")


def gaps_on(y):
    blocks = sorted((box[0], box[2], name) for name, box in macros.items() if box[1] < y < box[3])
    found = []
    x = die[0]
    west = "die edge"
    for x0, x1, name in blocks:
        if x0 > x + 0.01:
            found.append((x, x0, west, short_name(name)))
        x = max(x, x1)
        west = short_name(name)
    if die[2] > x + 0.01:
        found.append((x, die[2], west, "die edge"))
    return found


# DEF: UNITS, TRACKS, PIN OWNERS AND DETAILED ROUTES
text = open(args.def_file).read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not match:
    fail(f"no units in {args.def_file}")
unit = float(match.group(1))
tracks = {}
for start, count, step, layer in re.findall(r"TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
    tracks[layer] = (int(start) / unit, int(count), int(step) / unit)
if any(layer not in tracks for layer in VERTICAL):
    fail(f"{args.def_file} gives no vertical tracks for {VERTICAL}")
section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
if not section:
    fail(f"no NETS section in {args.def_file}")

pin_net = {}
routed_length = collections.Counter()
routed_vertical = collections.defaultdict(list)
for statement in section.group(1).split(";"):
    statement = statement.strip()
    if not statement.startswith("-"):
        if statement:
            fail(f"unparsed net statement in {args.def_file}: {statement[:80]}")
        continue
    head, _, wiring = statement.partition("+ ROUTED")
    tokens = head.split()
    net = plain(tokens[1])
    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        pin_net[plain(owner), pin] = net
    if not wiring:
        continue
    for part in re.split(r"\bNEW\b", wiring):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] not in ROUTING:
            continue
        layer = words[0]
        points = []
        index = 1
        skip_next_group = False
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                index = close + 1
                if skip_next_group:
                    skip_next_group = False
                    continue
                if len(values) < 2:
                    fail(f"unparsed point in net {net}")
                last = points[-1] if points else (None, None)
                x = last[0] if values[0] == "*" else int(values[0]) / unit
                y = last[1] if values[1] == "*" else int(values[1]) / unit
                points.append((x, y))
            elif word in ("RECT", "VIRTUAL"):
                skip_next_group = True
                index += 1
            else:
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            routed_length[net] += abs(x1 - x0) + abs(y1 - y0)
            if x0 == x1 and y0 != y1 and layer in VERTICAL:
                routed_vertical[net].append((x0, min(y0, y1), max(y0, y1)))
if not pin_net:
    fail(f"no pins read from {args.def_file}")

# GLOBAL ROUTES
global_length = collections.Counter()
global_vertical = collections.defaultdict(list)
net = None
for line in open(args.segments):
    fields = line.split()
    if not fields:
        continue
    if len(fields) == 1 and fields[0] not in "()":
        net = plain(fields[0])
        global_length[net] += 0.0
    elif len(fields) == 6 and net is not None:
        x0, y0, layer0, x1, y1, layer1 = fields
        if layer0 != layer1:
            continue
        x0, y0, x1, y1 = (int(value) / unit for value in (x0, y0, x1, y1))
        global_length[net] += abs(x1 - x0) + abs(y1 - y0)
        if x0 == x1 and y0 != y1 and layer0 in VERTICAL:
            global_vertical[net].append((x0, min(y0, y1), max(y0, y1)))
    elif fields[0] not in "()":
        fail(f"unparsed line in {args.segments}: {line.strip()}")
if not global_length:
    fail(f"no global routes in {args.segments}")

# NETS OF THE WORST PATHS
worst_nets = set()
path_count = 0
for line in open(args.paths):
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 3:
        fail(f"unparsed line in {args.paths}: {line.strip()}")
    path_count += 1
    for pin in re.findall(r"\{[^}]*\}|\S+", fields[2]):
        pin = plain(pin)
        if pin in ("^", "v"):
            continue
        owner, _, name = pin.rpartition("/") if "/" in pin else ("PIN", "", pin)
        if (owner, name) in pin_net:
            worst_nets.add(pin_net[owner, name])
if not worst_nets:
    fail(f"no net of {args.paths} found in {args.def_file}")


# A global segment runs at its gcell's centre and counts in a gap that its gcell overlaps
HALF_GCELL = (grid_x[1] - grid_x[0]) / 2


def crossing(vertical, y, x0, x1, reach=0.0):
    return sorted(net for net, spans in vertical.items()
                  if any(x0 - reach < x < x1 + reach and low < y < high for x, low, high in spans))


# GAPS
print(f"gcells {grid_x[1] - grid_x[0]:.2f} x {grid_y[1] - grid_y[0]:.2f} um; capacity and use of global routing "
      f"as the router stored them, per layer, at the cut's gcell row; in a gcell that a macro partly covers, "
      f"the use includes the tracks that the macro blocks")
for y in cuts:
    row = gcell_index(y, grid_y)
    print(f"\ncut at y = {y:.2f} um (gcell row {row})")
    print(f"{'gap':30} {'x0':>9} {'x1':>9} {'width':>7} {'tracks':>9} "
          f"{'gcells (overlap um: M2 cap/use, M4 cap/use)':60} {'global':>6} {'detailed':>8}")
    for x0, x1, west, east in gaps_on(y):
        counts = []
        for layer in VERTICAL:
            start, count, step = tracks[layer]
            counts.append(sum(1 for k in range(count) if x0 < start + k * step < x1))
        covers = []
        for column in range(gcell_index(x0, grid_x), gcell_index(x1 - 1e-6, grid_x) + 1):
            left = grid_x[column]
            right = grid_x[column + 1] if column + 1 < len(grid_x) else die[2]
            overlap = min(right, x1) - max(left, x0)
            m2 = gcells.get(("Metal2", column, row))
            m4 = gcells.get(("Metal4", column, row))
            if m2 is None or m4 is None:
                fail(f"no gcell {column}, {row} in {args.grid}")
            covers.append(f"{overlap:.1f}: {m2[0]:.0f}/{m2[1]:.0f} {m4[0]:.0f}/{m4[1]:.0f}")
        if len(covers) > 6:
            covers = covers[:2] + [f"... {len(covers) - 4} more ..."] + covers[-2:]
        global_nets = crossing(global_vertical, y, x0, x1, HALF_GCELL)
        routed_nets = crossing(routed_vertical, y, x0, x1)
        print(f"{west + ' to ' + east:30} {x0:9.2f} {x1:9.2f} {x1 - x0:7.2f} {counts[0]:4d}+{counts[1]:<4d} "
              f"{'; '.join(covers):60} {len(global_nets):6d} {len(routed_nets):8d}")

# DETOURS
north = cuts[-1] if len(cuts) == 1 else max(cuts, key=lambda y: sum(1 for box in macros.values() if box[1] < y < box[3]))
detours = []
for net in sorted(set(global_length) | set(routed_length)):
    if net not in routed_length:
        continue
    extra = global_length[net] - routed_length[net]
    if extra > args.detour:
        detours.append((extra, net))
detours.sort(reverse=True)


def gap_of(vertical, net, y, reach=0.0):
    names = [f"{west} to {east}" for x0, x1, west, east in gaps_on(y)
             if any(x0 - reach < x < x1 + reach and low < y < high for x, low, high in vertical.get(net, ()))]
    return ", ".join(names) or "-"


print(f"\nnets whose global route exceeds the detailed route by more than {args.detour:.0f} um; "
      f"gaps at y = {north:.2f} um; {path_count} worst paths, {len(worst_nets)} nets on them")
print(f"{'net':50} {'global':>9} {'detailed':>9} {'worst':>5}  global gap / detailed gap")
rows = []
for extra, net in detours:
    on_worst = "yes" if net in worst_nets else "no"
    global_gap = gap_of(global_vertical, net, north, HALF_GCELL)
    routed_gap = gap_of(routed_vertical, net, north)
    rows.append((net, global_length[net], routed_length[net], on_worst, global_gap, routed_gap))
    print(f"{net:50} {global_length[net]:9.1f} {routed_length[net]:9.1f} {on_worst:>5}  {global_gap} / {routed_gap}")
on_worst = sum(1 for row in rows if row[3] == "yes")
print(f"\ndetours: {len(rows)} nets, {on_worst} on the worst paths")
if args.out:
    with open(args.out, "w") as handle:
        handle.write("net\tglobal_um\tdetailed_um\tworst_path\tglobal_gap\tdetailed_gap\n")
        for row in rows:
            handle.write("\t".join([row[0], f"{row[1]:.1f}", f"{row[2]:.1f}", *row[3:]]) + "\n")
if args.fail_on_worst and on_worst:
    fail(f"{on_worst} nets of the worst paths detour at global route")

#!/usr/bin/env python3
"""Spare cells of a routed DEF after a metal-only ECO: which the ECO took, and what is left by kind and region."""

import argparse
import pathlib
import re
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import spare_reach  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(c\d+)_((axil_)?(\w+?))_(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TIE = "sg13g2_tielo"
FLOP = "sg13g2_sdfrbpq_1"

# Regions of the spare grid (doc/plan.rst, Spare cells), in um. A cluster counts in the first region that holds
# its centre, so the register block, which lies inside the tracking band's rows, is taken first.
REGIONS = [
    ("register block", (830, 700, 1250, 1180)),
    ("tracking band", (150, 790, 1660, 1180)),
    ("estimator control", (760, 330, 1240, 845)),
]
ELSEWHERE = "elsewhere"


class InputError(Exception):
    pass


def read_text(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        raise InputError(f"{path} is empty")
    return text


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif len(words) == 2 and words[0] == "END" and words[1] in (macro, pin):
                if words[1] == macro:
                    macro = None
                pin = None
    if not outputs:
        raise InputError(f"no macro read from {', '.join(paths)}")
    return outputs


def read_spares(text, path):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise InputError(f"{path} has no UNITS or no COMPONENTS section")
    units = int(units.group(1))
    spares = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words or not words[1].startswith("spare_"):
            continue
        name, cell = words[1], words[2]
        label = SPARE_NAME.match(name)
        if not label or cell != "sg13g2_" + label.group(4):
            raise InputError(f"{name} of {cell} does not follow the spare naming")
        if "FIXED" not in words:
            raise InputError(f"{name} is not FIXED")
        place = words[words.index("FIXED") + 1:words.index("FIXED") + 5]
        if len(place) != 4 or place[0] != "(" or place[3] != ")":
            raise InputError(f"cannot read the place of {name}")
        orient = words[words.index("FIXED") + 5]
        spares[name] = {
            "cell": cell, "x": int(place[1]) / units, "y": int(place[2]) / units, "orient": orient,
            "cluster": label.group(1), "kind": label.group(2),
            "clock": ("axil_clk" if label.group(3) else "clk") if cell == FLOP else "-",
        }
    if not spares:
        raise InputError(f"{path} holds no instance named spare_*")
    return spares


def read_spare_nets(text, path, spares):
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path} has no NETS section")
    pin_net, net_pins = {}, {}
    nets = 0
    for statement in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        nets += 1
        head = statement.split(" + ", 1)[0].split("\n+", 1)[0]
        name, _, rest = head.partition(" ")
        pins = CONNECTION.findall(rest)
        if any(inst in spares for inst, _ in pins):
            net_pins[name] = pins
            for inst, pin in pins:
                if inst in spares:
                    pin_net[(inst, pin)] = name
    if nets != int(section.group(1)):
        raise InputError(f"{path}: NETS declares {section.group(1)} nets, {nets} were read")
    return pin_net, net_pins


def read_changes(path):
    used = set()
    for line in read_text(path).splitlines():
        words = line.split()
        if words and words[0] == "spare":
            used.update(word for word in words[1:] if SPARE_NAME.match(word))
    if not used:
        raise InputError(f"{path} names no spare that the ECO took")
    return used


def states(spares, outputs, pin_net, net_pins):
    tie_nets = {net for (inst, pin), net in pin_net.items()
                if spares[inst]["cell"] == TIE and pin in outputs[TIE]}
    used = {}
    for name, spare in spares.items():
        cell = spare["cell"]
        if cell not in outputs or not outputs[cell]:
            raise InputError(f"the LEF gives no output pin of {cell}")
        if cell == FLOP:
            # A free flop waits with its D pin on a spare tie
            net = pin_net.get((name, "D"))
            if net is None:
                raise InputError(f"{name}/D is on no net")
            used[name] = net not in tie_nets
        elif cell != TIE:
            used[name] = any((name, pin) in pin_net for pin in outputs[cell])
    # A tie is taken when it holds a pin of anything other than a free spare
    for name, spare in spares.items():
        if spare["cell"] == TIE:
            net = next((pin_net[(name, pin)] for pin in outputs[TIE] if (name, pin) in pin_net), None)
            loads = [inst for inst, pin in net_pins.get(net, []) if inst != name]
            used[name] = any(inst not in spares or used.get(inst) for inst in loads)
            spare["loads"] = len(loads)
    return used


def region_of(x, y):
    for name, (left, bottom, right, top) in REGIONS:
        if left <= x <= right and bottom <= y <= top:
            return name
    return ELSEWHERE


def clusters(spares, sizes):
    centres = {}
    for spare in spares.values():
        width, height = sizes[spare["cell"]]
        if spare["orient"] in spare_reach.ROTATED:
            width, height = height, width
        centres.setdefault(spare["cluster"], []).append((spare["x"] + width / 2, spare["y"] + height / 2))
    regions = {}
    for cluster, points in centres.items():
        x, y = np.mean(points, axis=0)
        regions[cluster] = (region_of(x, y), x, y)
    strays = sorted({spare["cluster"] for spare in spares.values() if spare["kind"].startswith("axil_")
                     and regions[spare["cluster"]][0] != REGIONS[0][0]})
    if strays:
        raise InputError(f"clusters {' '.join(strays)} hold axil_clk flops but lie outside the register block's region")
    return regions


def free_reach(def_path, lefs, spares, used):
    sizes = spare_reach.read_lef_sizes(lefs)
    names, masters, boxes = spare_reach.read_components(def_path, sizes)
    centres = (boxes[:, :2] + boxes[:, 2:]) / 2
    members, logic = spare_reach.classify(names, masters, def_path)
    logic_names = [names[index] for index in logic]
    scopes = spare_reach.scopes_with_defaults([])
    reach = {}
    for kind, entries in members.items():
        free = [index for index, _ in entries if not used[names[index]]]
        if not free:
            reach[kind] = None
            continue
        served = spare_reach.served_by(kind, scopes, logic_names)
        distance, _ = spare_reach.nearest(centres[logic[served]], centres[free])
        reach[kind] = float(distance.max())
    return sizes, reach


def write_list(path, def_path, spares, used):
    with open(path, "w") as out:
        out.write(f"# Spare cells of siaya_cr, written by scripts/spare_use.py from {def_path}\n")
        out.write("# instance cell x_um y_um orientation cluster clock state\n")
        for name in sorted(spares):
            spare = spares[name]
            out.write(f"{name} {spare['cell']} {spare['x']:.3f} {spare['y']:.3f} {spare['orient']} "
                      f"{spare['cluster']} {spare['clock']} {'used' if used[name] else 'free'}\n")


def write_report(path, args, spares, used, regions, reach):
    kinds = sorted({spare["kind"] for spare in spares.values()})
    lines = [f"Spare cells of {args.def_file}: {len(spares)} in {len(regions)} clusters, "
             f"{sum(used.values())} used, {len(spares) - sum(used.values())} free",
             "",
             f"{'kind':<16} {'spares':>6} {'used':>5} {'free':>5} {'worst um to a free one':>23}"]
    for kind in kinds:
        members = [name for name, spare in spares.items() if spare["kind"] == kind]
        taken = sum(used[name] for name in members)
        worst = reach.get(kind)
        text = "none left" if worst is None else f"{worst:.1f}" + (" (beyond reach)" if worst > args.reach else "")
        lines.append(f"{kind:<16} {len(members):>6} {taken:>5} {len(members) - taken:>5} {text:>23}")
    idle_ties = sum(1 for spare in spares.values() if spare["cell"] == TIE and spare["loads"] == 0)
    lines += [f"ties without loads: {idle_ties}; reach {args.reach:g} um, centre to centre", "",
              "Free spares by region (a cluster counts in the first region that holds its centre)", ""]
    names = [name for name, _ in REGIONS] + [ELSEWHERE]
    bounds = dict(REGIONS)
    width = max(len(kind) for kind in kinds)
    header = f"{'kind':<{width}}" + "".join(f" {name:>18}" for name in names)
    lines += [header, f"{'clusters':<{width}}" + "".join(
        f" {sum(1 for value in regions.values() if value[0] == name):>18}" for name in names)]
    for kind in kinds:
        row = f"{kind:<{width}}"
        for name in names:
            members = [spare_name for spare_name, spare in spares.items()
                       if spare["kind"] == kind and regions[spare["cluster"]][0] == name]
            free = sum(1 for spare_name in members if not used[spare_name])
            row += f" {f'{free} of {len(members)}':>18}"
        lines.append(row)
    lines.append("")
    for name in names[:-1]:
        left, bottom, right, top = bounds[name]
        members = sorted(cluster for cluster, value in regions.items() if value[0] == name)
        lines.append(f"{name}: {left} to {right} um by {bottom} to {top} um, clusters {' '.join(members)}")
    others = sorted(cluster for cluster, value in regions.items() if value[0] == ELSEWHERE)
    lines.append(f"{ELSEWHERE}: clusters {' '.join(others)}")
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as out:
            out.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", required=True, help="spare list with each spare's state")
    parser.add_argument("--changes", help="the stage's change report; the spares it names must be those used")
    parser.add_argument("--report", help="capacity by kind and region")
    parser.add_argument("--reach", type=float, default=300.0)
    args = parser.parse_args()
    try:
        text = read_text(args.def_file)
        outputs = read_lef_outputs(args.lef)
        spares = read_spares(text, args.def_file)
        pin_net, net_pins = read_spare_nets(text, args.def_file, spares)
        del text
        used = states(spares, outputs, pin_net, net_pins)
        if args.changes:
            named = read_changes(args.changes)
            taken = {name for name, value in used.items() if value and spares[name]["cell"] != TIE}
            if named != taken:
                extra = sorted(named - taken)[:5]
                missing = sorted(taken - named)[:5]
                raise InputError(f"the DEF and {args.changes} disagree: named but free {' '.join(extra) or '-'}, "
                                 f"used but not named {' '.join(missing) or '-'}")
        sizes, reach = free_reach(args.def_file, args.lef, spares, used)
        regions = clusters(spares, sizes)
        write_list(args.out, args.def_file, spares, used)
        write_report(args.report, args, spares, used, regions, reach)
    except (InputError, spare_reach.InputError) as error:
        print(f"SPARE USE FAIL: {error}")
        return 1
    except OSError as error:
        print(f"SPARE USE FAIL: cannot write {error.filename}: {error.strerror}")
        return 1
    print(f"SPARE USE PASS: {sum(used.values())} of {len(spares)} spares used, list in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

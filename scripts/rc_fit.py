#!/usr/bin/env python3
"""Per-layer R and C scale factors that bring the global-route estimate onto extraction.

Reads the global routes and the extracted parasitics that the RC correlation wrote, and fits, over the routed
signal nets, each net's extracted capacitance to its global-route length on each layer times the layer's
capacitance, and its summed resistance to the same lengths times the layer's resistance plus its vias. Writes
the factors and the set_layer_rc lines they give, for the technology set-up to take. Exit 1 when it cannot fit.

Extraction takes each via's resistance from the technology LEF, so the fit does too, and only the metals'
resistance is scaled: fitted along with the vias, whose counts follow the metal lengths, the factors trade
against each other.
"""
import os
import argparse
import collections
import pathlib
import re
import sys

import numpy

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
VIAS = ("Via1", "Via2", "Via3", "Via4")
MIN_NETS = 1000


def fail(message):
    print(f"FIT FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--layer-rc", required=True, help="layer_rc.tcl of the technology set-up")
parser.add_argument("--tech-lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--dir", default="build/rc_correlation", help="the correlation's outputs")
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for its units")
args = parser.parse_args()

folder = pathlib.Path(args.dir)
segments_path = folder / "segments.txt"
spef_path = folder / "extracted_slow.spef"
for path in (pathlib.Path(args.layer_rc), pathlib.Path(args.tech_lef), segments_path, spef_path, pathlib.Path(args.def_file)):
    if not path.is_file():
        fail(f"missing {path}")

# LAYER RC OF THE ESTIMATE (kOhm/um, pF/um; vias kOhm)
rc_text = pathlib.Path(args.layer_rc).read_text()
layer_r, layer_c, via_r = {}, {}, {}
for layer, r, c in re.findall(r"set_layer_rc -layer (\S+)\s+-resistance (\S+) -capacitance (\S+)", rc_text):
    layer_r[layer], layer_c[layer] = float(r), float(c)
for via, r in re.findall(r"set_layer_rc -via (\S+)\s+-resistance (\S+)", rc_text):
    via_r[via] = float(r)
if any(layer not in layer_c for layer in METALS) or any(via not in via_r for via in VIAS):
    fail(f"{args.layer_rc} lacks a metal or via layer")

# Via resistance as extraction takes it (Ohm a cut)
lef = re.sub(r"#.*", "", pathlib.Path(args.tech_lef).read_text())
lef_via = {name: float(value) for name, value in
           re.findall(r"^\s*LAYER\s+(\w+)\s*\n(?:(?!^\s*END\b).)*?^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", lef, re.M | re.S)}
if any(via not in lef_via for via in VIAS):
    fail(f"{args.tech_lef} gives no resistance for a via layer")

with open(args.def_file) as handle:
    head = handle.read(20000)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
if not units:
    fail(f"no units in {args.def_file}")
dbu = float(units[1])

# GLOBAL ROUTES: length on each metal (um) and vias on each cut layer, per net
lengths = collections.defaultdict(lambda: dict.fromkeys(METALS, 0.0))
vias = collections.defaultdict(lambda: dict.fromkeys(VIAS, 0))
net = None
for line in segments_path.read_text().splitlines():
    words = line.split()
    if len(words) == 6:
        x1, y1, layer1, x2, y2, layer2 = words
        if layer1 == layer2:
            if layer1 in METALS:
                lengths[net][layer1] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / dbu
        else:
            low, high = sorted((METALS.index(layer1), METALS.index(layer2)))
            for index in range(low, high):
                vias[net][VIAS[index]] += 1
    elif len(words) == 1 and words[0] not in "()":
        net = plain(words[0])
if not lengths:
    fail(f"no global route in {segments_path}")

# EXTRACTION: total capacitance (pF, with the slow corner's scale) and summed resistance (Ohm) per net
spef = spef_path.read_text()
c_unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF", spef, re.M)
r_unit = re.search(r"^\*R_UNIT\s+(\S+)\s+OHM", spef, re.M)
if not c_unit or not r_unit:
    fail(f"{spef_path} gives no C_UNIT in PF or R_UNIT in OHM")
c_scale, r_scale = float(c_unit[1]), float(r_unit[1])
names = {key: plain(value) for key, value in re.findall(r"^(\*\d+)\s+(\S+)$", spef.split("*D_NET", 1)[0], re.M)}
extracted_c, extracted_r = {}, {}
for block in spef.split("*D_NET ")[1:]:
    header, _, body = block.partition("\n")
    name, total = header.split()[:2]
    name = names.get(name, plain(name))
    extracted_c[name] = float(total) * c_scale
    resistors = body.split("*RES", 1)[1].split("*END", 1)[0] if "*RES" in body else ""
    extracted_r[name] = r_scale * sum(float(words[3]) for words in (line.split() for line in resistors.splitlines())
                                      if len(words) == 4)

# FIT
fitted = [name for name in lengths if name in extracted_c and sum(lengths[name].values()) > 0]
if len(fitted) < MIN_NETS:
    fail(f"only {len(fitted)} nets have both global routes and extraction")
unrouted = [name for name in extracted_c if name not in fitted]
unrouted_share = sum(extracted_c[name] for name in unrouted) / sum(extracted_c.values())

c_terms = numpy.array([[layer_c[layer] * lengths[name][layer] for layer in METALS] for name in fitted])
c_target = numpy.array([extracted_c[name] for name in fitted])
r_terms = numpy.array([[1e3 * layer_r[layer] * lengths[name][layer] for layer in METALS] for name in fitted])
via_terms = numpy.array([sum(lef_via[via] * vias[name][via] for via in VIAS) for name in fitted])
r_target = numpy.array([extracted_r[name] for name in fitted]) - via_terms
estimate_vias = numpy.array([sum(1e3 * via_r[via] * vias[name][via] for via in VIAS) for name in fitted])


def solve(terms, target, labels):
    # Layers that no net uses keep a factor of 1
    used = [index for index in range(terms.shape[1]) if terms[:, index].any()]
    factors = numpy.ones(terms.shape[1])
    factors[used] = numpy.linalg.lstsq(terms[:, used], target, rcond=None)[0]
    if not numpy.all(numpy.isfinite(factors)) or numpy.any(factors[used] <= 0):
        fail("a factor came out non-positive: " + ", ".join(f"{label} {value:.3f}" for label, value in zip(labels, factors)))
    return factors


def spread(terms, target, factors):
    before = terms.sum(axis=1) - target
    after = terms @ factors - target
    return (numpy.abs(before).sum() / target.sum(), numpy.abs(after).sum() / target.sum(),
            terms.sum() / target.sum(), (terms @ factors).sum() / target.sum())


c_factors = solve(c_terms, c_target, METALS)
r_factors = solve(r_terms, r_target, METALS)
c_quality = spread(c_terms, c_target, c_factors)
# Resistance error over the whole net: the estimate's own vias before, the LEF's after
r_total = r_target + via_terms
r_before = r_terms.sum(axis=1) + estimate_vias
r_after = r_terms @ r_factors + via_terms
r_quality = (numpy.abs(r_before - r_total).sum() / r_total.sum(), numpy.abs(r_after - r_total).sum() / r_total.sum(),
             r_before.sum() / r_total.sum(), r_after.sum() / r_total.sum())

# REPORT
lines = [f"# Fitted on {len(fitted)} routed nets of {args.def_file}: global-route lengths against extraction.",
         f"# Capacitance: estimate/extraction {c_quality[2]:.3f} before, {c_quality[3]:.3f} after; "
         f"absolute error {100 * c_quality[0]:.1f}% before, {100 * c_quality[1]:.1f}% after.",
         f"# Resistance: estimate/extraction {r_quality[2]:.3f} before, {r_quality[3]:.3f} after; "
         f"absolute error {100 * r_quality[0]:.1f}% before, {100 * r_quality[1]:.1f}% after.",
         f"# Nets with no global-route length hold {100 * unrouted_share:.1f}% of the extracted capacitance.",
         "# layer   R scale  C scale"]
for index, layer in enumerate(METALS):
    lines.append(f"#   {layer:7} {r_factors[index]:7.3f}  {c_factors[index]:7.3f}")
for via in VIAS:
    lines.append(f"#   {via:7} {1e-3 * lef_via[via] / via_r[via]:7.3f}   (the LEF's {lef_via[via]:g} Ohm a cut)")
for index, layer in enumerate(METALS):
    lines.append(f"set_layer_rc -layer {layer:6} -resistance {layer_r[layer] * r_factors[index]:.4e} "
                 f"-capacitance {layer_c[layer] * c_factors[index]:.4e}")
for via in VIAS:
    lines.append(f"set_layer_rc -via {via:8} -resistance {1e-3 * lef_via[via]:.4e}")

fit_file = folder / "layer_rc_fit.tcl"
fit_file.write_text("\n".join(lines) + "\n")
print("\n".join(line.lstrip("# ") for line in lines if line.startswith("#")))
print(f"written: {fit_file}")

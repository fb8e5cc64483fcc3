#!/usr/bin/env python3
"""Every net that a metal-only ECO rerouted must hold global routes in the ECO's database, as the correlation's
estimate reads them (segments written by its estimate session)."""

import argparse
import re
import sys


def fail(message):
    print(f"ECO GUIDES FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--changes", required=True, help="the stage's change report")
parser.add_argument("--segments", required=True, help="global-route segments of the correlation")
parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
args = parser.parse_args()

rerouted = [line.split()[1] for line in read(args.changes).splitlines()
            if line.startswith("rerouted ") and len(line.split()) == 2]
if not rerouted:
    fail(f"{args.changes} names no rerouted net")

# Segments: a net's name on its own line, then its segments between lines holding ( and )
routed = set()
lines = read(args.segments).splitlines()
for index, line in enumerate(lines[:-1]):
    if line == "(" and index > 0:
        routed.add(lines[index - 1])
if not routed:
    fail(f"no net read from {args.segments}")

nets = read(args.def_file).split("\nNETS ", 1)
if len(nets) != 2:
    fail(f"{args.def_file} has no NETS section")
present = set(re.findall(r"^\s*- (\S+)", nets[1].split("\nEND NETS", 1)[0], re.M))
kept = [net for net in rerouted if net in present]
missing = [net for net in kept if net not in routed and net.replace("\\", "") not in routed]
print(f"{len(rerouted)} nets rerouted by the ECO, {len(kept)} of them in the DEF, {len(routed)} nets with global "
      f"routes in the database")
if missing:
    fail(f"{len(missing)} rerouted nets hold no global route, first {' '.join(missing[:5])}")
print(f"ECO GUIDES PASS: every rerouted net holds the stage's incremental global route")

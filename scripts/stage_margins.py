#!/usr/bin/env python3
"""Stage margins against the final layout.

For each stage (placement, clock tree, global route), an endpoint whose setup slack at that stage meets the
stage's margin from margins.tcl must not fail after extraction on the final layout. Each layout is timed in a
session of its own: the stages' databases in the router, which alone reads them, and the final DEF in OpenROAD
with sign-off's extraction. Exit 1 on any such endpoint, or when a session cannot run.
"""
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "endpoint_slacks.tcl"
STAGES = ("place", "cts", "grt")


def fail(message):
    print(f"CHECK FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--router", required=True, help="the router's command line, which runs a Tcl file")
parser.add_argument("--openroad", default="openroad -no_init -exit")
parser.add_argument("--margins", required=True, help="margins.tcl of the technology set-up")
parser.add_argument("--out", default="build/stage_margins")
parser.add_argument("--worst", type=int, default=10, help="endpoints listed")
parser.add_argument("place", help="placement database")
parser.add_argument("cts", help="clock tree database")
parser.add_argument("grt", help="global route database")
parser.add_argument("final", help="final layout DEF")
args = parser.parse_args()

# MARGINS
margins_path = pathlib.Path(args.margins)
if not margins_path.is_file():
    fail(f"missing {margins_path}")
margins = {stage: float(value) for stage, value in
           re.findall(r"^\s*set\s+setup_margin\((\w+)\)\s+([-\d.eE+]+)", margins_path.read_text(), re.M)}
missing = [stage for stage in STAGES if stage not in margins]
if missing:
    fail(f"{margins_path} gives no margin for {', '.join(missing)}")

if not args.final.endswith(".def"):
    fail(f"the final layout is timed as sign-off times it, from its DEF: {args.final}")

# SESSIONS
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
slacks = {}
for stage, layout in zip(STAGES + ("final",), (args.place, args.cts, args.grt, args.final)):
    if not pathlib.Path(layout).is_file():
        fail(f"missing {stage} layout {layout}")
    table = out / f"{stage}.tsv"
    table.unlink(missing_ok=True)
    tool = args.router if layout.endswith(".odb") else args.openroad
    log = out / f"{stage}.log"
    env = {"STAGE": stage, "LAYOUT": layout, "SLACKS": str(table)}
    with log.open("w") as handle:
        status = subprocess.run(shlex.split(tool) + [str(SESSION)], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **env}).returncode
    if status != 0 or not table.is_file():
        fail(f"{stage} session ended with {status}; see {log}")
    found = {}
    for line in table.read_text().splitlines():
        if line.startswith("#"):
            continue
        pin, value = line.split("\t")
        found[pin] = float(value)
    if not found:
        fail(f"{stage} session timed no endpoint; see {log}")
    slacks[stage] = found
    print(f"{stage:6} {layout}: {len(found)} endpoints, worst {min(found.values()):.3f} ns")

# COMPARISON
final = slacks["final"]
misses = []
print()
print(f"{'stage':6} {'margin':>7} {'endpoints':>9} {'meet':>6} {'absent':>6} {'fail at end':>11}  worst case")
for stage in STAGES:
    margin = margins[stage]
    meeting = {pin: slack for pin, slack in slacks[stage].items() if slack >= margin}
    absent = [pin for pin in meeting if pin not in final]
    failing = sorted(((final[pin], slack, pin) for pin, slack in meeting.items() if pin in final and final[pin] < 0))
    # Closest call among the endpoints that met the margin: the lowest final slack
    closest = min(((final[pin], slack, pin) for pin, slack in meeting.items() if pin in final), default=None)
    worst = closest and f"{closest[2]}: {closest[1]:.3f} ns at {stage}, {closest[0]:.3f} ns at the end"
    print(f"{stage:6} {margin:7.3f} {len(slacks[stage]):9d} {len(meeting):6d} {len(absent):6d} {len(failing):11d}  {worst}")
    misses += [(stage, *entry) for entry in failing]

# The final layout may have endpoints that a stage did not have (repair copies); those are not judged
new = [pin for pin in final if pin not in slacks["grt"]]
print(f"\nfinal: {sum(1 for value in final.values() if value < 0)} failing endpoints, "
      f"{len(new)} endpoints absent at global route")
if misses:
    print(f"\nEndpoints that met a stage's margin and fail after extraction (worst {args.worst}):")
    for stage, end_slack, stage_slack, pin in sorted(misses, key=lambda entry: entry[1])[:args.worst]:
        print(f"  {stage:6} {stage_slack:8.3f} -> {end_slack:8.3f} ns  {pin}")
    print(f"CHECK FAIL: {len(misses)} endpoint-stage pairs met the margin and fail at the end")
    sys.exit(1)
print("CHECK PASS: every endpoint that met a stage's margin meets setup after extraction")

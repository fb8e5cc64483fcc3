#!/usr/bin/env python3
"""RC correlation of the global-route estimate against extraction on a routed layout.

The worst setup paths at the slow corner, timed on global-route parasitics (the layer RC of the technology
set-up) in the router from its database, are timed again, pin for pin, on sign-off's extraction of the DEF in
OpenROAD. The data path delay of each may differ by at most 10%, and by 3% on average. Exit 1 on a miss, or
when a session cannot run.
"""
import argparse
import os
import pathlib
import shlex
import statistics
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "rc_paths.tcl"
MEAN_LIMIT = 0.03
PATH_LIMIT = 0.10


def fail(message):
    print(f"CHECK FAIL: {message}")
    sys.exit(1)


def run(tool, log, **env):
    with log.open("w") as handle:
        status = subprocess.run(shlex.split(tool) + [str(SESSION)], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT, env={**os.environ, **env}).returncode
    if status != 0:
        fail(f"{env['MODE']} session ended with {status}; see {log}")


def read_paths(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    for line in path.read_text().splitlines():
        slack, delay, pins = line.split("\t")
        rows.append((float(slack), float(delay), pins.split()))
    return rows


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--router", required=True, help="the router's command line, which runs a Tcl file")
parser.add_argument("--openroad", default="openroad -no_init -exit")
parser.add_argument("--paths", type=int, default=500)
parser.add_argument("--worst", type=int, default=10, help="paths listed")
parser.add_argument("--out", default="build/rc_correlation")
parser.add_argument("database", help="routed database, which holds its global routes")
parser.add_argument("def_file", metavar="def", help="the same layout as DEF")
args = parser.parse_args()

for path in (args.database, args.def_file):
    if not pathlib.Path(path).is_file():
        fail(f"missing {path}")

# SESSIONS
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
table = out / "paths.tsv"
for stale in (table, out / "paths.tsv.extracted"):
    stale.unlink(missing_ok=True)
run(args.router, out / "estimate.log", MODE="estimate", LAYOUT=args.database, PATHS=str(table),
    SEGMENTS=str(out / "segments.txt"), PATH_COUNT=str(args.paths))
run(args.openroad, out / "extract.log", MODE="extract", LAYOUT=args.def_file, PATHS=str(table),
    SPEF=str(out / "extracted_slow.spef"))

estimated = read_paths(table)
extracted = read_paths(out / "paths.tsv.extracted")
if len(estimated) != args.paths or len(extracted) != len(estimated):
    fail(f"{len(estimated)} estimated and {len(extracted)} extracted paths, {args.paths} wanted")

# COMPARISON
# Error of the estimate against extraction, in parts of the extracted delay
rows = []
for (slack_est, delay_est, pins), (slack_ext, delay_ext, pins_ext) in zip(estimated, extracted):
    if pins != pins_ext:
        fail(f"path to {pins[-2]} differs between the sessions")
    if delay_ext <= 0:
        fail(f"path to {pins[-2]} has an extracted delay of {delay_ext} ns")
    rows.append(((delay_est - delay_ext) / delay_ext, delay_est, delay_ext, slack_est, slack_ext,
                 pins[0].strip("{}"), pins[-2].strip("{}")))

errors = [row[0] for row in rows]
mean = statistics.fmean(errors)
mean_abs = statistics.fmean(abs(error) for error in errors)
worst = max(rows, key=lambda row: abs(row[0]))
over = [row for row in rows if abs(row[0]) > PATH_LIMIT]
slack_shift = statistics.fmean(row[4] - row[3] for row in rows)

print(f"{len(rows)} worst setup paths at the slow corner, {args.database} against extraction of {args.def_file}")
print(f"delay error of the estimate: mean {100 * mean:+.2f}% (limit {100 * MEAN_LIMIT:.0f}%), "
      f"mean absolute {100 * mean_abs:.2f}%, worst {100 * worst[0]:+.2f}% (limit {100 * PATH_LIMIT:.0f}%)")
print(f"estimate under extraction on {sum(1 for error in errors if error < 0)} paths, over on "
      f"{sum(1 for error in errors if error > 0)}; paths over {100 * PATH_LIMIT:.0f}%: {len(over)}")
print(f"slack: worst {min(row[3] for row in rows):.3f} ns estimated, {min(row[4] for row in rows):.3f} ns extracted; "
      f"mean gain on extraction {slack_shift:+.3f} ns")
print(f"\n{'error':>8} {'estimate':>9} {'extracted':>9} {'slack est':>9} {'slack ext':>9}  endpoint (from startpoint)")
for row in sorted(rows, key=lambda row: -abs(row[0]))[:args.worst]:
    print(f"{100 * row[0]:+7.2f}% {row[1]:9.3f} {row[2]:9.3f} {row[3]:9.3f} {row[4]:9.3f}  {row[6]} (from {row[5]})")

with (out / "errors.tsv").open("w") as handle:
    handle.write("error\testimate_ns\textracted_ns\tslack_estimate_ns\tslack_extracted_ns\tstartpoint\tendpoint\n")
    for row in rows:
        handle.write("\t".join(str(value) for value in row) + "\n")

if abs(mean) > MEAN_LIMIT or over:
    print(f"CHECK FAIL: mean error {100 * mean:+.2f}%, {len(over)} paths over {100 * PATH_LIMIT:.0f}%")
    sys.exit(1)
print("CHECK PASS: the global-route estimate tracks extraction")

import argparse
import re
import sys
from pathlib import Path

# Rows of sign-off's timing facts: slack SIDE ROLE IS_PORT SLACK_NS ENDPOINT STARTPOINT
parser = argparse.ArgumentParser()
parser.add_argument("timing", help="sign-off's timing folder, with MODE/CORNER/sta.tsv below it")
parser.add_argument("--count", type=int, default=10)
arguments = parser.parse_args()

SETS = [
    ("setup", "max", "slow_1p08V_125C"),
    ("hold", "min", "fast_1p32V_m40C"),
]
MODES = ["func", "shift"]


def unit_of(pin):
    if "/" not in pin and "." not in pin:
        return "port"
    match = re.match(r"\\?(u_[a-z0-9_]+)\.", pin)
    return match.group(1) if match else "siaya_cr"


def read_slacks(path, side):
    if not path.is_file():
        sys.exit(f"worst_paths: missing {path}")
    rows = []
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] != "slack" or words[1] != side:
            continue
        if len(words) < 7:
            sys.exit(f"worst_paths: cannot read line of {path}: {line}")
        rows.append((float(words[4]), words[3] == "1", words[2], words[5], words[6]))
    if not rows:
        sys.exit(f"worst_paths: no {side} slack in {path}")
    return rows


for name, side, corner in SETS:
    worst = {}
    for mode in MODES:
        for slack, is_port, role, endpoint, startpoint in read_slacks(Path(arguments.timing) / mode / corner / "sta.tsv", side):
            if endpoint not in worst or slack < worst[endpoint][0]:
                worst[endpoint] = (slack, mode, role, startpoint)
    ranked = sorted(worst.items(), key=lambda item: item[1][0])[: arguments.count]
    print(f"{name}, {corner}, worst of {' and '.join(MODES)} for each endpoint")
    print("rank\tslack_ns\tmode\tcheck\tstartpoint\tendpoint\tunits")
    for rank, (endpoint, (slack, mode, role, startpoint)) in enumerate(ranked, 1):
        units = unit_of(startpoint)
        if unit_of(endpoint) != units:
            units += ">" + unit_of(endpoint)
        print(f"{rank}\t{slack:.3f}\t{mode}\t{role}\t{startpoint}\t{endpoint}\t{units}")
    print()

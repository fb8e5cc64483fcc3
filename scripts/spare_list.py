#!/usr/bin/env python3
"""Writes the hand-off list of spare cells from a routed DEF: instance, cell, origin, orientation, cluster and,
for flops, clock."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NAME = re.compile(r"^spare_(c\d+)_(axil_)?(\w+?)_(\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units = None
    rows = []
    inside = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- " + arguments.prefix):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"spare_list: unparsed component line: {line.strip()}")
                name, cell, status, x, y, orient = match.groups()
                if status != "FIXED":
                    sys.exit(f"spare_list: {name} is {status}, not FIXED")
                label = NAME.match(name)
                if not label or not cell.endswith(label.group(3)):
                    sys.exit(f"spare_list: {name} of {cell} does not follow the spare naming")
                clock = ""
                if "sdfrbpq" in cell:
                    clock = "axil_clk" if label.group(2) else "clk"
                rows.append((name, cell, int(x), int(y), orient, label.group(1), clock))
    if units is None or not inside:
        sys.exit("spare_list: no UNITS or COMPONENTS in the DEF")
    if not rows:
        sys.exit("spare_list: no spare cells in the DEF")

    with open(arguments.out, "w") as out:
        out.write(f"# Spare cells of siaya_cr, written by scripts/spare_list.py from {arguments.def_file}\n")
        out.write("# instance cell x_um y_um orientation cluster clock\n")
        for name, cell, x, y, orient, cluster, clock in sorted(rows):
            out.write(f"{name} {cell} {x / units:.3f} {y / units:.3f} {orient} {cluster} {clock or '-'}\n")
    clusters = len({row[5] for row in rows})
    print(f"spare list: {len(rows)} cells in {clusters} clusters written to {arguments.out}")


if __name__ == "__main__":
    main()

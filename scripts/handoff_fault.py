#!/usr/bin/env python3
import argparse
import re
import sys


def pin_section(text, pin):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"handoff_fault: no PIN {pin}")
    return match


def move_rects(section, dx, dy):
    def moved(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"
    return re.sub(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", moved, section)


def lef_pin_moved(text, pin):
    """The pin's shapes 5 um along the west or east edge."""
    match = pin_section(text, pin)
    return text[:match.start()] + move_rects(match.group(0), 0.0, 5.0) + text[match.end():]


def lef_pin_inside(text, pin):
    """The pin's shapes 200 um into the block, under its obstructions."""
    match = pin_section(text, pin)
    return text[:match.start()] + move_rects(match.group(0), 200.0, 0.0) + text[match.end():]


def lef_antenna(text, pin):
    """The pin's gate area doubled."""
    match = pin_section(text, pin)
    section, count = re.subn(r"ANTENNAGATEAREA ([\d.]+)",
                             lambda found: f"ANTENNAGATEAREA {2 * float(found.group(1)):.6f}", match.group(0))
    if count == 0:
        sys.exit(f"handoff_fault: PIN {pin} has no ANTENNAGATEAREA")
    return text[:match.start()] + section + text[match.end():]


def lib_port_missing(text, pin):
    """The pin's group left out of the Liberty cell."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"handoff_fault: no pin {pin} in the Liberty")
    start = text.rfind("\n", 0, start) + 1
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    return text[:start] + text[text.index("\n", end) + 1:]


def sdc_source(text, path):
    """A procedure file of this machine sourced at the top, as the committed SDCs do."""
    return f"source {path}\n" + text


FAULTS = {"lef-pin-moved": lef_pin_moved, "lef-pin-inside": lef_pin_inside, "lef-antenna": lef_antenna,
          "lib-port-missing": lib_port_missing, "sdc-source": sdc_source}


def main():
    parser = argparse.ArgumentParser(description="Faulty copy of one hand-off view")
    parser.add_argument("view")
    parser.add_argument("copy")
    parser.add_argument("fault", choices=sorted(FAULTS) + ["empty"])
    parser.add_argument("target", nargs="?", default="", help="pin, or the file that the SDC sources")
    args = parser.parse_args()
    if args.fault == "empty":
        open(args.copy, "w").close()
        return
    text = open(args.view).read()
    changed = FAULTS[args.fault](text, args.target)
    if changed == text:
        sys.exit(f"handoff_fault: {args.fault} changed nothing in {args.view}")
    open(args.copy, "w").write(changed)


if __name__ == "__main__":
    main()

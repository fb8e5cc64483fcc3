#!/usr/bin/env python3
import argparse
import re
import sys

from lef_abstract import LefError, read_macro

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def ports_of(macro):
    """Signal ports of the macro in LEF order: {base: (direction, [bit indices] or None)}."""
    ports = {}
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.direction not in DIRECTIONS:
            raise LefError(f"pin {pin.name} has direction '{pin.direction}'")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        direction = DIRECTIONS[pin.direction]
        known = ports.setdefault(base, (direction, [] if bit is not None else None))
        if known[0] != direction or (bit is None) != (known[1] is None):
            raise LefError(f"pin {pin.name} does not fit port {base}")
        if bit is not None:
            known[1].append(bit)
    for base, (direction, bits) in ports.items():
        if bits is not None and sorted(bits) != list(range(len(bits))):
            raise LefError(f"bus {base} has bits {sorted(bits)}")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Top netlist that instantiates the block with every port brought out")
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="siaya_cr_top")
    parser.add_argument("--instance", default="u_block")
    args = parser.parse_args()
    try:
        macro = read_macro(args.lef)
        ports = ports_of(macro)
    except (LefError, OSError) as error:
        print(f"CHECK FAIL: {error}")
        sys.exit(1)
    if not ports:
        print(f"CHECK FAIL: {args.lef} has no signal pin")
        sys.exit(1)

    declarations = []
    connections = []
    for base, (direction, bits) in ports.items():
        width = f"[{len(bits) - 1}:0] " if bits is not None else ""
        declarations.append(f"  {direction} {width}{base}")
        connections.append(f"    .{base}({base})")
    with open(args.netlist, "w") as handle:
        handle.write(f"module {args.top} (\n")
        handle.write(",\n".join(declarations))
        handle.write("\n);\n\n")
        handle.write(f"  {macro.name} {args.instance} (\n")
        handle.write(",\n".join(connections))
        handle.write("\n  );\n\nendmodule\n")
    bits = sum(len(bits) if bits is not None else 1 for _, bits in ports.values())
    print(f"top netlist {args.netlist}: {args.top} with {macro.name} {args.instance}, {len(ports)} ports, {bits} bits")


if __name__ == "__main__":
    main()

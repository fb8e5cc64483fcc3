#!/usr/bin/env python3
"""Writes a copy of a netlist with one known fault, as bad input for the netlist checks."""
import argparse
import re
import sys

from scan_chains import Netlist, Unreadable, trace


def statement_span(text, inst):
    """Start and end of an instance's statement in the netlist text."""
    name = re.escape(inst) if re.fullmatch(r"[A-Za-z_]\w*", inst) else r"\\" + re.escape(inst) + r"\s"
    match = re.search(r"\s" + name + r"\s*\(", text)
    if not match:
        raise Unreadable(f"instance {inst} not found in the text")
    return match.start(), text.index(");", match.end()) + 2


def set_pin(text, inst, pin, value):
    start, end = statement_span(text, inst)
    statement, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda _: f".{pin}({value})", text[start:end])
    if count != 1:
        raise Unreadable(f"{inst} has no pin {pin}")
    return text[:start] + statement + text[end:]


def pin_text(text, inst, pin):
    start, end = statement_span(text, inst)
    # Kept as written: an escaped name needs its closing space
    return re.search(r"\.%s\(([^()]*)\)" % pin, text[start:end]).group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["swap-links", "tie-scd", "tie-sce", "reset-off", "reset-async"])
    parser.add_argument("--port", default="s_axil_bvalid", help="reset-off: the output whose flop loses its reset")
    args = parser.parse_args()

    text = open(args.netlist).read()
    netlist = Netlist(args.netlist)
    chains, faults = trace(netlist)
    if faults:
        raise Unreadable(f"the input netlist is faulty already: {faults[0]}")

    if args.fault == "swap-links":
        # Flop 100 of chain 1 and flop 200 of chain 2 trade scan inputs
        first, second = chains[1]["flops"][100], chains[2]["flops"][200]
        first_scd, second_scd = pin_text(text, first, "SCD"), pin_text(text, second, "SCD")
        text = set_pin(set_pin(text, first, "SCD", second_scd), second, "SCD", first_scd)
        what = f"SCD of {first} (chain 1) and {second} (chain 2) swapped"
    elif args.fault == "tie-scd":
        flop = chains[4]["flops"][150]
        text = set_pin(text, flop, "SCD", "1'b0")
        what = f"SCD of {flop} (chain 4, flop 150) tied low"
    elif args.fault == "tie-sce":
        flop = chains[3]["flops"][200]
        text = set_pin(text, flop, "SCE", "1'b0")
        what = f"SCE of {flop} (chain 3, flop 200) tied low"
    elif args.fault == "reset-async":
        # The core's synchronizer output flop cleared straight from the port, as before reset sampling
        flops = [inst for inst, (cell, pins) in netlist.cells.items()
                 if "u_core_reset_sync" in inst and "stage2" in inst and "RESET_B" in pins]
        if len(flops) != 1:
            raise Unreadable("no single second stage of u_core_reset_sync with a RESET_B pin")
        text = set_pin(text, flops[0], "RESET_B", "rst_n")
        what = f"RESET_B of {flops[0]} driven from rst_n"
    else:
        drivers = [inst for inst, (cell, pins) in netlist.cells.items()
                   if pins.get("Q") == args.port and "RESET_B" in pins]
        if len(drivers) != 1:
            raise Unreadable(f"no single flop with a reset drives {args.port}")
        text = set_pin(text, drivers[0], "RESET_B", "1'b1")
        what = f"RESET_B of {drivers[0]} tied high"

    with open(args.output, "w") as out:
        out.write(text)
    print(f"{args.output}: {what}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError) as error:
        print(f"ERROR {error}")
        sys.exit(2)

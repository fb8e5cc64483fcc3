#!/usr/bin/env python3
"""Writes the [frozen] exceptions of the ECO's sign-off configuration from the ECO's change report: every
start cell that the ECO removed, and every new clock sink. Fill cells are left out, since the frozen check
does not count them."""

import sys

report, output = sys.argv[1], sys.argv[2]
removed, sinks = [], []
for line in open(report):
    words = line.split()
    if len(words) < 3:
        continue
    kind, name, master = words[0], words[1], words[2]
    if kind == "FAIL":
        sys.exit(f"{report} records a failed ECO: {line.strip()}")
    if kind == "removed" and not master.startswith("sg13g2_fill_"):
        removed.append(name)
    if kind == "added" and (master.startswith("sg13g2_sdf") or master == "sg13g2_dllrq_1"):
        sinks.append(name)
if not removed or not sinks:
    sys.exit(f"{report} lists no removed cell or no new clock sink")


def toml_list(names):
    return "\n".join(f'  "{name}",' for name in names)


with open(output, "w") as handle:
    handle.write(f"# Written by scripts/eco_frozen.py from {report}\n")
    handle.write("[frozen]\nexcept = [\n")
    handle.write(f"  # removed: the old read multiplexer of s_axil_rdata[8] and [9], and the hold buffers on its inputs\n")
    handle.write(toml_list(removed) + "\n")
    handle.write("  # new clock sinks: the three flops of the change and the lockup latch of the chain that one joins\n")
    handle.write(toml_list(sinks) + "\n]\n")
print(f"{output}: {len(removed)} removed cells and {len(sinks)} new clock sinks")

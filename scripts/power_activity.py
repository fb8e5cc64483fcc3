#!/usr/bin/env python3
"""Netlist copy, activity counter and pin activity for the power check.

Verilator's tracing stops its compiler on this netlist, so the harness counts activity itself: every net of
the netlist's top goes into one vector, which power_activity.cpp watches. The simulated copy gives the inner
nets plain names for that; each window's counts are then written as SAIF with the real names, onto the cell
pins of each net, which is what the timer annotates.

    power_activity.py netlist IN.v OUT.v NETS.tsv ACTIVITY.sv     copy, net table and counter module
    power_activity.py window NETS.tsv COUNTS OUT.saif             the window's SAIF
"""
import collections
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
TOP = "siaya_cr_power.bench.dut"
SCOPE = ("siaya_cr_power", "bench", "dut")
CONNECTION = r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)"
BUS = r"\.(\w+)\(\s*\{([^}]*)\}\s*\)"
BIT = r"\\\S+\s|[^,\s{}]+"


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def raw(name):
    return name.strip().lstrip("\\")


def copy_netlist(source, target, table, counter):
    text = open(source).read()
    wires = [match.strip() for match in re.findall(r"^\s*wire\s+(\\\S+\s|[^\s;]+)\s*;", text, re.M)]
    if not wires:
        fail(f"{source} declares no wire")
    plain = {name: f"n{index}" for index, name in enumerate(wires)}
    ports = []
    for width, names in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            ports += [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]

    rows = []
    for cell, instance, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", text,
                                           re.M | re.S):
        if cell not in KEYWORDS:
            rows += [(raw(instance), pin, raw(net)) for pin, net in re.findall(CONNECTION, body)]
            # Macro buses, most significant bit first
            for pin, inner in re.findall(BUS, body):
                bits = re.findall(BIT, inner)
                rows += [(raw(instance), f"{pin}[{len(bits) - 1 - index}]", raw(net)) for index, net in
                         enumerate(bits) if not re.match(r"\d", net.strip())]
    if len(rows) < 1000:
        fail(f"{source}: only {len(rows)} pin connections found")

    def rename(name):
        return plain.get(name.strip(), name)

    text = re.sub(CONNECTION, lambda match: f".{match[1]}({rename(match[2])})", text)
    text = re.sub(r"^(\s*assign\s+)(\\\S+\s|[^\s=]+)(\s*=\s*)(\\\S+\s|[^\s;]+)(\s*;)",
                  lambda match: match[1] + rename(match[2]) + match[3] + rename(match[4]) + match[5], text, flags=re.M)
    text = re.sub(r"^(\s*wire\s+)(\\\S+\s|[^\s;]+)(\s*;)", lambda match: match[1] + rename(match[2]) + match[3],
                  text, flags=re.M)
    # A bus connection left unrenamed names a net that no longer exists, which the simulator then creates
    # undriven, so the macros' pins would float.
    text = re.sub(BUS, lambda match: f".{match[1]}({{{', '.join(rename(bit) for bit in re.findall(BIT, match[2]))}}})",
                  text)
    # Every connection must now name a renamed wire, a port or a constant
    known = set(plain.values()) | set(ports) | {port.split("[")[0] for port in ports}
    used = [net for _, net in re.findall(CONNECTION, text)]
    used += [bit for _, inner in re.findall(BUS, text) for bit in re.findall(BIT, inner)]
    stray = sorted({net.strip() for net in used if net.strip() not in known and not re.match(r"\d", net.strip())})
    if stray:
        fail(f"{source}: {len(stray)} connected nets are neither wires nor ports, e.g. {stray[0]}")
    open(target, "w").write(text)

    # Counter index: the ports' bits, then the inner nets
    watched = [(port, port) for port in ports] + [(number, raw(name)) for name, number in plain.items()]
    with open(table, "w") as handle:
        for index, (_, name) in enumerate(watched):
            handle.write(f"{'port' if index < len(ports) else 'net'}\t{index}\t{name}\n")
        for instance, pin, net in rows:
            handle.write(f"pin\t{instance}\t{pin}\t{net}\n")
    lines = [f"// Every net of {source}, for the power harness. Written by scripts/power_activity.py.",
             "module siaya_cr_activity;", "  timeunit 1ns;", "  timeprecision 1ps;",
             f"  localparam int NETS = {len(watched)};",
             '  import "DPI-C" function void activity_start(input int count, input bit [NETS-1:0] values, input real now);',
             '  import "DPI-C" function void activity_sample(input bit [NETS-1:0] values, input real now);',
             '  import "DPI-C" function int activity_write(input string path, input real now);',
             "  wire [NETS-1:0] values;"]
    lines += [f"  assign values[{index}] = {TOP}.{simulated};" for index, (simulated, _) in enumerate(watched)]
    lines += ["  always @(values) activity_sample(values, $realtime);",
              "  task automatic start();", "    activity_start(NETS, values, $realtime);", "  endtask",
              "  function automatic int write(input string path);", "    return activity_write(path, $realtime);",
              "  endfunction", "endmodule"]
    open(counter, "w").write("\n".join(lines) + "\n")


def window(table, counts, target):
    names, ports, pins = {}, [], collections.defaultdict(list)
    for line in open(table):
        words = line.rstrip("\n").split("\t")
        if words[0] == "pin":
            pins[words[3]].append((words[1], words[2]))
        else:
            names[int(words[1])] = words[2]
            if words[0] == "port":
                ports.append(words[2])
    lines = open(counts).read().split("\n")
    head = lines[0].split()
    if len(head) != 3 or head[0] != "window":
        fail(f"{counts} has no window line")
    duration = int(head[2]) - int(head[1])
    activity = {}
    for line in lines[1:]:
        if line:
            index, toggles, high = line.split()
            activity[names[int(index)]] = (int(toggles), int(high))
    if len(activity) != len(names) or duration <= 0:
        fail(f"{counts} holds {len(activity)} of {len(names)} nets over {duration} ps")

    def entry(name, values):
        toggles, high = values
        return f"({name} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))"

    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )', '(TIMESCALE 1ps)',
             f"(DURATION {duration})"]
    lines += [f"(INSTANCE {scope}" for scope in SCOPE]
    lines += ["(NET", *[entry(re.sub(r"([\[\]])", r"\\\1", port), activity[port]) for port in ports], ")"]
    by_instance = collections.defaultdict(list)
    for net, connected in pins.items():
        if net in activity:
            for instance, pin in connected:
                by_instance[instance].append(entry(re.sub(r"([\[\]])", r"\\\1", pin), activity[net]))
    for instance, entries in by_instance.items():
        lines += [f"(INSTANCE {instance}", "(NET", *entries, "))"]
    lines += [")"] * len(SCOPE) + [")"]
    open(target, "w").write("\n".join(lines) + "\n")

    connected = sum(len(connected) for connected in pins.values())
    covered = sum(len(connected) for net, connected in pins.items() if net in activity)
    print(f"{target}: {len(activity)} nets over {duration / 1e3:.0f} ns, {covered} of {connected} cell pins")
    if covered < 0.95 * connected:
        fail(f"the counts give activity to only {covered} of {connected} cell pins")


if len(sys.argv) == 6 and sys.argv[1] == "netlist":
    copy_netlist(*sys.argv[2:6])
elif len(sys.argv) == 5 and sys.argv[1] == "window":
    window(*sys.argv[2:5])
else:
    fail(__doc__.split("\n\n")[1])

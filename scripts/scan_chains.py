#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist through SCD pins and writes their lengths."""
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
# Cells that pass A on to the next stage: repair buffers, hold delay cells and inverters
PASS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERT = re.compile(r"sg13g2_inv_\d+$")
CLOCK_PASS = re.compile(r"sg13g2_(buf|slgcp)_\d+$")
CLOCK_PORTS = ("clk", "axil_clk")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\S")


class Unreadable(Exception):
    pass


def net_name(token):
    # Escaped identifiers lose the backslash, so "\a.b " and the same name in a report match
    return re.sub(r"\s+", "", token[1:] if token.startswith("\\") else token)


class Netlist:
    def __init__(self, path):
        self.cells = {}                  # instance -> (cell, {pin: net})
        self.loads = defaultdict(list)   # net -> [(instance, pin)]
        self.alias = defaultdict(list)   # net -> nets assigned from it
        self.ports = set()
        self._parse(open(path).read())
        for inst, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads[net].append((inst, pin))

    def _parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        module = text.find("module siaya_cr")
        if module < 0:
            raise Unreadable("no module siaya_cr in the netlist")
        body = text[text.find(";", module) + 1:text.find("endmodule", module)]
        statement = []
        for token in TOKEN.findall(body):
            if token != ";":
                statement.append(token)
                continue
            self._statement(statement)
            statement = []

    def _statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output"):
            declaration = re.match(r"(?:\[(\d+):(\d+)\])?(.*)", "".join(tokens[1:]))
            for name in declaration.group(3).split(","):
                if declaration.group(1):
                    low, high = sorted((int(declaration.group(1)), int(declaration.group(2))))
                    self.ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    self.ports.add(net_name(name))
        elif head == "assign":
            # assign LHS = RHS
            equals = tokens.index("=")
            self.alias[net_name("".join(tokens[equals + 1:]))].append(net_name("".join(tokens[1:equals])))
        elif head in ("wire", "supply0", "supply1"):
            return
        elif len(tokens) > 2 and tokens[2] == "(":
            cell, inst = tokens[0], net_name(tokens[1])
            pins = {}
            joined = " ".join(tokens[3:])
            for match in re.finditer(r"\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)", joined):
                if match.group(2):
                    pins[match.group(1)] = net_name(match.group(2))
            self.cells[inst] = (cell, pins)
        else:
            raise Unreadable(f"cannot read the statement: {' '.join(tokens[:8])}")

    def nets_from(self, net):
        """The net and every net assigned from it."""
        seen = [net]
        for name in seen:
            seen.extend(n for n in self.alias.get(name, []) if n not in seen)
        return seen

    def driver(self, net):
        for inst, pin in self.loads.get(net, []):
            cell = self.cells[inst][0]
            if pin in ("Q", "X", "Y", "GCLK", "Q_N", "L_HI", "L_LO"):
                return inst, cell, pin
        for source, targets in self.alias.items():
            if net in targets:
                return None, "assign", source
        return None, None, None


def successors(netlist, net, depth=8, inverted=False):
    """Scan stages fed by a net, looking through pass cells, each with its inversion."""
    found = []
    for name in netlist.nets_from(net):
        if name.startswith("scan_out[") and name in netlist.ports:
            found.append(("port", name, inverted))
        for inst, pin in netlist.loads.get(name, []):
            cell, pins = netlist.cells[inst]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append(("flop", inst, inverted))
            elif pin == "D" and LOCKUP.match(cell):
                found.append(("lockup", inst, inverted))
            elif pin == "A" and depth > 0 and PASS.match(cell) and "X" in pins:
                found.extend(successors(netlist, pins["X"], depth - 1, inverted))
            elif pin == "A" and depth > 0 and INVERT.match(cell) and "Y" in pins:
                found.extend(successors(netlist, pins["Y"], depth - 1, not inverted))
    return found


def clock_domain(netlist, inst):
    net = netlist.cells[inst][1].get("CLK") or netlist.cells[inst][1].get("GATE_N")
    inversions = 0
    for _ in range(64):
        if net in CLOCK_PORTS:
            # The tree builds with inverter pairs; an odd count would be the other edge
            return net if inversions % 2 == 0 else f"~{net}"
        source, cell, pin = netlist.driver(net)
        if cell == "assign":
            net = pin
        elif source and CLOCK_PASS.match(cell):
            pins = netlist.cells[source][1]
            net = pins.get("A") or pins.get("CLK")
        elif source and INVERT.match(cell):
            inversions += 1
            net = netlist.cells[source][1].get("A")
        else:
            return "?"
    return "?"


def trace(netlist):
    chains, faults = [], []
    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        net, flops, lockups, domains, output = start, [], 0, [], None
        previous_kind = "port"
        inversions = 0
        while len(flops) < 100000:
            stages = successors(netlist, net)
            if len(stages) != 1:
                where = f"after {flops[-1]}" if flops else "at the scan input"
                what = "no scan stage" if not stages else "several scan stages: " + ", ".join(s[1] for s in stages[:3])
                faults.append(f"chain {index}: {what} {where}")
                break
            kind, name, inverted = stages[0]
            inversions += inverted
            if kind == "port":
                output = name
                break
            if kind == "flop":
                flops.append(name)
                domain = clock_domain(netlist, name)
                if not domains or domains[-1] != domain:
                    if domains and previous_kind != "lockup":
                        faults.append(f"chain {index}: {domains[-1]} to {domain} with no lockup latch at {name}")
                    domains.append(domain)
            else:
                lockups += 1
            previous_kind = kind
            net = netlist.cells[name][1].get("Q")
            if net is None:
                faults.append(f"chain {index}: {name} drives nothing")
                break
        if output is not None and output != f"scan_out[{index}]":
            faults.append(f"chain {index}: {start} ends on {output}")
        chains.append({"index": index, "flops": flops, "lockups": lockups, "domains": domains, "output": output,
                       "inverted": inversions % 2})
    return chains, faults


def read_report(path):
    rows = {}
    for line in open(path):
        match = re.match(r"scan_in\[(\d+)\]\s+(\S+)\s+(\d+)\s+(\d+)", line)
        if match:
            rows[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if len(rows) != CHAINS:
        raise Unreadable(f"{path}: {len(rows)} chains listed, not {CHAINS}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", help="the flow's scan_chains.rpt to compare with")
    parser.add_argument("--plusargs", help="write the lengths as simulator plusargs here")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains, faults = trace(netlist)

    in_chains = {f for c in chains for f in c["flops"]}
    scan_flops = {i for i, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    if len(in_chains) != sum(len(c["flops"]) for c in chains):
        faults.append("a scan flop sits in two chains")
    outside = sorted(scan_flops - in_chains)
    if outside:
        faults.append(f"{len(outside)} scan flops in no chain, such as {outside[0]}")

    if args.report:
        for index, (output, length, lockups) in read_report(args.report).items():
            chain = chains[index]
            traced = (chain["output"], len(chain["flops"]), chain["lockups"])
            if traced != (output, length, lockups):
                faults.append(f"chain {index}: the report gives {output} {length} flops {lockups} lockups, "
                              f"tracing {traced[0]} {traced[1]} flops {traced[2]} lockups")

    print(f"{'input':<12} {'output':<12} {'flops':>6} {'lockups':>8} {'inverted':>9}  clocks")
    for chain in chains:
        print(f"scan_in[{chain['index']}]  {str(chain['output']):<12} {len(chain['flops']):>6} "
              f"{chain['lockups']:>8} {chain['inverted']:>9}  {' '.join(chain['domains'])}")
    print(f"{len(scan_flops)} scan flops, {len(in_chains)} in chains")

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain in chains:
                out.write(f"+chain_length{chain['index']}={len(chain['flops'])}\n")
                out.write(f"+chain_inverted{chain['index']}={chain['inverted']}\n")

    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    # 1 is a fault in the chains; 2 means the check could not run
    try:
        sys.exit(main())
    except (Unreadable, OSError) as error:
        print(f"ERROR {error}")
        sys.exit(2)

#!/usr/bin/env python3
"""Finds what a functional ECO must copy from a resynthesized netlist into a routed one.

Both netlists are simulated with the same random values on every port and on the outputs of every
register, latch, clock gate and macro of the same name. An endpoint (a register, gate or macro input,
or an output port) whose input differs between the two, and every input of a new register, has its
fan-in cone copied from the new netlist. A cone stops at a port, at a register or macro, or at a net
of the routed netlist that carries the same values. Rare values are never matched, since random
patterns cannot tell such nets apart, and the equivalence checks of the result decide in the end.
"""

import argparse
import collections
import fnmatch
import hashlib
import itertools
import json
import re
import sys

import numpy as np

WORDS = 1024                     # 64-bit words of patterns in a chunk
CHUNKS = 16                      # 1,048,576 patterns in all
RARE = 64                        # a net with fewer ones or zeros than this is never matched
HELD = {"scan_en": 0, "scan_mode": 0}


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "buses": {}, "sequential": False}
            if re.search(r'\b(ff|latch|statetable)\s*\(', body) or "int_GATE" in body:
                cell["sequential"] = True
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = block_at(body, bus.end() - 1)
                width = bus_width(text, bus_body)
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body).group(1)
                cell["buses"][bus.group(1)] = width
                for bit in range(width):
                    pin = f"{bus.group(1)}[{bit}]"
                    if direction == "input":
                        cell["inputs"].append(pin)
                    else:
                        cell["outputs"][pin] = None
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                if direction is None or pin.group(1) in cell["outputs"] or pin.group(1) in cell["inputs"]:
                    continue
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty block")


def bus_width(text, bus_body):
    kind = re.search(r'bus_type\s*:\s*"?(\w+)"?', bus_body).group(1)
    definition = re.search(r'type\s*\(\s*"?' + kind + r'"?\s*\)\s*\{([^}]*)\}', text).group(1)
    return int(re.search(r'bit_width\s*:\s*(\d+)', definition).group(1))


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r'\b0\b', "ZERO", expression)
    expression = re.sub(r'\b1\b', "ONE", expression)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)) - {"ZERO", "ONE"})
    return names, compile(expression, function, "eval")


# NETLIST
# Names as the layout database holds them: an escaped Verilog name keeps its brackets escaped
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path, cells):
    text = open(path).read()
    header = re.search(r'\bmodule\s+\w+\s*\((.*?)\);', text, re.S)
    body = text[header.end():text.rindex("endmodule")]
    ports = {}
    for match in re.finditer(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);', body, re.M):
        direction, msb, lsb = match.group(1), match.group(2), match.group(3)
        for name in match.group(4).split(","):
            name = unescape(name)
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(body):
        master, name = match.group(1), unescape(match.group(2))
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        if master not in cells:
            raise SystemExit(f"{path}: cell {master} of {name} is in no Liberty file")
        pins = {}
        for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', match.group(3)):
            bits = expand(expression)
            if not bits:
                continue
            width = cells[master]["buses"].get(pin)
            if width is None:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        instances[name] = (master, pins)
    return ports, instances


def expand(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(expand(part))
        return bits
    if expression.startswith("\\"):
        return [unescape(expression)]
    slice_match = re.fullmatch(r'([\w$]+)\s*\[(\d+):(\d+)\]', expression)
    if slice_match:
        name, msb, lsb = slice_match.group(1), int(slice_match.group(2)), int(slice_match.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [expression.replace(" ", "")]


def split_concatenation(text):
    parts, current, escaped = [], "", False
    for character in text:
        if character == "\\":
            escaped = True
        elif escaped and character in " \t\n":
            escaped = False
        if character == "," and not escaped:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


class Design:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports, self.instances = read_netlist(path, cells)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            outputs = cells[master]["outputs"]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # Registers are known by their RTL name: synthesis appends the kind of flop it inferred ($_DFFE_PP0P_),
        # which a change of enable or reset style alters.
        self.by_register = {register_name(name): name for name in self.instances if self.is_source(name)}

    def is_source(self, name):
        return self.cells[self.instances[name][0]]["sequential"] or self.instances[name][0].startswith("RM_")

    # Combinational instances in an order in which every input is known before it is read
    def order(self):
        placed, result = set(), []
        for start in self.instances:
            if start in placed or self.is_source(start):
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in placed:
                    continue
                if expanded:
                    placed.add(name)
                    result.append(name)
                    continue
                stack.append((name, True))
                master, pins = self.instances[name]
                for pin in self.cells[master]["inputs"]:
                    net = pins.get(pin)
                    source = self.driver.get(net)
                    if source and source[0] != "port" and source[0] not in placed and not self.is_source(source[0]):
                        stack.append((source[0], False))
        return result


def register_name(name):
    return name.split("$")[0]


# SIMULATION
def random_words(key, chunk):
    seed = int.from_bytes(hashlib.blake2b(f"{key}/{chunk}".encode(), digest_size=8).digest(), "little")
    return np.random.default_rng(seed).integers(0, 2**64, size=WORDS, dtype=np.uint64, endpoint=False)


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


def chunk_values(design, compiled, chunk, order=None):
    order = design.order() if order is None else order
    values = {}
    for name, direction in design.ports.items():
        if direction == "input":
            base = name.split("[")[0]
            values[name] = (ONE if HELD[base] else ZERO) if base in HELD else random_words(name, chunk)
    for name, (master, pins) in design.instances.items():
        if not design.is_source(name):
            continue
        for pin, function in design.cells[master]["outputs"].items():
            if pin not in pins:
                continue
            base = register_name(name)
            if function == "IQN":
                values[pins[pin]] = ~random_words(f"{base}/Q", chunk)
            else:
                key = f"{base}/Q" if function == "IQ" else f"{base}/{pin}"
                values[pins[pin]] = random_words(key, chunk)
    for name in order:
        master, pins = design.instances[name]
        for pin, (inputs, code) in compiled[master].items():
            if pin not in pins:
                continue
            scope = {"ZERO": ZERO, "ONE": ONE}
            for input_pin in inputs:
                net = pins.get(input_pin)
                scope[input_pin] = values.get(net, ZERO) if net is not None else ZERO
            values[pins[pin]] = eval(code, {}, scope)
    return values


def simulate(design, compiled):
    digests = {net: hashlib.blake2b(digest_size=16) for net in set(design.driver) | set(design.loads)}
    ones = collections.Counter()
    order = design.order()
    for chunk in range(CHUNKS):
        values = chunk_values(design, compiled, chunk, order)
        for net, digest in digests.items():
            value = values.get(net, ZERO)
            digest.update(value.tobytes())
            ones[net] += int(np.bitwise_count(value).sum())
    total = CHUNKS * WORDS * 64
    return {net: digest.hexdigest() for net, digest in digests.items()}, \
        {net: min(ones[net], total - ones[net]) for net in digests}


# RECTIFICATION
# A changed endpoint whose new function only adds ones to the old one (or only removes them) is rebuilt as
# the old net OR (AND) one or two literals: routed nets or outputs of new registers, either polarity. The
# candidates come from one chunk of patterns and must then hold on every chunk. Random patterns prove
# nothing, so sign-off's equivalence of the patched synthesis with the layout decides in the end.
RECTIFY_POOL = 200
RECTIFY_TRIPLES = 60


def cone_order(design, nets, order):
    needed, work = set(), list(nets)
    while work:
        net = work.pop()
        source = design.driver.get(net)
        if source is None or source[0] == "port" or design.is_source(source[0]) or source[0] in needed:
            continue
        needed.add(source[0])
        master, pins = design.instances[source[0]]
        work.extend(pins[pin] for pin in design.cells[master]["inputs"] if pin in pins)
    return [name for name in order if name in needed]


def count(value):
    return int(np.bitwise_count(value).sum())


def rectify(routed, patched, compiled, changed, routed_ends, new_registers):
    routed_order, patched_order = routed.order(), patched.order()
    new_outputs = []
    for name in new_registers:
        master, pins = patched.instances[name]
        new_outputs.extend(pins[pin] for pin in patched.cells[master]["outputs"] if pin in pins)

    def literal_words(routed_now, patched_now):
        words = {("routed", net): value for net, value in routed_now.items() if net in routed.driver}
        words.update({("new", net): patched_now[net] for net in new_outputs})
        return words

    # First pass: the literals that cover every pattern to add (or remove), with the ones they add outside
    adds, removes = collections.Counter(), collections.Counter()
    survivors = {key: None for key in changed}
    extra = {key: collections.Counter() for key in changed}
    for chunk in range(CHUNKS):
        routed_now = chunk_values(routed, compiled, chunk, routed_order)
        patched_now = chunk_values(patched, compiled, chunk, patched_order)
        words = literal_words(routed_now, patched_now)
        for key in changed:
            old = routed_now[routed_ends[key]]
            new = patched_now[patched_endpoint_net(patched, key)]
            adds[key] += count(new & ~old)
            removes[key] += count(old & ~new)
            if adds[key] and removes[key]:
                survivors[key] = []
                continue
            target, bound = (new & ~old, new) if not removes[key] else (old & ~new, ~new)
            if survivors[key] is None:
                survivors[key] = [(literal, positive) for literal in words for positive in (True, False)]
            kept = []
            for literal, positive in survivors[key]:
                word = words[literal] if positive else ~words[literal]
                if not (target & ~word).any():
                    kept.append((literal, positive))
                    extra[key][(literal, positive)] += count(word & ~bound)
            survivors[key] = kept

    # Second pass: the best literals of each endpoint kept whole, for pairs and triples
    pools = {}
    for key in changed:
        if not survivors[key] or not (adds[key] or removes[key]) or (adds[key] and removes[key]):
            continue
        # New registers' outputs stay in the pool, since one of them alone is often far outside the bound
        ranked = sorted(survivors[key], key=lambda item: (item[0][0] != "new", extra[key][item], item[0], not item[1]))
        pools[key] = ranked[:RECTIFY_POOL]
    if not pools:
        return {}
    routed_nets = {routed_ends[key] for key in pools} | {net for pool in pools.values()
                                                         for (kind, net), _ in pool if kind == "routed"}
    patched_nets = {patched_endpoint_net(patched, key) for key in pools} | set(new_outputs)
    routed_cone = cone_order(routed, routed_nets, routed_order)
    patched_cone = cone_order(patched, patched_nets, patched_order)
    stored = {key: {"old": [], "new": [], "literals": collections.defaultdict(list)} for key in pools}
    for chunk in range(CHUNKS):
        routed_now = chunk_values(routed, compiled, chunk, routed_cone)
        patched_now = chunk_values(patched, compiled, chunk, patched_cone)
        for key, pool in pools.items():
            stored[key]["old"].append(routed_now[routed_ends[key]])
            stored[key]["new"].append(patched_now[patched_endpoint_net(patched, key)])
            for (kind, net), positive in pool:
                word = (routed_now if kind == "routed" else patched_now)[net]
                stored[key]["literals"][((kind, net), positive)].append(word if positive else ~word)

    result = {}
    for key, pool in pools.items():
        form = "or" if not removes[key] else "and"
        old = np.concatenate(stored[key]["old"])
        new = np.concatenate(stored[key]["new"])
        bound = new if form == "or" else ~new
        words = {item: np.concatenate(stored[key]["literals"][item]) for item in pool}
        outside = {item: word & ~bound for item, word in words.items()}
        chosen = None
        for size in (1, 2, 3):
            for option in itertools.combinations(pool if size < 3 else pool[:RECTIFY_TRIPLES], size):
                if len({literal for literal, _ in option}) < size:
                    continue
                left = outside[option[0]]
                for item in option[1:]:
                    left = left & words[item]
                if not left.any():
                    chosen = option
                    break
            if chosen:
                break
        if chosen:
            result[key] = (form, chosen)
    return result


# ENDPOINTS AND CONES
def endpoint_pins(design):
    found = {}
    for name, (master, pins) in design.instances.items():
        if not design.is_source(name):
            continue
        for pin in design.cells[master]["inputs"]:
            if pin in pins and pin not in ("CLK",):
                found[(register_name(name), pin)] = pins[pin]
    for name, direction in design.ports.items():
        if direction == "output":
            found[("port", name)] = name
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL, same synthesis")
    parser.add_argument("--out", required=True, help="JSON of the edits")
    parser.add_argument("--tcl", help="the same edits as Tcl lists, for the layout tool")
    parser.add_argument("--rectify", action="store_true",
                        help="rebuild a changed endpoint from its old net and one or two literals where that holds")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout adds or rewires (scan_out*), left out of the compare")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    compiled = {}
    for name, cell in cells.items():
        compiled[name] = {pin: compile_function(function) for pin, function in cell["outputs"].items()
                          if function and not cell["sequential"]}
    routed = Design(arguments.routed, cells)
    patched = Design(arguments.patched, cells)
    print(f"routed: {len(routed.instances)} instances, patched: {len(patched.instances)} instances")

    routed_values, routed_rare = simulate(routed, compiled)
    patched_values, patched_rare = simulate(patched, compiled)

    # Routed nets by their values, with nets driven by registers and gates first
    by_value = {}
    for net, value in routed_values.items():
        if routed_rare[net] < RARE or net not in routed.driver or routed.driver[net][0] == "port":
            continue
        by_value.setdefault(value, []).append(net)

    # ENDPOINTS
    routed_ends = endpoint_pins(routed)
    changed, new_registers = [], []
    for key, net in sorted(endpoint_pins(patched).items()):
        name, pin = key
        if name == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in arguments.inserted):
            continue
        if name != "port" and name not in routed.by_register:
            name = patched.by_register[name]
            if name not in new_registers:
                new_registers.append(name)
            continue
        if key not in routed_ends:
            raise SystemExit(f"endpoint {name}/{pin} is missing in the routed netlist")
        if patched_values[net] != routed_values[routed_ends[key]]:
            changed.append(key)

    rectified = rectify(routed, patched, compiled, changed, routed_ends, new_registers) if arguments.rectify else {}

    # CONES
    copied, net_map = {}, {}
    work = []
    for key in changed:
        if key not in rectified:
            work.append(patched_endpoint_net(patched, key))
    for name in new_registers:
        copied[name] = "register"
        master, pins = patched.instances[name]
        for pin in cells[master]["inputs"]:
            if pin in pins and pin != "CLK":
                work.append(pins[pin])
    while work:
        net = work.pop()
        if net in net_map:
            continue
        source = patched.driver.get(net)
        if source is None:
            raise SystemExit(f"patched net {net} has no driver")
        if source[0] == "port":
            net_map[net] = {"port": source[1]}
            continue
        name, pin = source
        if patched.is_source(name):
            if register_name(name) in routed.by_register:
                routed_net = routed.instances[routed.by_register[register_name(name)]][1].get(pin)
                if routed_net is None:
                    raise SystemExit(f"{name}/{pin} is unconnected in the routed netlist")
                net_map[net] = {"routed": [routed_net]}
            else:
                net_map[net] = {"new": net}
                if name not in copied:
                    copied[name] = "register"
                    master, pins = patched.instances[name]
                    work.extend(pins[p] for p in cells[master]["inputs"] if p in pins and p != "CLK")
            continue
        matches = by_value.get(patched_values[net]) if patched_rare[net] >= RARE else None
        if matches:
            net_map[net] = {"routed": sorted(matches)}
            continue
        net_map[net] = {"new": net}
        copied[name] = "gate"
        master, pins = patched.instances[name]
        work.extend(pins[p] for p in cells[master]["inputs"] if p in pins)

    # EDITS
    # Gates and nets of the new netlist take an eco prefix after their unit path, since synthesis numbers
    # them afresh; new registers keep their names.
    def eco_name(name):
        unit, _, local = name.rpartition(".")
        return f"{unit}.eco{local}" if unit else f"eco{local}"

    def rename(reference):
        if "new" in reference:
            return {"new": eco_name(reference["new"])}
        return reference

    cells_out = []
    for name, kind in sorted(copied.items()):
        master, pins = patched.instances[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if kind == "register" and pin == "CLK":
                connections[pin] = {"clock": clock_source(patched, net)}
            elif pin in cells[master]["outputs"]:
                connections[pin] = rename({"new": net})
            else:
                connections[pin] = rename(net_map[net])
        cells_out.append({"name": name if kind == "register" else eco_name(name), "master": master,
                          "kind": kind, "pins": connections})
    reconnects = []
    for key in changed:
        name, pin = key
        net = patched_endpoint_net(patched, key)
        routed_name = name if name == "port" else routed.by_register[name]
        if key in rectified:
            continue
        reconnects.append({"inst": routed_name, "pin": pin, "net": rename(net_map[net])})

    # Rectified endpoints: the old net and the literals through at most three new gates
    def routed_reference(net):
        equal = by_value.get(routed_values[net], []) if routed_rare[net] >= RARE else []
        return {"routed": sorted(set(equal) | {net})}

    rectified_lines = []
    for index, (key, (form, option)) in enumerate(sorted(rectified.items())):
        name, pin = key
        routed_name = name if name == "port" else routed.by_register[name]
        unit = name.rpartition(".")[0] if name != "port" else ""
        stem = f"{unit}.eco_rectify_{index}" if unit else f"eco_rectify_{index}"
        inputs = []
        for number, ((kind, net), positive) in enumerate(option):
            reference = routed_reference(net) if kind == "routed" else rename({"new": net})
            inverted = positive if form == "and" and len(option) == 1 else not positive
            if inverted:
                cells_out.append({"name": f"{stem}_inv_{number}", "master": "sg13g2_inv_1", "kind": "gate",
                                  "pins": {"A": reference, "Y": {"new": f"{stem}_literal_{number}"}}})
                reference = {"new": f"{stem}_literal_{number}"}
            inputs.append(reference)
        old_reference = routed_reference(routed_ends[key])
        output = {"new": f"{stem}_out"}
        term = {"new": f"{stem}_term"}
        if form == "or" and len(inputs) == 1:
            gates = [("sg13g2_or2_1", {"A": old_reference, "B": inputs[0], "X": output})]
        elif form == "or" and len(inputs) == 2:
            gates = [("sg13g2_a21o_1", {"A1": inputs[0], "A2": inputs[1], "B1": old_reference, "X": output})]
        elif form == "or":
            gates = [("sg13g2_and3_1", {"A": inputs[0], "B": inputs[1], "C": inputs[2], "X": term}),
                     ("sg13g2_or2_1", {"A": old_reference, "B": term, "X": output})]
        elif len(inputs) == 1:
            gates = [("sg13g2_and2_1", {"A": old_reference, "B": inputs[0], "X": output})]
        elif len(inputs) == 2:
            gates = [("sg13g2_nand2_1", {"A": inputs[0], "B": inputs[1], "Y": term}),
                     ("sg13g2_and2_1", {"A": old_reference, "B": term, "X": output})]
        else:
            gates = [("sg13g2_nand3_1", {"A": inputs[0], "B": inputs[1], "C": inputs[2], "Y": term}),
                     ("sg13g2_and2_1", {"A": old_reference, "B": term, "X": output})]
        for number, (master, pins) in enumerate(gates):
            cells_out.append({"name": f"{stem}_{number}", "master": master, "kind": "gate", "pins": pins})
        reconnects.append({"inst": routed_name, "pin": pin, "net": output})
        words = " AND ".join(f"{'' if positive else 'NOT '}{net}" for (kind, net), positive in option)
        operator = "OR" if form == "or" else "AND NOT"
        rectified_lines.append(f"{name}/{pin}: old net {routed_ends[key]} {operator} ({words})")

    report = {
        "changed_endpoints": [f"{name}/{pin}" for name, pin in changed],
        "new_registers": new_registers,
        "gates": sum(1 for kind in copied.values() if kind == "gate"),
        "registers": sum(1 for kind in copied.values() if kind == "register"),
        "matched_nets": sum(1 for ref in net_map.values() if "routed" in ref),
        "rectified": rectified_lines,
    }
    json.dump({"cells": cells_out, "reconnect": reconnects, "report": report}, open(arguments.out, "w"), indent=1)
    if arguments.tcl:
        write_tcl(arguments.tcl, cells_out, reconnects)
    for line in report["changed_endpoints"]:
        print(f"changed endpoint {line}")
    for line in new_registers:
        print(f"new register {line}")
    for line in rectified_lines:
        print(f"rectified endpoint {line}")
    print(f"copied {report['gates']} gates and {report['registers']} registers, "
          f"{report['matched_nets']} cone inputs taken from the routed netlist")


def tcl_word(text):
    if re.search(r'[{}\s"]', text) or text == "":
        raise SystemExit(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_reference(reference):
    if "new" in reference:
        return f"{{new {tcl_word(reference['new'])}}}"
    if "routed" in reference:
        return "{routed {" + " ".join(tcl_word(net) for net in reference["routed"]) + "}}"
    if "port" in reference:
        return f"{{port {tcl_word(reference['port'])}}}"
    clock = reference["clock"]
    if "port" in clock:
        return f"{{clock port {tcl_word(clock['port'])}}}"
    return f"{{clock gate {tcl_word(clock['gate'])}}}"


def write_tcl(path, cells_out, reconnects):
    with open(path, "w") as handle:
        handle.write("# Written by scripts/eco_cones.py\nset eco_cells {\n")
        for cell in cells_out:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in cell["pins"].items())
            handle.write(f"  {{{tcl_word(cell['name'])} {cell['master']} {cell['kind']} {{{pins}}}}}\n")
        handle.write("}\nset eco_reconnects {\n")
        for item in reconnects:
            handle.write(f"  {{{tcl_word(item['inst'])} {item['pin']} {tcl_reference(item['net'])}}}\n")
        handle.write("}\n")


def patched_endpoint_net(design, key):
    name, pin = key
    if name == "port":
        return pin
    return design.instances[design.by_register[name]][1][pin]


def clock_source(design, net):
    source = design.driver.get(net)
    if source is None:
        raise SystemExit(f"clock net {net} has no driver")
    if source[0] == "port":
        return {"port": source[1]}
    return {"gate": source[0], "pin": source[1]}


if __name__ == "__main__":
    sys.exit(main())

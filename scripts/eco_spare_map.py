#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_cones import block_at, read_liberty, write_tcl  # noqa: E402


class MapFailure(Exception):
    pass


def fail(message):
    raise MapFailure(message)


# LIBERTY
def cell_texts(paths):
    texts = {}
    for path in paths:
        text = open(path).read()
        first = None
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            if first is None:
                first = match.start()
            block = text[match.start():match.end() - 1] + block_at(text, match.end() - 1)
            texts.setdefault(match.group(1), (path, text[:first], block))
    return texts


# Yosys cannot read every cell of the kit's Liberty (the clock gates have no function on int_GATE), so each
# run reads a copy holding only the cells it needs. A copy is named by its content, because abc caches the
# library it converts under the file's path and can otherwise map onto the types of an earlier run.
def write_liberty(folder, stem, texts, names):
    groups = collections.defaultdict(list)
    for name in sorted(names):
        path, header, block = texts[name]
        groups[(path, header)].append(block)
    files = []
    for (path, header), blocks in groups.items():
        text = header + "\n".join(blocks) + "\n}\n"
        target = folder / f"{stem}_{hashlib.sha256(text.encode()).hexdigest()[:16]}.lib"
        target.write_text(text)
        files.append(target)
    return files


def cell_area(texts, name):
    match = re.search(r'\barea\s*:\s*([\d.]+)', texts[name][2])
    return float(match.group(1)) if match else 0.0


def truth_table(name, cell):
    if len(cell["outputs"]) != 1:
        fail(f"{name} has {len(cell['outputs'])} outputs, and only single-output cells can be mapped")
    function = next(iter(cell["outputs"].values()))
    if not function or not re.fullmatch(r'[\w\s()!*+^]+', function):
        fail(f"{name}: Liberty function {function!r} cannot be read")
    inputs = cell["inputs"]
    rows = 1 << len(inputs)
    scope = {pin: sum(1 << row for row in range(rows) if row >> index & 1) for index, pin in enumerate(inputs)}
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r'\b1\b', "(-1)", expression)
    unknown = set(re.findall(r'[A-Za-z_]\w*', expression)) - set(inputs)
    if unknown:
        fail(f"{name}: function {function!r} reads {sorted(unknown)}, which are not input pins")
    try:
        value = eval(expression, {"__builtins__": {}}, scope)
    except SyntaxError:
        fail(f"{name}: Liberty function {function!r} cannot be read")
    return value & ((1 << rows) - 1), len(inputs)


# POST'S CLASSES
# A set of gates builds every function when, for each of Post's five classes, one gate lies outside it.
def output_at(table, row):
    return table >> row & 1


def keeps_zero(table, count):
    return output_at(table, 0) == 0


def keeps_one(table, count):
    return output_at(table, (1 << count) - 1) == 1


def is_monotone(table, count):
    return all(output_at(table, row) <= output_at(table, row | 1 << bit)
               for bit in range(count) for row in range(1 << count) if not row >> bit & 1)


def is_self_dual(table, count):
    rows = 1 << count
    return all(output_at(table, row) != output_at(table, rows - 1 - row) for row in range(rows))


def is_affine(table, count):
    coefficients = [output_at(table, row) for row in range(1 << count)]
    for bit in range(count):
        for row in range(1 << count):
            if row >> bit & 1:
                coefficients[row] ^= coefficients[row ^ 1 << bit]
    return all(not value or bin(row).count("1") <= 1 for row, value in enumerate(coefficients))


CLASSES = [
    (keeps_zero, "every type gives 0 when all its inputs are 0, so no constant 1 or inversion can be built"),
    (keeps_one, "every type gives 1 when all its inputs are 1, so no constant 0 or inversion can be built"),
    (is_monotone, "no type inverts"),
    (is_self_dual, "every type is self-dual"),
    (is_affine, "every type is an XOR, XNOR, buffer or inverter, so no AND or OR can be built"),
]


def check_types(tables):
    missing = [reason for test, reason in CLASSES if all(test(table, count) for table, count in tables)]
    if missing:
        fail("--types cannot express the cone: " + "; ".join(missing))


# CONE
def reference_key(reference, where):
    if "new" in reference:
        return ("new", reference["new"])
    if "routed" in reference:
        if not reference["routed"]:
            fail(f"{where}: empty routed list")
        return ("routed", tuple(sorted(reference["routed"])))
    if "port" in reference:
        return ("port", reference["port"])
    fail(f"{where}: reference {reference} cannot be mapped")


def unit_of(name):
    return name.rpartition(".")[0]


def read_cone(edits, cells):
    gates, registers = [], []
    for cell in edits.get("cells", []):
        for field in ("name", "master", "kind", "pins"):
            if field not in cell:
                fail(f"cell {cell.get('name', '?')} has no {field}")
        if cell["master"] not in cells:
            fail(f"{cell['name']}: {cell['master']} is in no Liberty file")
        if cell["kind"] == "gate":
            gates.append(cell)
        elif cell["kind"] == "register":
            registers.append(cell)
        else:
            fail(f"{cell['name']}: unknown kind {cell['kind']!r}")
    if not gates:
        fail("the cone holds no gates")

    # Drivers and readers of the new nets
    drivers, readers = {}, collections.defaultdict(list)
    network = []
    for cell in gates + registers:
        library = cells[cell["master"]]
        pins = {}
        for pin, reference in cell["pins"].items():
            where = f"{cell['name']}/{pin}"
            if pin in library["outputs"]:
                if "new" not in reference:
                    fail(f"{where} drives {reference}, not a new net")
                if reference["new"] in drivers:
                    fail(f"new net {reference['new']} has two drivers")
                drivers[reference["new"]] = (cell["kind"], cell["name"])
                pins[pin] = ("new", reference["new"])
            elif pin in library["inputs"]:
                if cell["kind"] == "register":
                    if "new" in reference:
                        readers[reference["new"]].append("register")
                    continue
                pins[pin] = reference_key(reference, where)
                if "new" in reference:
                    readers[reference["new"]].append("gate")
            else:
                fail(f"{where}: {cell['master']} has no pin {pin}")
        if cell["kind"] == "gate":
            missing = set(library["inputs"]) - set(pins)
            if missing:
                fail(f"{cell['name']}: inputs {sorted(missing)} are unconnected")
            network.append({"name": cell["name"], "master": cell["master"], "unit": unit_of(cell["name"]),
                            "pins": pins})
    for item in edits.get("reconnect", []):
        if "new" in item["net"]:
            readers[item["net"]["new"]].append("reconnect")

    # Boundary
    inputs = {}
    for cell in gates:
        for pin, reference in cell["pins"].items():
            if pin in cells[cell["master"]]["inputs"]:
                key = reference_key(reference, f"{cell['name']}/{pin}")
                if key[0] != "new" or drivers.get(key[1], ("outside",))[0] != "gate":
                    inputs.setdefault(key, reference)
    outputs = []
    for net, (kind, name) in sorted(drivers.items()):
        if kind != "gate":
            continue
        if not readers[net]:
            fail(f"{name} drives {net}, which nothing reads")
        if set(readers[net]) != {"gate"}:
            outputs.append(("new", net))
    if not outputs:
        fail("no net of the gates leaves the cone")
    return network, inputs, outputs, registers


# VERILOG
def identifiers(inputs, outputs, network):
    names = {}
    for index, key in enumerate(sorted(inputs)):
        names[key] = f"in_{index}"
    for index, key in enumerate(outputs):
        names[key] = f"out_{index}"
    for gate in network:
        for key in gate["pins"].values():
            names.setdefault(key, f"net_{len(names)}")
    return names


def write_module(lines, module, gates, inputs, outputs, names):
    ports = [f"input {names[key]}" for key in inputs] + [f"output {names[key]}" for key in outputs]
    lines.append(f"module {module} (" + ", ".join(ports) + ");")
    wires = sorted({names[key] for gate in gates for key in gate["pins"].values()}
                   - {names[key] for key in list(inputs) + list(outputs)})
    for wire in wires:
        lines.append(f"  wire {wire};")
    for index, gate in enumerate(gates):
        connections = ", ".join(f".{pin}({names[key]})" for pin, key in sorted(gate["pins"].items()))
        lines.append(f"  {gate['master']} g{index} ({connections});")
    lines.append("endmodule")


# Each unit becomes its own module, so that every mapped gate stays in the unit of the gates it replaces
def split_units(network, outputs, cells):
    units = collections.defaultdict(list)
    driver_unit = {}
    for gate in network:
        units[gate["unit"]].append(gate)
        for pin, key in gate["pins"].items():
            if pin in cells[gate["master"]]["outputs"]:
                driver_unit[key] = gate["unit"]
    boundaries = {unit: ([], []) for unit in units}
    for key in outputs:
        boundaries[driver_unit[key]][1].append(key)
    for gate in network:
        for pin, key in sorted(gate["pins"].items()):
            source = driver_unit.get(key)
            if pin in cells[gate["master"]]["outputs"] or source == gate["unit"]:
                continue
            if key not in boundaries[gate["unit"]][0]:
                boundaries[gate["unit"]][0].append(key)
            if source is not None and key not in boundaries[source][1]:
                boundaries[source][1].append(key)
    return units, boundaries


# YOSYS
def run_yosys(folder, name, script, timeout):
    (folder / f"{name}.ys").write_text(script)
    environment = dict(os.environ)
    # abc can hang when TMPDIR is long, so the runs take a short one
    environment["TMPDIR"] = "/tmp"
    command = ["yosys", "-q", "-l", str(folder / f"{name}.log"), "-s", str(folder / f"{name}.ys")]
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        fail(f"yosys {name} ran out of its {timeout} s")
    except FileNotFoundError:
        fail("yosys is not on PATH")
    log = (folder / f"{name}.log").read_text() if (folder / f"{name}.log").exists() else ""
    return result.returncode, log, result.stdout + result.stderr


def first_error(log, output):
    lines = [line for line in (log + output).splitlines() if "ERROR" in line] or output.strip().splitlines()[-1:]
    return lines[0] if lines else "no message"


# MAPPED NETLIST
def read_mapped(path, units, names, types, cells):
    design = json.loads(path.read_text())["modules"]
    by_name = {value: key for key, value in names.items()}
    mapped = []
    for index, unit in enumerate(sorted(units)):
        module = design.get(f"unit_{index}")
        if module is None:
            fail(f"the mapped netlist has no module for unit {unit or 'top'}")
        source = {}
        for port, data in module["ports"].items():
            if data["direction"] == "input":
                source[data["bits"][0]] = by_name[port]
        temporary = {}
        gates = []
        for cell_name, cell in sorted(module["cells"].items()):
            if cell["type"] not in types:
                fail(f"mapping left {cell['type']} ({cell_name}) in unit {unit or 'top'}")
            gate = {"unit": unit, "master": cell["type"], "pins": {}}
            for pin, bits in cell["connections"].items():
                if len(bits) != 1:
                    fail(f"{cell_name}/{pin} is {len(bits)} bits wide")
                gate["pins"][pin] = bits[0]
                if pin in cells[cell["type"]]["outputs"]:
                    temporary[bits[0]] = ("wire", unit, bits[0])
            gates.append(gate)

        # Outputs take their own name on the net of the gate that drives them
        extra = []
        for port, data in sorted(module["ports"].items()):
            if data["direction"] != "output":
                continue
            key, bit = by_name[port], data["bits"][0]
            if bit in temporary and temporary[bit][0] == "wire":
                temporary[bit] = key
            elif bit in ("0", "1"):
                extra.append(("constant", bit, key))
            elif bit in temporary or bit in source:
                extra.append(("copy", bit, key))
            else:
                fail(f"output {key[1]} of unit {unit or 'top'} is undriven after mapping")
        for gate in gates:
            for pin, bit in gate["pins"].items():
                if bit in temporary:
                    gate["pins"][pin] = temporary[bit]
                elif bit in source:
                    gate["pins"][pin] = source[bit]
                elif bit in ("0", "1"):
                    gate["pins"][pin] = ("constant", unit, bit)
                else:
                    fail(f"pin {pin} of a mapped {gate['master']} reads an undriven bit {bit}")
        for kind, bit, key in extra:
            if kind == "constant":
                driver = ("constant", unit, bit)
            else:
                driver = temporary.get(bit, source.get(bit))
            gates.append({"unit": unit, "master": None, "pins": {"A": driver, "Y": key}})
        mapped.extend(gates)
    return mapped


# TIES AND COPIES
# The spares hold tie-low cells only, so a constant 1 is the tie's net through a gate that inverts at all
# zeros. A constant output is driven by the tie or that gate itself where it is the first use in its unit,
# and an output that copies another net gets a buffer.
def finish_gates(mapped, choices, cells):
    finished = []
    ties = {}

    def constant_net(unit, bit, net=None):
        if (unit, bit) not in ties:
            net = net or ("wire", unit, f"tie{bit}")
            if int(bit) == choices["tie_value"]:
                finished.append({"unit": unit, "master": choices["tie"], "pins": {choices["tie_pin"]: net}})
            else:
                other = constant_net(unit, str(choices["tie_value"]))
                master = choices["flip"]
                pins = {pin: other for pin in cells[master]["inputs"]}
                pins[next(iter(cells[master]["outputs"]))] = net
                finished.append({"unit": unit, "master": master, "pins": pins})
            ties[(unit, bit)] = net
        return ties[(unit, bit)]

    copies = []
    tie_first = ("constant", str(choices["tie_value"]))
    for gate in sorted(mapped, key=lambda gate: gate["master"] is not None or (
            gate["pins"]["A"][0], gate["pins"]["A"][-1]) != tie_first):
        source = gate["pins"].get("A") if gate["master"] is None else None
        if source and source[0] == "constant" and (source[1], source[2]) not in ties:
            constant_net(source[1], source[2], gate["pins"]["Y"])
        elif gate["master"] is None:
            copies.append(gate)
        else:
            for pin, key in list(gate["pins"].items()):
                if key[0] == "constant":
                    gate["pins"][pin] = constant_net(key[1], key[2])
            finished.append(gate)
    buffer = choices["buffer"]
    for gate in copies:
        source = gate["pins"]["A"]
        if source[0] == "constant":
            source = constant_net(source[1], source[2])
        finished.append({"unit": gate["unit"], "master": buffer,
                         "pins": {cells[buffer]["inputs"][0]: source,
                                  next(iter(cells[buffer]["outputs"])): gate["pins"]["Y"]}})
    return finished


# NAMES
# Gates are numbered per unit from the cone's inputs onwards, and a gate's internal output net is named after it.
# A name never starts with spare_, since the layout scripts take such cells and nets for unused spares and ties.
def name_gates(gates, cells, taken):
    driver = {}
    for index, gate in enumerate(gates):
        for pin, key in gate["pins"].items():
            if pin in cells[gate["master"]]["outputs"]:
                driver[key] = index
    order, placed = [], set()

    def visit(index):
        stack = [(index, False)]
        while stack:
            current, expanded = stack.pop()
            if current in placed:
                continue
            if expanded:
                placed.add(current)
                order.append(current)
                continue
            stack.append((current, True))
            gate = gates[current]
            for pin, key in sorted(gate["pins"].items(), reverse=True):
                if pin in cells[gate["master"]]["inputs"] and key in driver and driver[key] not in placed:
                    stack.append((driver[key], False))

    for index in range(len(gates)):
        visit(index)
    counters = collections.Counter()
    renamed = {}
    for index in order:
        gate = gates[index]
        counters[gate["unit"]] += 1
        prefix = f"{gate['unit']}." if gate["unit"] else ""
        gate["name"] = f"{prefix}eco_spare_{counters[gate['unit']]}"
        for pin, key in gate["pins"].items():
            if pin in cells[gate["master"]]["outputs"] and key[0] == "wire":
                renamed[key] = ("new", f"{gate['name']}_out")
    for gate in gates:
        if gate["name"] in taken:
            fail(f"new cell name {gate['name']} is taken in the cone")
        for pin, key in gate["pins"].items():
            if key in renamed:
                gate["pins"][pin] = renamed[key]
    clashes = {key[1] for key in renamed.values()} & taken
    if clashes:
        fail(f"new net names {sorted(clashes)} are taken in the cone")
    return [gates[index] for index in order]


# A wrong mapping, for the self-test: one gate's type or one connection is changed before the proof
def corrupt(gates, how, types, cells, tables):
    for gate in gates:
        master = gate["master"]
        inputs = cells[master]["inputs"]
        if how == "type" and master in tables:
            for other in types:
                if (other != master and cells[other]["inputs"] == inputs
                        and list(cells[other]["outputs"]) == list(cells[master]["outputs"])
                        and tables[other] != tables[master]):
                    print(f"corrupted: {gate['name']} made {other} instead of {master}")
                    gate["master"] = other
                    return
        elif how == "pin" and len(inputs) >= 2 and gate["pins"][inputs[0]] != gate["pins"][inputs[1]]:
            print(f"corrupted: {gate['name']}/{inputs[0]} moved to the net of {inputs[1]}")
            gate["pins"][inputs[0]] = gate["pins"][inputs[1]]
            return
    fail(f"no gate could be corrupted by {how}")


def main():
    parser = argparse.ArgumentParser(
        description="Map the gates of an ECO cone onto the logic types of the spare cells, with a proof.")
    parser.add_argument("--edits", required=True, help="cone as written by eco_cones.py")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--types", required=True, help="logic types of the spare cells, separated by spaces")
    parser.add_argument("--tie", default="sg13g2_tielo", help="tie cell of the spares")
    parser.add_argument("--weight", action="append", default=[], metavar="TYPE=FACTOR",
                        help="scales a type's area for the mapper, so that scarce spares cost more")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report")
    parser.add_argument("--work", help="folder for the Yosys runs (default: OUT without .json, plus .work)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each Yosys run")
    parser.add_argument("--corrupt", choices=["type", "pin"], help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    for stale in (arguments.out, arguments.tcl, arguments.report):
        if stale and os.path.exists(stale):
            os.remove(stale)
    folder = pathlib.Path(arguments.work) if arguments.work else out.with_suffix(".work")
    folder.mkdir(parents=True, exist_ok=True)
    folder = folder.resolve()

    for path in [arguments.edits] + arguments.lib:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    cells = read_liberty(arguments.lib)
    texts = cell_texts(arguments.lib)
    try:
        edits = json.load(open(arguments.edits))
    except json.JSONDecodeError as error:
        fail(f"{arguments.edits} is not JSON: {error}")

    # SPARE TYPES
    types = [name for name in re.split(r'[\s,]+', arguments.types) if name]
    if not types:
        fail("--types is empty")
    for name in types + [arguments.tie]:
        if name not in cells:
            fail(f"spare type {name} is in no Liberty file")
        if cells[name]["sequential"]:
            fail(f"spare type {name} is sequential and cannot hold logic")
    tables = {name: truth_table(name, cells[name]) for name in types}
    tie_table, tie_inputs = truth_table(arguments.tie, cells[arguments.tie])
    if tie_inputs != 0:
        fail(f"{arguments.tie} is not a tie cell")
    check_types(list(tables.values()) + [(tie_table, 0)])

    # Post's classes leave at least one gate that turns the tie's constant into the other one
    def flips(name):
        table, count = tables[name]
        return output_at(table, ((1 << count) - 1) * tie_table) != tie_table

    choices = {
        "tie": arguments.tie,
        "tie_pin": next(iter(cells[arguments.tie]["outputs"])),
        "tie_value": tie_table,
        "flip": min((name for name in types if flips(name)), key=lambda name: tables[name][1]),
        "buffer": next((name for name in types if tables[name] == (0b10, 1)), None),
    }
    # abc's mapper aborts on a library without a buffer
    if choices["buffer"] is None:
        fail("--types holds no buffer, which the mapper needs")

    # CONE
    network, inputs, outputs, registers = read_cone(edits, cells)
    units, boundaries = split_units(network, outputs, cells)
    names = identifiers(inputs, outputs, network)

    # MAPPING
    lines = []
    for index, unit in enumerate(sorted(units)):
        reads, leaves = boundaries[unit]
        write_module(lines, f"unit_{index}", units[unit], reads, leaves, names)
    (folder / "cone.v").write_text("\n".join(lines) + "\n")
    cone_libs = write_liberty(folder, "cone", texts, {gate["master"] for gate in network})
    weighted = dict(texts)
    for item in arguments.weight:
        name, _, factor = item.partition("=")
        if name not in types:
            fail(f"--weight names {name}, which is not in --types")
        try:
            factor = float(factor)
        except ValueError:
            fail(f"--weight {item} has no number")
        path, header, block = texts[name]
        block, count = re.subn(r'(\barea\s*:\s*)([\d.]+)', lambda match: f"{match.group(1)}{float(match.group(2)) * factor:.4f}",
                               block, count=1)
        if count != 1:
            fail(f"{name} has no area to weight")
        weighted[name] = (path, header, block)
    type_libs = write_liberty(folder, "types", weighted, types)
    script = "".join(f"read_liberty {path}\n" for path in cone_libs)
    script += f"""read_verilog {folder}/cone.v
hierarchy -check
flatten
delete {' '.join(sorted({gate["master"] for gate in network}))}
delete t:$scopeinfo
opt -purge
techmap
opt -purge
abc {' '.join(f'-liberty {path}' for path in type_libs)}
opt_clean -purge
select -assert-none t:$*
write_json {folder}/mapped.json
"""
    status, log, output = run_yosys(folder, "map", script, arguments.timeout)
    if status != 0:
        fail(f"mapping failed ({folder}/map.log): {first_error(log, output)}")
    mapped = read_mapped(folder / "mapped.json", units, names, set(types), cells)
    finished = finish_gates(mapped, choices, cells)
    taken = {cell["name"] for cell in edits["cells"]}
    taken |= {reference["new"] for cell in edits["cells"] for reference in cell["pins"].values() if "new" in reference}
    gates = name_gates(finished, cells, taken)
    for gate in gates:
        if gate["master"] not in types and gate["master"] != arguments.tie:
            fail(f"{gate['name']} is a {gate['master']}, which the spares do not hold")
    if arguments.corrupt:
        corrupt(gates, arguments.corrupt, types, cells, tables)

    # PROOF
    # Nets between units keep their names, so they are compared as well as the cone's outputs
    compared = outputs + [key for unit in sorted(units) for key in boundaries[unit][1] if key not in outputs]
    for gate in gates:
        for key in gate["pins"].values():
            names.setdefault(key, f"net_{len(names)}")
    lines = []
    input_keys = sorted(inputs)
    write_module(lines, "gold", network, input_keys, compared, names)
    write_module(lines, "gate", gates, input_keys, compared, names)
    (folder / "proof.v").write_text("\n".join(lines) + "\n")
    library_cells = sorted({gate["master"] for gate in network} | {gate["master"] for gate in gates})
    proof_libs = write_liberty(folder, "proof", texts, library_cells)
    script = "".join(f"read_liberty {path}\n" for path in proof_libs)
    script += f"""read_verilog {folder}/proof.v
hierarchy -check
flatten
select -assert-none {' '.join(f'gold/t:{name} gate/t:{name}' for name in library_cells)}
miter -equiv -flatten -make_assert -make_outputs gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -show-inputs -show-outputs miter
"""
    status, log, output = run_yosys(folder, "proof", script, arguments.timeout)
    if status != 0 and "proof did fail" in log + output:
        values = dict(re.findall(r'^\s*\\(g\w+_(?:out|net)_\d+)\s+(\d+)\s', log, re.M))
        wrong = [key[1] for key in compared
                 if values.get(f"gold_{names[key]}") != values.get(f"gate_{names[key]}")]
        fail(f"the mapped network differs from the cone at {', '.join(wrong) or 'an output'} ({folder}/proof.log)")
    if status != 0 or "SAT proof finished - no model found: SUCCESS!" not in log:
        fail(f"the proof gave no answer ({folder}/proof.log): {first_error(log, output)}")

    # EDITS
    unread = [key for key in input_keys if not any(key in gate["pins"].values() for gate in gates)]
    cells_out = [cell for cell in edits["cells"] if cell["kind"] == "register"]
    for gate in gates:
        pins = {}
        for pin, key in sorted(gate["pins"].items()):
            pins[pin] = inputs[key] if key in inputs else {"new": key[1]}
        cells_out.append({"name": gate["name"], "master": gate["master"], "kind": "gate", "pins": pins})
    cells_out.sort(key=lambda cell: cell["name"])
    result = dict(edits)
    result["cells"] = cells_out

    # REPORT
    before = collections.Counter(gate["master"] for gate in network)
    after = collections.Counter(gate["master"] for gate in gates)
    area_before = sum(cell_area(texts, master) * count for master, count in before.items())
    area_after = sum(cell_area(texts, master) * count for master, count in after.items())
    report = [f"cone {arguments.edits}: {len(network)} gates in {len(units)} units, {len(registers)} registers",
              f"boundary: {len(inputs)} inputs, {len(outputs)} outputs",
              "", f"{'type':<20} {'before':>7} {'after':>7}"]
    for master in sorted(set(before) | set(after)):
        report.append(f"{master:<20} {before[master]:>7} {after[master]:>7}")
    report.append(f"{'gates':<20} {len(network):>7} {len(gates):>7}")
    report.append(f"{'area (um2)':<20} {area_before:>7.1f} {area_after:>7.1f}")
    report.append("")
    for unit in sorted(units):
        count = sum(1 for gate in gates if gate["unit"] == unit)
        report.append(f"unit {unit or '(top)'}: {len(units[unit])} gates before, {count} after")
    for key in unread:
        report.append(f"input no longer read: {key[0]} {' '.join(key[1]) if key[0] == 'routed' else key[1]}")
    ties = sum(count for master, count in after.items() if master == arguments.tie)
    report.append(f"tie cells: {ties}")
    report.append(f"proof: {len(outputs)} outputs and {len(compared) - len(outputs)} nets between units, "
                  f"{len(network)} gates against {len(gates)} mapped gates, SAT on the miter: equal")
    text = "\n".join(report) + "\n"

    json.dump(result, open(arguments.out, "w"), indent=1)
    write_tcl(arguments.tcl, cells_out, result.get("reconnect", []))
    if arguments.report:
        pathlib.Path(arguments.report).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MapFailure as error:
        print(f"spare map FAIL: {error}", file=sys.stderr)
        sys.exit(1)

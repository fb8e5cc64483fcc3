#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys


def fail(message):
    print(message)
    sys.exit(2)


# MACRO STUBS
# Port declarations only, so that the SRAMs load as black boxes
def stubs(args):
    text = []
    for model in args.models:
        source = pathlib.Path(model).read_text()
        header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", source, flags=re.M | re.S)
        if not header:
            fail(f"no module header in {model}")
        declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", source, flags=re.M)
        if not declarations:
            fail(f"no port declarations in {model}")
        text.append(f"module {header.group(1)} ({header.group(2)});")
        text += [f"  {line}" for line in declarations]
        text.append("endmodule\n")
    pathlib.Path(args.out).write_text("\n".join(text))


# PACKAGE PROBE
# Every constant of the reference package, each on an output of its own width
def probe(args):
    source = pathlib.Path(args.package).read_text()
    source = re.sub(r"//.*", "", source)
    names = re.findall(r"\blocalparam\b[^=;]*?\b(\w+)\s*=", source)
    if not names:
        fail(f"no constants in {args.package}")
    lines = ["module package_probe", "  import cr_pkg::*;", "("]
    lines.append(",\n".join(f"  output logic [$bits({name})-1:0] value_{name}" for name in names))
    lines.append(");")
    lines += [f"  assign value_{name} = {name};" for name in names]
    lines.append("endmodule")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(names)} constants: {' '.join(names)}")


# PORT ORDER
# dsec pairs inputs and outputs by position, so both AIGs must list them alike. Outputs that are
# constant on one side have no map line there and are skipped.
def aiger_header(path):
    with open(path, "rb") as handle:
        fields = handle.readline().split()
    if len(fields) < 6 or fields[0] != b"aig":
        fail(f"{path} is not a binary AIGER file")
    return [int(field) for field in fields[1:6]]


def map_lines(path):
    inputs, outputs = {}, {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("input", "output"):
            (inputs if fields[0] == "input" else outputs)[int(fields[1])] = (fields[3], int(fields[2]))
    return inputs, outputs


def ports(args):
    old_header = aiger_header(args.old_aig)
    new_header = aiger_header(args.new_aig)
    old_inputs, old_outputs = map_lines(args.old_map)
    new_inputs, new_outputs = map_lines(args.new_map)
    if old_header[1] != new_header[1] or old_inputs != new_inputs:
        names = sorted({name for name, _ in old_inputs.values()} ^ {name for name, _ in new_inputs.values()})
        fail(f"inputs differ ({old_header[1]} against {new_header[1]}){', ports ' + ' '.join(names) if names else ', order'}")
    if old_header[3] != new_header[3]:
        names = sorted({name for name, _ in old_outputs.values()} ^ {name for name, _ in new_outputs.values()})
        fail(f"outputs differ ({old_header[3]} against {new_header[3]}) {' '.join(names)}")
    for index in sorted(set(old_outputs) & set(new_outputs)):
        if old_outputs[index] != new_outputs[index]:
            fail(f"output {index} is {old_outputs[index]} against {new_outputs[index]}")
    print(f"{old_header[1]} inputs and {old_header[3]} outputs in one order")


# GATE MITER
# The reference copy is renamed, package included, so both load into one design. Every register is
# exposed and both copies start from one state, which is any state the two share.
def gate(args):
    folder = pathlib.Path(args.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    module = args.module
    old_files = []
    for path in args.old:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"\bcr_pkg\b", "cr_pkg_old", text)
        text = re.sub(rf"^module {module}\b", f"module {module}_old", text, flags=re.M)
        copy = folder / f"old_{pathlib.Path(path).name}"
        copy.write_text(text)
        old_files.append(str(copy))

    # The kit cell is read on its own, so its latch stays out of the module and is not exposed
    (folder / "prep.ys").write_text(f"""read_verilog {args.kit}
read_slang --threads 4 {' '.join(old_files)} {' '.join(args.new)} --top {module}_old --top {module}
proc
opt_clean
expose -dff {module}_old {module}
setattr -mod -unset top *
flatten
opt_clean
write_json {folder}/ports.json
""")
    subprocess.run(["yosys", "-q", "-l", str(folder / "prep.log"), "-s", str(folder / "prep.ys")],
                   check=True, stdout=subprocess.DEVNULL)
    design = json.loads((folder / "ports.json").read_text())["modules"]

    def port_table(name):
        return {port: (data["direction"], len(data["bits"])) for port, data in design[name]["ports"].items()}

    old_ports = port_table(f"{module}_old")
    new_ports = port_table(module)
    if set(old_ports) - {"scan_en"} != set(new_ports) - {"scan_en"}:
        fail("ports or registers differ: " + " ".join(sorted(set(old_ports) ^ set(new_ports) - {"scan_en"})))
    for name, kind in old_ports.items():
        if name != "scan_en" and new_ports[name] != kind:
            fail(f"{name} is {kind} against {new_ports[name]}")

    for name in (f"{module}_old", module):
        output_bits = {bit for data in design[name]["ports"].values() if data["direction"] == "output"
                       for bit in data["bits"]}
        register_bits = [bit for cell in design[name]["cells"].values() if "dff" in cell["type"]
                         for bit in cell["connections"]["Q"]]
        hidden = [bit for bit in register_bits if bit not in output_bits]
        if hidden:
            fail(f"{name}: {len(hidden)} of {len(register_bits)} register bits not exposed")

    inputs = {name: width for name, (direction, width) in old_ports.items()
              if direction == "input" and name != "scan_en"}
    outputs = {name: width for name, (direction, width) in old_ports.items() if direction == "output"}

    def local(name):
        return re.sub(r"[^A-Za-z0-9_]", "_", name)

    def pins(prefix, module_ports):
        connections = [f".{name}({name})" for name in inputs]
        connections += [f".{name}({prefix}_{local(name)})" for name in outputs]
        if "scan_en" in module_ports:
            connections.append(".scan_en(1'b0)")
        return ", ".join(connections)

    lines = ["module harness ("]
    lines.append(",\n".join(f"  input wire [{width - 1}:0] {name}" for name, width in inputs.items()))
    lines.append(");")
    for name, width in outputs.items():
        lines.append(f"  wire [{width - 1}:0] old_{local(name)};")
        lines.append(f"  wire [{width - 1}:0] new_{local(name)};")
    lines.append(f"  {module}_old u_old ({pins('old', old_ports)});")
    lines.append(f"  {module} u_new ({pins('new', new_ports)});")
    lines.append("  always @* begin")
    lines.append("    if ($initstate) begin")
    lines += [f"      assume (old_{local(name)} == new_{local(name)});" for name in outputs]
    lines.append("    end else begin")
    lines += [f"      assert (old_{local(name)} == new_{local(name)});" for name in outputs]
    lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    (folder / "harness.v").write_text("\n".join(lines) + "\n")

    (folder / "model.ys").write_text(f"""read_json {folder}/ports.json
read_verilog -formal {folder}/harness.v
hierarchy -top harness
proc
flatten
opt_clean
write_rtlil {folder}/model.il
""")
    subprocess.run(["yosys", "-q", "-l", str(folder / "model.log"), "-s", str(folder / "model.ys")],
                   check=True, stdout=subprocess.DEVNULL)

    # Gated clocks are signals sampled at every step
    (folder / "equiv.sby").write_text(f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_rtlil model.il
prep -top harness

[files]
{folder}/model.il
""")
    result = subprocess.run(["sby", "-f", "equiv.sby"], cwd=folder, capture_output=True, text=True)
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    status = re.findall(r"DONE \((\w+)", result.stdout)
    print(f"{len(outputs)} outputs, {sum(outputs.values())} bits, status {status[-1] if status else 'none'}")
    sys.exit(0 if result.returncode == 0 and status and status[-1] == "PASS" else 1)



# CLOCK CASES
# An AIG from clk2fflogic muxes every register between its held and its sampled value on a clock edge,
# so a multiplier behind the register meets the other version's multiplier only through that mux, and
# SAT stalls on the pair. Here the miter is unrolled over depth + 1 frames with each clock fixed to 0 or
# 1 in each frame, case by case. The muxes then fold, equal multipliers on equal operands hash to one
# node, and the cases go to ABC together as one combinational AIG. A gated clock is an internal node, so
# each case also requires the node to have its fixed value.
def read_aag(source):
    lines = pathlib.Path(source).read_text().splitlines()
    header = lines[0].split()
    if header[0] != "aag":
        fail(f"{source} is not an ASCII AIGER file")
    counts = [int(field) for field in header[1:]] + [0] * (9 - len(header[1:]))
    _, inputs, latches, outputs, ands, bad = counts[:6]
    if counts[6] or counts[7] or counts[8]:
        fail(f"{source} has constraints or liveness properties")
    row = 1
    input_literals = [int(lines[row + index]) for index in range(inputs)]
    row += inputs
    latch_rows = [[int(field) for field in lines[row + index].split()] for index in range(latches)]
    if any(len(fields) > 2 and fields[2] != 0 for fields in latch_rows):
        fail(f"{source} has latches that do not start at 0")
    row += latches + outputs
    bad_literals = [int(lines[row + index]) for index in range(bad)]
    row += bad
    gates = [[int(field) for field in lines[row + index].split()] for index in range(ands)]
    return input_literals, latch_rows, bad_literals, gates


def clock_split(source, clocks, depth, goal, constraints, path, free_start):
    input_literals, latch_rows, bad_literals, gates = read_aag(source)
    constraints = [bad_literals[index] for index in constraints]

    # Cone of the goal and the constraints, across frames
    fanins = {out >> 1: (left >> 1, right >> 1) for out, left, right in gates}
    next_state = {fields[0] >> 1: fields[1] >> 1 for fields in latch_rows}
    stack, cone = [literal >> 1 for literal in [bad_literals[goal]] + constraints], set()
    while stack:
        variable = stack.pop()
        if variable in cone:
            continue
        cone.add(variable)
        stack.extend(fanins.get(variable, ()))
        if variable in next_state:
            stack.append(next_state[variable])
    gates = [gate for gate in gates if gate[0] >> 1 in cone]
    latch_rows = [fields for fields in latch_rows if fields[0] >> 1 in cone]
    input_literals = [literal for literal in input_literals if literal >> 1 in cone]
    clock_variables = sorted({literal >> 1 for literal in clocks} & cone)
    ands, inputs, hashed = [], [], {}
    counter = [0]

    def fresh():
        counter[0] += 1
        return 2 * counter[0]

    def conjunction(left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        if right == 1:
            return left
        key = (max(left, right), min(left, right))
        if key not in hashed:
            hashed[key] = fresh()
            ands.append((hashed[key],) + key)
        return hashed[key]

    def disjunction(literals):
        result = 0
        for literal in literals:
            result = conjunction(result ^ 1, literal ^ 1) ^ 1
        return result

    def equal(left, right):
        return disjunction([conjunction(left, right), conjunction(left ^ 1, right ^ 1)])

    # One set of inputs for all cases, so that the cases share their logic
    start = {}
    for fields in latch_rows:
        start[fields[0]] = 0
        if free_start:
            start[fields[0]] = fresh()
            inputs.append(start[fields[0]])
    frame_inputs = []
    for frame in range(depth + 1):
        frame_inputs.append({literal: fresh() for literal in input_literals})
        inputs.extend(frame_inputs[-1].values())

    targets = []

    def explore(frame, state, condition, clean):
        for choice in range(1 << len(clock_variables)):
            fixed = {variable: (choice >> index) & 1 for index, variable in enumerate(clock_variables)}
            value = dict(state)
            value[0] = 0
            value.update(frame_inputs[frame])
            case = condition

            def lookup(literal):
                return value[literal >> 1 << 1] ^ (literal & 1)

            for literal in input_literals:
                if literal >> 1 in fixed:
                    value[literal] = fixed[literal >> 1]
            for out, left, right in gates:
                value[out] = conjunction(lookup(left), lookup(right))
                if out >> 1 in fixed:
                    case = conjunction(case, equal(value[out], fixed[out >> 1]))
                    value[out] = fixed[out >> 1]
            for literal in constraints:
                case = conjunction(case, lookup(literal) ^ 1)
            if case == 0:
                continue
            bad = lookup(bad_literals[goal])
            if not free_start:
                targets.append(conjunction(case, bad))
            elif frame == depth:
                targets.append(conjunction(conjunction(case, clean), bad))
            if frame < depth - (0 if free_start else 1):
                explore(frame + 1, {fields[0]: lookup(fields[1]) for fields in latch_rows}, case,
                        conjunction(clean, bad ^ 1))

    explore(0, start, 1, 1)
    target = disjunction(targets)

    # Binary AIGER numbers the inputs first and every gate above its fanins
    used = {0: 0}
    for index, literal in enumerate(inputs):
        used[literal] = 2 * (index + 1)
    for index, (out, _, _) in enumerate(ands):
        used[out] = 2 * (len(inputs) + index + 1)

    def renumber(literal):
        return used[literal >> 1 << 1] | (literal & 1)

    data = bytearray(f"aig {len(inputs) + len(ands)} {len(inputs)} 0 1 {len(ands)}\n{renumber(target)}\n".encode())
    for out, left, right in ands:
        out, left, right = renumber(out), renumber(left), renumber(right)
        for delta in (out - left, left - right):
            while delta >= 0x80:
                data.append(delta & 0x7F | 0x80)
                delta >>= 7
            data.append(delta)
    pathlib.Path(path).write_bytes(bytes(data))
    return len(targets)


def register_free(source, index):
    _, latch_rows, bad_literals, gates = read_aag(source)
    latches = {fields[0] >> 1 for fields in latch_rows}
    fanins = {out >> 1: (left >> 1, right >> 1) for out, left, right in gates}
    stack, seen = [bad_literals[index] >> 1], set()
    while stack:
        variable = stack.pop()
        if variable in seen:
            continue
        seen.add(variable)
        if variable in latches:
            return False
        stack.extend(fanins.get(variable, ()))
    return True


# YICES INDUCTION
# Gated clocks are signals sampled at every step
def prove_sby(folder, depth):
    (folder / "induct.sby").write_text(f"""[options]
mode prove
multiclock on
depth {depth}

[engines]
smtbmc yices

[script]
read_rtlil model.il
prep -top harness

[files]
{folder}/model.il
""")
    result = subprocess.run(["sby", "-f", "induct.sby"], cwd=folder, capture_output=True, text=True)
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    status = re.findall(r"DONE \((\w+)", result.stdout)
    if result.returncode != 0 and status and status[-1] == "PASS":
        return f"PASS with exit code {result.returncode}"
    return status[-1] if status else "none"


# INDUCTION MITER
# The reference copy has every module and the package renamed, so both versions load into one design.
# The invariants are asserted next to the paired outputs, so they strengthen the induction and are
# themselves proved.
def induct(args):
    folder = pathlib.Path(args.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    module = args.module
    checker = args.checker

    declared = set()
    for path in args.old:
        declared |= set(re.findall(r"^\s*(?:module|package)\s+(\w+)", pathlib.Path(path).read_text(), flags=re.M))
    old_files = []
    for path in args.old:
        text = pathlib.Path(path).read_text()
        for name in declared:
            text = re.sub(rf"\b{name}\b", f"{name}_old", text)
        copy = folder / f"old_{pathlib.Path(path).name}"
        copy.write_text(text)
        old_files.append(str(copy))

    (folder / "read.ys").write_text(f"""read_verilog {args.kit}
read_slang --threads 4 {' '.join(old_files)} {' '.join(args.new)} {args.invariants} --top {module}_old --top {module} --top {checker}
proc
chformal -remove {module}_old {module}
write_json {folder}/read.json
""")
    subprocess.run(["yosys", "-q", "-l", str(folder / "read.log"), "-s", str(folder / "read.ys")],
                   check=True, stdout=subprocess.DEVNULL)
    design = json.loads((folder / "read.json").read_text())["modules"]

    def port_table(name):
        return {port: (data["direction"], len(data["bits"])) for port, data in design[name]["ports"].items()}

    old_ports = port_table(f"{module}_old")
    new_ports = port_table(module)
    if set(old_ports) != set(new_ports):
        fail("ports differ: " + " ".join(sorted(set(old_ports) ^ set(new_ports))))
    for name, kind in old_ports.items():
        if new_ports[name] != kind:
            fail(f"{name} is {kind} against {new_ports[name]}")

    # SIGNALS THE INVARIANTS READ
    watched = {"old": [], "new": []}
    for name, (direction, width) in port_table(checker).items():
        side, _, signal = name.partition("_")
        if direction != "input" or side not in watched or not signal:
            fail(f"{checker}: port {name} is not an input named old_SIGNAL or new_SIGNAL")
        side_module = design[f"{module}_old" if side == "old" else module]
        if signal not in side_module["netnames"]:
            fail(f"{checker}: no signal {signal} in the {side} {module}")
        if len(side_module["netnames"][signal]["bits"]) != width:
            fail(f"{checker}: {name} is {width} bits against {len(side_module['netnames'][signal]['bits'])}")
        watched[side].append(signal)

    cuts = {side: [] for side in watched}
    for name in args.cut:
        side, _, signal = name.partition("_")
        if signal not in watched.get(side, []):
            fail(f"cut {name} is not an input of {checker}")
        cuts[side].append(signal)

    # Signals come out of their module through expose, which keeps the name as the port name
    def expose(cut):
        lines = [f"read_json {folder}/read.json"]
        for side, side_module, side_ports in (("old", f"{module}_old", old_ports), ("new", module, new_ports)):
            shown = [signal for signal in watched[side] if signal not in side_ports]
            if cut:
                shown = [signal for signal in shown if signal not in cuts[side]]
                lines += [f"expose -input {side_module}/{signal}" for signal in cuts[side]]
            lines += [f"expose {side_module}/{signal}" for signal in shown]
        return "\n".join(lines) + "\n"

    inputs = {name: width for name, (direction, width) in old_ports.items()
              if direction == "input" and name != "scan_en"}
    outputs = {name: width for name, (direction, width) in old_ports.items() if direction == "output"}

    def pins(side, module_ports):
        connections = [f".{name}({name})" for name in inputs]
        connections += [f".{name}(output_{side}_{name})" for name in outputs]
        connections += [f".{signal}({side}_{signal})" for signal in watched[side] if signal not in outputs]
        if "scan_en" in module_ports:
            connections.append(".scan_en(1'b0)")
        return ", ".join(connections)

    # HARNESS
    # A cut signal is a free input of the harness, held to its value by the assumptions alone
    def harness(cut):
        lines = ["module harness ("]
        ports = [f"  input wire [{width - 1}:0] {name}" for name, width in inputs.items()]
        ports += [f"  input wire [{widths[(side, signal)] - 1}:0] {side}_{signal}"
                  for side in cuts for signal in cuts[side] if cut]
        lines.append(",\n".join(ports))
        lines.append(");")
        for name, width in outputs.items():
            lines.append(f"  wire [{width - 1}:0] output_old_{name};")
            lines.append(f"  wire [{width - 1}:0] output_new_{name};")
        for side in watched:
            for signal in watched[side]:
                width = widths[(side, signal)]
                if signal in outputs:
                    lines.append(f"  wire [{width - 1}:0] {side}_{signal} = output_{side}_{signal};")
                elif not (cut and signal in cuts[side]):
                    lines.append(f"  wire [{width - 1}:0] {side}_{signal};")
        lines.append(f"  {module}_old u_old ({pins('old', old_ports)});")
        lines.append(f"  {module} u_new ({pins('new', new_ports)});")
        connections = [f".{side}_{signal}({side}_{signal})" for side in watched for signal in watched[side]]
        lines.append(f"  {checker} u_invariants ({', '.join(connections)});")
        lines.append("  always @* begin")
        lines += [f"    assert (output_old_{name} == output_new_{name});" for name in outputs]
        lines.append("  end")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    widths = {}
    for side, side_module in (("old", f"{module}_old"), ("new", module)):
        for signal in watched[side]:
            widths[(side, signal)] = len(design[side_module]["netnames"][signal]["bits"])

    # Every register and latch starts at 0, as in dsec
    for stage, cut in (("lemma", False), ("model", True)):
        (folder / f"{stage}_expose.ys").write_text(expose(cut) + f"write_json {folder}/{stage}_ports.json\n")
        (folder / f"{stage}_harness.v").write_text(harness(cut))
        (folder / f"{stage}.ys").write_text(f"""script {folder}/{stage}_expose.ys
read_verilog -formal {folder}/{stage}_harness.v
hierarchy -top harness
proc
flatten
opt_clean
setundef -zero -init
write_rtlil {folder}/{stage}.il
""")
        subprocess.run(["yosys", "-q", "-l", str(folder / f"{stage}.log"), "-s", str(folder / f"{stage}.ys")],
                       check=True, stdout=subprocess.DEVNULL)

    # ASSUMPTIONS
    # Each assumption must hold in every reachable state of the uncut miter. They are proved in the order
    # written, each with the ones before it as constraints. One whose cone holds no register is proved for
    # every value with BDDs, which settle multiplier identities that stall SAT. One named in split= is
    # proved by k-induction over the clock cases in ABC, any other by k-induction in yices.
    source = re.sub(r"//.*", "", pathlib.Path(args.invariants).read_text())
    labels = re.findall(r"(\w+)\s*:\s*assume\b", source)
    if len(labels) != len(re.findall(r"\bassume\b", source)):
        fail(f"{checker}: every assumption needs a label")
    for name in args.split:
        if name not in labels:
            fail(f"split {name} is not an assumption of {checker}")
    if labels:
        (folder / "lemma_aig.ys").write_text(f"""read_rtlil {folder}/lemma.il
chformal -assert -remove
chformal -assume -assume2assert
chformal -lower
clk2fflogic
opt -full
techmap
opt -fast
setundef -zero -undriven
dffunmap
aigmap
write_aiger -zinit {folder}/lemma.aig
write_aiger -ascii -zinit -vmap {folder}/lemma.map -ywmap {folder}/lemma.ywmap {folder}/lemma.aag
""")
        subprocess.run(["yosys", "-q", "-l", str(folder / "lemma_aig.log"), "-s", str(folder / "lemma_aig.ys")],
                       check=True, stdout=subprocess.DEVNULL)
        order = [entry[-1].lstrip("\\") for entry in json.loads((folder / "lemma.ywmap").read_text())["asserts"]]
        if sorted(order) != sorted(labels):
            fail(f"{checker}: the AIG holds the assumptions {' '.join(order)}")

        # The sampled clocks of clk2fflogic have the clock itself as next state
        latch_rows = read_aag(folder / "lemma.aag")[1]
        clocks = []
        for line in (folder / "lemma.map").read_text().splitlines():
            fields = line.split(maxsplit=3)
            if len(fields) == 4 and fields[0] in ("latch", "invlatch") and "sample_control_edge" in fields[3]:
                clocks.append(latch_rows[int(fields[1])][1])

    proved = []
    for label in labels:
        index = order.index(label)
        log = folder / f"lemma_{label}.log"
        if register_free(folder / "lemma.aag", index):
            engine = "BDDs"
            result = subprocess.run(["yosys-abc", "-c", f"read {folder}/lemma.aig; comb; cone -O {index} -R 1; "
                                     "collapse; strash; iprove"], cwd=folder, capture_output=True, text=True)
            log.write_text(result.stdout + result.stderr)
            answer = "UNSATISFIABLE" in result.stdout
        elif label in args.split:
            engine = "clock cases"
            constraints = [order.index(name) for name in proved]
            answer = True
            report = []
            for stage, free_start in (("base", False), ("step", True)):
                network = folder / f"lemma_{label}_{stage}.aig"
                cases = clock_split(folder / "lemma.aag", clocks, args.depth, index, constraints, network, free_start)
                result = subprocess.run(["yosys-abc", "-c", f"read {network}; strash; iprove"],
                                        cwd=folder, capture_output=True, text=True)
                report.append(f"{stage}, {cases} cases\n{result.stdout}{result.stderr}")
                answer = answer and "UNSATISFIABLE" in result.stdout
            log.write_text("\n".join(report))
        else:
            engine = "yices"
            lemma_folder = folder / f"lemma_{label}"
            lemma_folder.mkdir(exist_ok=True)
            later = " ".join(f"harness/u_invariants.{name}" for name in labels[labels.index(label) + 1:])
            (lemma_folder / "model.ys").write_text(f"""read_rtlil {folder}/lemma.il
chformal -assert -remove
{'delete ' + later if later else ''}
chformal -assume -assume2assert harness/u_invariants.{label}
opt_clean
write_rtlil {lemma_folder}/model.il
""")
            subprocess.run(["yosys", "-q", "-l", str(lemma_folder / "model.log"), "-s", str(lemma_folder / "model.ys")],
                           check=True, stdout=subprocess.DEVNULL)
            answer = prove_sby(lemma_folder, args.depth) == "PASS"
            log.write_text((lemma_folder / "sby.log").read_text())
        print(f"assumption {label}: {'proved' if answer else 'not proved'} with {engine}")
        if not answer:
            print(f"{len(proved)} assumptions proved, {label} not proved with {engine}")
            sys.exit(1)
        proved.append(label)

    # K-INDUCTION
    status = prove_sby(folder, args.depth)
    failing = sorted(set(re.findall(r"Assert failed in \S+: (\S+)", (folder / "sby.log").read_text())))
    print(f"{len(outputs)} outputs, {sum(len(names) for names in watched.values())} signals in the invariants, "
          f"{len(proved)} assumptions proved, status {status}{', failing ' + ' '.join(failing) if failing else ''}")
    sys.exit(0 if status == "PASS" else 1)

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("stubs")
command.add_argument("out")
command.add_argument("models", nargs="+")
command.set_defaults(run=stubs)

command = commands.add_parser("probe")
command.add_argument("package")
command.add_argument("out")
command.set_defaults(run=probe)

command = commands.add_parser("ports")
command.add_argument("old_aig")
command.add_argument("old_map")
command.add_argument("new_aig")
command.add_argument("new_map")
command.set_defaults(run=ports)

command = commands.add_parser("gate")
command.add_argument("module")
command.add_argument("folder")
command.add_argument("--kit", required=True)
command.add_argument("--old", nargs="+", required=True)
command.add_argument("--new", nargs="+", required=True)
command.set_defaults(run=gate)


command = commands.add_parser("induct")
command.add_argument("module")
command.add_argument("folder")
command.add_argument("--kit", required=True)
command.add_argument("--invariants", required=True)
command.add_argument("--checker", required=True)
command.add_argument("--depth", type=int, default=2)
command.add_argument("--cut", nargs="*", default=[])
command.add_argument("--split", nargs="*", default=[])
command.add_argument("--old", nargs="+", required=True)
command.add_argument("--new", nargs="+", required=True)
command.set_defaults(run=induct)

args = parser.parse_args()
args.run(args)

#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from lef_abstract import LefError, read_macro, read_macros

CORNERS = ("slow", "typ", "fast")
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CHIP_LAYERS = ("TopVia2", "TopMetal2")
AREA_TOLERANCE = 1e-4   # um2, the table's last printed digit and more


def fail(message):
    print(f"CHECK FAIL: {message}")
    sys.exit(1)


def read_table(path):
    """Ports with the database's areas and their cell pins, the kit's libraries and the kit's LEFs."""
    ports, libraries, lefs = {}, {}, []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "# library":
            libraries[fields[1]] = fields[2]
        elif fields[0] == "# lef":
            lefs.append(fields[1])
        if line.startswith("#") or not line.strip():
            continue
        name, direction, gate, diff, cell_pins = fields
        ports[name] = (direction, float(gate), float(diff), [pin.split("/") for pin in cell_pins.split()])
    return ports, libraries, lefs


def kit_area(masters, cell_pins, direction, keyword):
    """Sum of one antenna area over the cell pins of one direction, from the kit's LEFs."""
    total = 0.0
    for master, pin, pin_direction in cell_pins:
        if pin_direction != direction:
            continue
        if master not in masters or pin not in masters[master].pins:
            raise LefError(f"{master}/{pin} is in no LEF of the kit")
        total += sum(value for value, _ in masters[master].pins[pin].antenna.get(keyword, []))
    return total


def netlist_ports(path, module):
    text = open(path).read()
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path} has no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def liberty_view(path):
    text = open(path).read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    pins = dict(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text))
    header = {key: float(value) for key, value in
              re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)\s*;", text, re.M)}
    area = re.search(r"^\s*area\s*:\s*([\d.]+)\s*;", text, re.M)
    clock = text.find('pin("clk")')
    tree = re.compile(r'timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\w+\)\s*\{\s*values\s*\(\s*"([-\d.]+)'
                      ).search(text, max(clock, 0))
    return {"cells": cells, "pins": pins, "header": header, "area": float(area.group(1)) if area else None,
            "tree": float(tree.group(1)) if tree else None}


def kit_corner(path):
    text = open(path).read(200000)
    return {key: float(value) for key, value in
            re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)\s*;", text, re.M)}


def main():
    parser = argparse.ArgumentParser(description="Pins, antenna data and corners of the hand-off views")
    parser.add_argument("handoff_dir")
    parser.add_argument("antenna_table", help="gate and diffusion area at each port, from the routed database")
    args = parser.parse_args()
    views = pathlib.Path(args.handoff_dir)
    faults = []

    # LEF
    lef = views / "siaya_cr.lef"
    try:
        macro = read_macro(lef)
    except (LefError, OSError) as error:
        fail(str(error))
    if macro.version != "5.8":
        faults.append(f"LEF version {macro.version or 'missing'}, not 5.8")
    if macro.unread_shapes:
        faults.append(f"{macro.unread_shapes} polygon or via shapes, which this check cannot compare")
    if macro.macro_class != "BLOCK":
        faults.append(f"MACRO class '{macro.macro_class}', not BLOCK")
    missing = [layer for layer in OBSTRUCTED if layer not in macro.obstructions]
    if missing:
        faults.append(f"no obstruction on {' '.join(missing)}")
    for layer in CHIP_LAYERS:
        if layer in macro.obstructions or any(shape[0] == layer for pin in macro.pins.values() for shape in pin.shapes):
            faults.append(f"the LEF uses {layer}, which belongs to the chip")
    print(f"LEF: {macro.name} {macro.size[0]} x {macro.size[1]} um, {len(macro.pins)} pins, "
          f"obstructions on {' '.join(macro.obstructions)}")

    # ANTENNA DATA
    table, kit_libraries, kit_lefs = read_table(args.antenna_table)
    if set(kit_libraries) != set(CORNERS) or not table or not kit_lefs:
        fail(f"{args.antenna_table} gives no ports, or not the kit's LEFs and the library of each corner")
    masters = {}
    try:
        for path in kit_lefs:
            masters.update(read_macros(path))
    except (LefError, OSError) as error:
        fail(str(error))
    gates = diffs = 0
    for name, (direction, database_gate, database_diff, cell_pins) in table.items():
        pin = macro.pins.get(name)
        if pin is None:
            continue
        try:
            gate = kit_area(masters, cell_pins, "INPUT", "ANTENNAGATEAREA")
            diff = kit_area(masters, cell_pins, "OUTPUT", "ANTENNADIFFAREA")
        except LefError as error:
            faults.append(f"pin {name}: {error}")
            continue
        if abs(gate - database_gate) > AREA_TOLERANCE or abs(diff - database_diff) > AREA_TOLERANCE:
            faults.append(f"pin {name}: the database holds {database_gate:.6f} and {database_diff:.6f} um2, "
                          f"the kit's LEFs give {gate:.6f} and {diff:.6f}")
        # One value a layer gives the area that the net reaches up to that layer, so the top layer's is the
        # whole net's
        lef_gate = max((value for value, _ in pin.antenna.get("ANTENNAGATEAREA", [])), default=0.0)
        lef_diff = max((value for value, _ in pin.antenna.get("ANTENNADIFFAREA", [])), default=0.0)
        if direction == "input":
            if abs(lef_gate - gate) > AREA_TOLERANCE:
                faults.append(f"pin {name}: ANTENNAGATEAREA {lef_gate:.6f}, its net reaches {gate:.6f} um2 of gate "
                              f"in the kit's LEFs")
            if gate > 0:
                gates += 1
                keys = pin.keywords
                first_gate = keys.index("ANTENNAGATEAREA") if "ANTENNAGATEAREA" in keys else len(keys)
                if "ANTENNAMODEL" not in keys[:first_gate]:
                    faults.append(f"pin {name}: ANTENNAGATEAREA comes before any ANTENNAMODEL")
        elif direction == "output":
            if abs(lef_diff - diff) > AREA_TOLERANCE:
                faults.append(f"pin {name}: ANTENNADIFFAREA {lef_diff:.6f}, its driver has {diff:.6f} um2")
            if diff > 0:
                diffs += 1
        for key, entries in pin.antenna.items():
            if key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and any(layer is None for _, layer in entries):
                faults.append(f"pin {name}: {key} without LAYER")
    print(f"antenna: {gates} inputs with gate area, {diffs} outputs with diffusion area, {len(table)} ports "
          f"against {len(kit_lefs)} LEFs of the kit")

    # PORTS OF EVERY VIEW
    lef_ports = {name: pin.direction.lower() for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    supplies = {name for name, pin in macro.pins.items() if pin.use in ("POWER", "GROUND")}
    views_ports = {"database": {name: entry[0] for name, entry in table.items()},
                   "siaya_cr.v": netlist_ports(views / "siaya_cr.v", macro.name)}
    with_supply = netlist_ports(views / "siaya_cr_pg.v", macro.name)
    views_ports["siaya_cr_pg.v"] = {name: direction for name, direction in with_supply.items() if name not in supplies}
    if set(with_supply) - set(views_ports["siaya_cr_pg.v"]) != supplies:
        faults.append(f"siaya_cr_pg.v has supply ports {sorted(set(with_supply) - set(views_ports['siaya_cr_pg.v']))}, "
                      f"the LEF {sorted(supplies)}")
    if set(netlist_ports(views / "siaya_cr.v", macro.name)) & supplies:
        faults.append("siaya_cr.v has supply ports")

    libraries = {}
    for corner in CORNERS:
        path = views / f"siaya_cr_{corner}.lib"
        if not path.is_file():
            fail(f"missing {path}")
        libraries[corner] = liberty_view(path)
        if libraries[corner]["cells"] != [macro.name]:
            faults.append(f"{path.name} holds cells {libraries[corner]['cells']}")
        views_ports[path.name] = libraries[corner]["pins"]
    for view, ports in views_ports.items():
        absent = sorted(set(lef_ports) - set(ports))
        extra = sorted(set(ports) - set(lef_ports))
        turned = sorted(name for name in set(ports) & set(lef_ports) if ports[name] != lef_ports[name])
        for label, names in (("lacks", absent), ("adds", extra), ("turns", turned)):
            if names:
                faults.append(f"{view} {label} {len(names)} ports of the LEF: {' '.join(names[:6])}")
    print(f"ports: {len(lef_ports)} signal pins and {len(supplies)} supply pins, compared in "
          f"{', '.join(['LEF'] + list(views_ports))}")

    # CORNERS
    for corner, path in kit_libraries.items():
        kit = kit_corner(path)
        if libraries[corner]["header"] != kit:
            faults.append(f"siaya_cr_{corner}.lib is at {libraries[corner]['header']}, the kit's {corner} cells at {kit}")
    trees = [libraries[corner]["tree"] for corner in CORNERS]
    if None in trees or not trees[0] > trees[1] > trees[2]:
        faults.append(f"clk insertion of the models at slow, typical and fast: {trees}, not falling")
    outline = macro.size[0] * macro.size[1]
    print("corners: " + ", ".join(f"{corner} {libraries[corner]['header'].get('nom_voltage')} V "
                                  f"{libraries[corner]['header'].get('nom_temperature')} C, "
                                  f"clk insertion {libraries[corner]['tree']} ns" for corner in CORNERS))
    print(f"area: Liberty {libraries['slow']['area']} um2, LEF outline {outline:.1f} um2")

    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} faults in the pins, antenna data or corners of {views}")
    print(f"PINS PASS: {len(lef_ports)} ports agree in LEF, netlists, Liberty and database, antenna data as the "
          f"kit's LEFs give")


if __name__ == "__main__":
    main()

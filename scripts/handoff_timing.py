#!/usr/bin/env python3
import argparse
import pathlib
import sys

# Port groups whose slack the top must see as the block does: (name, prefix, direction)
JUDGED = (("s_axis_ inputs", "s_axis_", "input"), ("m_axis_ outputs", "m_axis_", "output"),
          ("s_axil_ inputs", "s_axil_", "input"), ("s_axil_ outputs", "s_axil_", "output"))
OTHER = (("resets", ("rst_n", "axil_rst_n")), ("scan_in", ("scan_in",)), ("scan_out", ("scan_out",)))

# The same constraints must give the same slack. A session that reads the committed SDC picks its own
# reference pins, so the port paths may also move by the difference of the pins' arrivals.
SDC_LIMIT = 0.001
# The top against the flat block: worst slack of a group, and the most any one port may read better
GROUP_LIMIT = 0.025
OPTIMISM_LIMIT = 0.010


class ReportError(Exception):
    pass


def read_report(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"missing report {path}")
    ports, clocks, references = {}, {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 5:
            ports[fields[1]] = (fields[2], *(None if value == "-" else float(value) for value in fields[3:5]))
        elif fields[0] == "clock" and len(fields) == 4:
            clocks[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif not line.startswith("#"):
            raise ReportError(f"{path}: line not understood: {line}")
    if not ports or not clocks:
        raise ReportError(f"{path} holds no port or clock slack")
    return ports, clocks, references


def group_of(name, direction):
    for label, prefix, wanted in JUDGED:
        if name.startswith(prefix) and direction == wanted:
            return label
    for label, prefixes in OTHER:
        if any(name == prefix or name.startswith(prefix + "[") for prefix in prefixes):
            return label
    return None


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def compare_sdc(args):
    """Hand-off SDC against the committed one, for each mode and corner given."""
    faults = []
    rows = []
    for pair in args.pairs:
        mode, corner = pair.split(":")
        handoff_ports, handoff_clocks, handoff_pins = read_report(pathlib.Path(args.dir) / f"handoff_{mode}_{corner}.tsv")
        committed_ports, committed_clocks, committed_pins = read_report(
            pathlib.Path(args.dir) / f"committed_{mode}_{corner}.tsv")
        if set(handoff_pins) != set(committed_pins) or not handoff_pins:
            faults.append(f"{mode} {corner}: reference pins for clocks {sorted(handoff_pins)} against "
                          f"{sorted(committed_pins)}")
        shift = max((abs(handoff_pins[clock][index] - committed_pins[clock][index])
                     for clock in set(handoff_pins) & set(committed_pins) for index in (1, 2)), default=0.0)
        limit = SDC_LIMIT + shift
        for clock in sorted(set(handoff_pins) & set(committed_pins)):
            if handoff_pins[clock][0] != committed_pins[clock][0]:
                print(f"{mode} {corner}: {clock} counts from {handoff_pins[clock][0]} in the hand-off SDC, "
                      f"from {committed_pins[clock][0]} in the committed one")
        if set(handoff_clocks) != set(committed_clocks):
            faults.append(f"{mode} {corner}: clock groups {sorted(handoff_clocks)} against {sorted(committed_clocks)}")
        for key in sorted(set(handoff_clocks) & set(committed_clocks)):
            difference = handoff_clocks[key] - committed_clocks[key]
            rows.append((mode, corner, f"{key[0]} {'setup' if key[1] == 'max' else 'hold'}",
                         committed_clocks[key], handoff_clocks[key], difference))
            if abs(difference) > limit:
                faults.append(f"{mode} {corner}: {key[0]} {key[1]} {handoff_clocks[key]:.3f} ns against "
                              f"{committed_clocks[key]:.3f} ns")
        if set(handoff_ports) != set(committed_ports):
            faults.append(f"{mode} {corner}: the two sessions time different ports")
        largest = (0.0, "")
        for name in set(handoff_ports) & set(committed_ports):
            for index, check in ((1, "setup"), (2, "hold")):
                new, old = handoff_ports[name][index], committed_ports[name][index]
                if (new is None) != (old is None):
                    faults.append(f"{mode} {corner}: {name} {check} timed in one session only")
                elif new is not None and abs(new - old) > abs(largest[0]):
                    largest = (new - old, f"{name} {check}")
        rows.append((mode, corner, f"ports, largest: {largest[1]}", None, None, largest[0]))
        rows.append((mode, corner, "limit from the reference pins", None, None, limit))
        if abs(largest[0]) > limit:
            faults.append(f"{mode} {corner}: {largest[1]} differs by {largest[0] * 1000:+.1f} ps, "
                          f"over {limit * 1000:.1f} ps")
    print(f"{'mode':6} {'corner':6} {'item':44} {'committed':>10} {'hand-off':>10} {'diff ps':>8}")
    for mode, corner, item, old, new, difference in rows:
        old_text = f"{old:10.3f}" if old is not None else f"{'':10}"
        new_text = f"{new:10.3f}" if new is not None else f"{'':10}"
        print(f"{mode:6} {corner:6} {item:44} {old_text} {new_text} {difference * 1000:+8.1f}")
    return faults, (f"{len(args.pairs)} mode and corner pairs agree within {SDC_LIMIT * 1000:.0f} ps and the "
                    f"reference pins' difference")


def compare_ports(args):
    """The top, with the block's Liberty, against the flat block, port group by port group."""
    faults = []
    lines = []
    table = pathlib.Path(args.table)
    for corner in args.corners:
        block, _, _ = read_report(pathlib.Path(args.dir) / f"handoff_func_{corner}.tsv")
        top, _, _ = read_report(pathlib.Path(args.dir) / f"top_{corner}.tsv")
        if set(block) != set(top):
            faults.append(f"{corner}: ports {sorted(set(block) ^ set(top))[:6]} are in one run only")
        groups = {}
        for name in sorted(set(block) & set(top)):
            direction = block[name][0]
            label = group_of(name, direction)
            for index, check in ((1, "setup"), (2, "hold")):
                flat, model = block[name][index], top[name][index]
                if flat is None and model is None:
                    continue
                if (flat is None) != (model is None):
                    faults.append(f"{corner}: {name} {check} is timed in one run only")
                    continue
                groups.setdefault((label, check), []).append((name, flat, model))
        for label, _, _ in JUDGED:
            for check in ("setup", "hold"):
                if (label, check) not in groups:
                    faults.append(f"{corner}: no {check} path of {label}")
        for (label, check), entries in sorted(groups.items(), key=lambda item: str(item[0])):
            if label is None:
                continue
            flat = worst(entry[1] for entry in entries)
            model = worst(entry[2] for entry in entries)
            differences = [(entry[2] - entry[1], entry[0]) for entry in entries]
            low, high = min(differences), max(differences)
            judged = label in [group[0] for group in JUDGED]
            lines.append((corner, label, check, len(entries), flat, model, model - flat, low, high, judged))
            if not judged:
                continue
            if abs(model - flat) > GROUP_LIMIT:
                faults.append(f"{corner} {label} {check}: top {model:.3f} ns, flat {flat:.3f} ns")
            if high[0] > OPTIMISM_LIMIT:
                faults.append(f"{corner} {label} {check}: {high[1]} reads {high[0] * 1000:.0f} ps better at the top")
    with table.open("w") as handle:
        handle.write("corner\tgroup\tcheck\tports\tflat_ns\ttop_ns\tdiff_ps\tport_min_ps\tport_min\tport_max_ps\tport_max\tjudged\n")
        for corner, label, check, count, flat, model, difference, low, high, judged in lines:
            handle.write(f"{corner}\t{label}\t{check}\t{count}\t{flat:.3f}\t{model:.3f}\t{difference * 1000:.1f}\t"
                         f"{low[0] * 1000:.1f}\t{low[1]}\t{high[0] * 1000:.1f}\t{high[1]}\t{'yes' if judged else 'no'}\n")
    print(f"{'corner':6} {'group':16} {'check':5} {'ports':>5} {'flat':>8} {'top':>8} {'diff ps':>8} "
          f"{'port range ps':>16}")
    for corner, label, check, count, flat, model, difference, low, high, judged in lines:
        mark = "" if judged else "  (not judged)"
        print(f"{corner:6} {label:16} {check:5} {count:5d} {flat:8.3f} {model:8.3f} {difference * 1000:+8.1f} "
              f"{low[0] * 1000:+7.1f} {high[0] * 1000:+7.1f}{mark}")
    return faults, (f"{len(args.corners)} corners, judged groups within {GROUP_LIMIT * 1000:.0f} ps and no port "
                    f"over {OPTIMISM_LIMIT * 1000:.0f} ps better at the top; table {table}")


def main():
    parser = argparse.ArgumentParser(description="Slack comparisons of the hand-off timing views")
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("dir")
    sdc.add_argument("pairs", nargs="+", metavar="MODE:CORNER")
    ports = commands.add_parser("ports")
    ports.add_argument("dir")
    ports.add_argument("table")
    ports.add_argument("corners", nargs="+")
    args = parser.parse_args()
    try:
        faults, summary = compare_sdc(args) if args.command == "sdc" else compare_ports(args)
    except ReportError as error:
        print(f"CHECK FAIL: {error}")
        sys.exit(1)
    for fault in faults[:30]:
        print(f"  {fault}")
    name = args.command.upper()
    if faults:
        print(f"CHECK FAIL: {len(faults)} differences")
        sys.exit(1)
    print(f"{name} PASS: {summary}")


if __name__ == "__main__":
    main()

"""Compares the worst slack at each port of two port timing tables, by interface."""

import argparse
import csv
import math
import pathlib
import re
import sys

GROUPS = [
    ("ingress in", r"in_(valid|eos|data\[\d+\]|group\[\d+\])", "input"),
    ("ingress out", r"in_ready", "output"),
    ("egress in", r"out_ready", "input"),
    ("egress out", r"out_(valid|u\[\d+\]|v\[\d+\]|sigma\[\d+\]|group\[\d+\]|mode\[\d+\])", "output"),
    ("register in", r"reg_(req|we|addr\[\d+\]|wdata\[\d+\])", "input"),
    ("register out", r"reg_(ack|rdata\[\d+\])", "output"),
    ("scan in", r"scan_in\[\d+\]", "input"),
    ("scan out", r"scan_out\[\d+\]", "output"),
    ("resets", r"rst_n|reg_rst_n", "input"),
    ("clocks", r"clk|reg_clk", "input"),
    ("scan enable", r"scan_en", "input"),
]
DATA_GROUPS = {"ingress in", "ingress out", "egress in", "egress out", "register in", "register out", "scan in", "scan out"}

# Written delays carry 0.001 ps, and a netlist and its database time alike.
EXACT_PS = 0.01

# A model may be off by interpolation in its slew and load tables. The bound
# stays well under the 8 ps hold uncertainty, the smallest margin that the
# top takes on top of a model.
MODEL_PS = 5.0


def group_of(port, direction):
    for name, pattern, wanted in GROUPS:
        if re.fullmatch(pattern, port) and direction == wanted:
            return name
    raise ValueError(f"port {port} ({direction}) belongs to no interface")


def clock_of(port):
    if port.startswith("reg_") or port in {"scan_in[15]", "scan_out[15]"}:
        return "reg_clk"
    return "clk"


def number(text, where):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{where}: '{text}' is no number") from None


def load(path):
    """Ports by name, and the early to late spread of each reference arrival."""
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or set(rows[0]) != {"port", "direction", "setup", "hold", "late", "early"}:
        raise ValueError(f"{path}: not a port timing table")
    ports = {}
    spreads = {}
    for row in rows:
        where = f"{path}: {row['port']}"
        if row["port"].startswith("reference:"):
            spreads[row["port"].split(":", 1)[1]] = number(row["late"], where) - number(row["early"], where)
            continue
        row["group"] = group_of(row["port"], row["direction"])
        for field in ("setup", "hold"):
            row[field] = number(row[field], where)
        for field in ("late", "early"):
            row[field] = None if row[field] == "-" else number(row[field], where)
        ports[row["port"]] = row
    return ports, spreads


def model_insertions(path):
    """The longest clock insertion that the model states for each clock pin."""
    text = pathlib.Path(path).read_text()
    found = {}
    for pin, body in re.findall(r'pin\("(\w+)"\) \{(.*?)\n    \}\n', text, re.S):
        for group in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            if "timing_type : max_clock_tree_path;" in group:
                values = re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", " ".join(re.findall(r"values\(([^;]*)\);", group)))
                found[pin] = max([float(value) for value in values] + [found.get(pin, 0.0)])
    if not found:
        raise ValueError(f"{path} states no clock insertion")
    return found


def difference(reference, candidate):
    """candidate less reference; 0 where both are unconstrained, None where one is."""
    if math.isinf(reference) or math.isinf(candidate):
        return 0.0 if reference == candidate else None
    return candidate - reference


def worst(values):
    finite = [value for value in values if value is not None and not math.isinf(value)]
    return min(finite) if finite else math.inf


def handoff_faults(port, field, flow, exact, candidate, spread):
    """A plain SDC must time as the flow does without its reconvergence credit."""
    to_flow = difference(flow, candidate)
    to_exact = difference(exact, candidate)
    if to_flow is None or to_exact is None:
        return [f"{port['port']} {field}: constrained on one side only"]
    faults = []
    if port["group"] == "clocks":
        if not (to_exact >= -EXACT_PS and to_flow <= EXACT_PS):
            faults.append(f"{port['port']} {field}: {candidate:.3f} ps, outside {exact:.3f} to {flow:.3f}")
        return faults
    if abs(to_exact) > EXACT_PS:
        faults.append(f"{port['port']} {field}: {to_exact:+.3f} ps from the flow without reconvergence credit")
    if not -spread - EXACT_PS <= to_flow <= EXACT_PS:
        faults.append(f"{port['port']} {field}: {to_flow:+.3f} ps from the flow, outside -{spread:.3f} to 0")
    return faults


def model_faults(port, field, netlist, model, insertion):
    """Ports that a model cannot time as the netlist does, judged one by one."""
    change = difference(netlist, model)
    if change is None:
        return [f"{port['port']} {field}: constrained on one side only"]
    if port["group"] == "resets" and field == "setup" and not -MODEL_PS <= change <= insertion + MODEL_PS:
        return [f"{port['port']} setup: {change:+.3f} ps from the netlist, outside 0 to the insertion of {insertion:.1f}"]
    if port["group"] == "resets" and field == "hold" and change != 0.0:
        return [f"{port['port']} hold: {change:+.3f} ps from the netlist"]
    return []


def cell(value, sign=False):
    if value is None or math.isinf(value) or math.isnan(value):
        return f"{'-':>8}"
    return f"{value:+8.2f}" if sign else f"{value:8.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path, help="the flow's table, or the netlist's for a model")
    parser.add_argument("candidate", type=pathlib.Path)
    parser.add_argument("--rule", choices=["handoff", "model"], required=True)
    parser.add_argument("--exact", type=pathlib.Path, help="the flow's table without reconvergence credit, for the handoff rule")
    parser.add_argument("--model", type=pathlib.Path, help="the Liberty model, for the model rule")
    parser.add_argument("--names", default="reference,candidate", help="the two tables' names in the report")
    parser.add_argument("--title", default="")
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()
    if arguments.rule == "handoff" and arguments.exact is None:
        parser.error("the handoff rule needs --exact")
    if arguments.rule == "model" and arguments.model is None:
        parser.error("the model rule needs --model")

    reference, spreads = load(arguments.reference)
    candidate, _ = load(arguments.candidate)
    faults = [f"{port}: in one table only" for port in sorted(set(reference) ^ set(candidate))]
    count = len(faults)
    notes = []
    if arguments.rule == "handoff":
        exact, _ = load(arguments.exact)
        faults += [f"{port}: not in {arguments.exact.name}" for port in sorted(set(reference) - set(exact))]
        count = len(faults)
        if set(spreads) != {"clk", "reg_clk"}:
            raise ValueError(f"{arguments.reference} gives the reference arrivals of {sorted(spreads)}, not of clk and reg_clk")
    else:
        insertions = model_insertions(arguments.model)

    first, second = (name[:8] for name in arguments.names.split(",", 1))
    title = arguments.title or f"{arguments.candidate.name} against {arguments.reference.name}"
    lines = [title,
             f"{'':<13} {'':>5}  {'setup (ps)':<26}  {'hold (ps)':<26}  {'latest output (ps)':<17}",
             f"{'interface':<13} {'ports':>5}  {first:>8} {second:>8} {'diff':>8}  {first:>8} {second:>8} {'diff':>8}  "
             f"{first:>8} {'diff':>8}  verdict"]
    for name, _, _ in GROUPS:
        members = [port for port in reference if reference[port]["group"] == name and port in candidate]
        if not members:
            faults.append(f"{name}: no port in the tables")
            count += 1
            continue
        group_faults = []
        for port in members:
            row = reference[port]
            for field in ("setup", "hold"):
                if arguments.rule == "handoff":
                    if port in exact:
                        group_faults += handoff_faults(row, field, row[field], exact[port][field], candidate[port][field],
                                                       max(spreads.values()) if name == "clocks" else spreads[clock_of(port)])
                    continue
                if name == "clocks":
                    continue
                group_faults += model_faults(row, field, row[field], candidate[port][field], insertions[clock_of(port)])
                change = difference(row[field], candidate[port][field])
                if change is None:
                    continue
                if name == "resets" and field == "setup":
                    notes.append(f"{port} setup: {change:+.3f} ps from the netlist, within the insertion of {insertions[clock_of(port)]:.1f}")
                elif name in DATA_GROUPS and abs(change) > MODEL_PS:
                    notes.append(f"{port} {field}: {change:+.3f} ps from the netlist")
            if row["late"] is not None and candidate[port]["late"] is None:
                group_faults.append(f"{port}: no arrival in {arguments.candidate.name}")

        figures = []
        for field in ("setup", "hold"):
            before = worst(reference[port][field] for port in members)
            after = worst(candidate[port][field] for port in members)
            change = math.nan if math.isinf(before) or math.isinf(after) else after - before
            figures.append((before, after, change))
            if arguments.rule == "model" and name in DATA_GROUPS and not abs(change) <= MODEL_PS:
                group_faults.append(f"{name}: worst {field} {change:+.3f} ps from the netlist")
        latest = late_change = None
        arrivals = [(reference[port]["late"], candidate[port]["late"]) for port in members if reference[port]["late"] is not None]
        if arrivals and all(after is not None for _, after in arrivals):
            latest = max(before for before, _ in arrivals)
            late_change = max(after for _, after in arrivals) - latest
            if arguments.rule == "model" and abs(late_change) > MODEL_PS:
                group_faults.append(f"{name}: latest output {late_change:+.3f} ps from the netlist")

        verdict = "FAIL" if group_faults else "pass"
        count += len(group_faults)
        if len(group_faults) > 6:
            group_faults = group_faults[:5] + [f"{name}: {len(group_faults) - 5} more faults"]
        if arguments.rule == "model" and name == "clocks":
            verdict = "not in a model"
        columns = "  ".join(" ".join([cell(before), cell(after), cell(change, True)]) for before, after, change in figures)
        lines.append(f"{name:<13} {len(members):>5}  {columns}  {cell(latest)} {cell(late_change, True)}  {verdict}")
        faults += group_faults

    if arguments.rule == "handoff":
        lines.append("reference spread, late less early arrival (ps): "
                     + ", ".join(f"{clock} {spread:.3f}" for clock, spread in sorted(spreads.items())))
    lines += [f"  {fault}" for fault in faults]
    if notes:
        lines.append(f"ports more than {MODEL_PS:.0f} ps from the netlist, judged by their interface's worst, and the resets:")
        lines += [f"  {note}" for note in notes]
    verdict = "FAIL" if count else "PASS"
    lines.append(f"{verdict} {arguments.rule} timing: {title}, {count} faults")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        arguments.report.write_text(text + "\n")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())

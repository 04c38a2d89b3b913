#!/usr/bin/env python3
"""Power of a whole sign-off run by component and by unit, with the enable
duty of every SRAM and clock gate from the run's activity."""

import argparse
import collections
import json
import os
import re
import sys

FLOW_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
sys.path.insert(0, FLOW_DIR)
from check_floorplan import clean, read_lef, read_settings, split_tcl_list  # noqa: E402
from layout_units import SPARES, UNITS, Layout, assign_units  # noqa: E402

REGISTER = re.compile(r"(SDF|DFF|ASYNC|DHL|DLL)")
GATE = re.compile(r"ICG")
FILL = re.compile(r"(FILLER|TAPCELL|DECAP)")


def fail(message):
    sys.exit(f"FAIL power report: {message}")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            # the activities are followed by the loop that applies them
            if line.startswith("foreach ") and activity:
                break
            found = pattern.match(line.strip())
            if not found:
                fail(f"{path} line {number} is not an activity: {line.strip()[:80]}")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            rows[fields[0]] = (fields[1], *(float(value) * 1000.0 for value in fields[2:]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a whole sign-off run")
    parser.add_argument("--settings", default=os.path.join(FLOW_DIR, "settings.tcl"))
    parser.add_argument("--clock", default="clk", help="clock port whose toggle rate is one edge a cycle")
    parser.add_argument("--tsv", help="write the unit table here too")
    arguments = parser.parse_args()

    run = arguments.run
    with open(os.path.join(run, "report.json")) as report_file:
        report = json.load(report_file)
    power_check = report.get("checks", {}).get("power")
    if not power_check or power_check.get("status") != "pass":
        fail(f"the run in {run} has no passed power check")
    figures = {name: figure["value"] for name, figure in power_check["figures"].items()}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"report.json has no figure {name}")
    workload = next((item["text"] for item in power_check["items"] if item["name"] == "total"), "")

    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    settings = read_settings(arguments.settings)
    lef_paths = [settings["tech_lef"]] + split_tcl_list(settings["cell_lefs"]) + split_tcl_list(settings["macro_lefs"])
    sizes, blocks, lef_pins, _, _ = read_lef(lef_paths)
    layout = Layout(os.path.join(run, "layout", "final.def"))

    # every placed cell of the layout has a row in the power table
    names = {clean(name): name for name in layout.components}
    missing = [name for name in names if name not in instances]
    if missing:
        fail(f"{len(missing)} cells of the layout have no power, first {missing[0]}")
    extra = [name for name in instances if name not in names]
    if extra:
        fail(f"{len(extra)} rows of the power table are not in the layout, first {extra[0]}")

    # the spares and their ties are a unit of their own
    cells = {name: component for name, component in layout.components.items()
             if component[0] not in blocks and not FILL.match(component[0])}
    spares = [name for name in cells if name.startswith(settings["spare_prefix"])]
    for name in spares:
        del cells[name]
    units = assign_units(layout, lef_pins, cells)
    titles = [title for title, pattern, colour in UNITS] + ["clock tree", "buffers of wide nets", SPARES[0]]

    # component split, with the SRAM budget as the part of the total that no cell carries
    cell_total = sum(row[4] for row in instances.values())
    liberty = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if abs(cell_total - liberty) > 0.005 * liberty:
        fail(f"the power table adds to {cell_total:.2f} mW, the report to {liberty:.2f} mW")
    macro_rows = {clean(name): instances[clean(name)] for name, component in layout.components.items()
                  if component[0] in blocks}
    macro_liberty = sum(row[4] for row in macro_rows.values())
    budget = figures["power_mw"] - liberty
    register_power = sum(row[4] for name, row in instances.items() if REGISTER.match(row[0]))

    print(f"power of {run}: {workload}")
    print()
    print(f"{'component':<34}{'mW':>9}")
    for title, value in (
            ("total", figures["power_mw"]),
            ("internal", figures["internal_power_mw"]),
            ("switching", figures["switching_power_mw"]),
            ("leakage", figures["leakage_power_mw"]),
            ("SRAM budget of the limits", budget),
            ("clock tree", figures["clock_power_mw"]),
            ("registers", figures["sequential_power_mw"]),
            ("combinational logic", figures["combinational_power_mw"]),
            ("SRAMs", figures["macro_power_mw"]),
            ("  SRAMs, Liberty", macro_liberty),
            ("  SRAMs, budget", figures["macro_power_mw"] - macro_liberty),
            ("registers and clock tree", figures["sequential_power_mw"] + figures["clock_power_mw"])):
        print(f"{title:<34}{value:>9.2f}")
    print(f"{'flip-flops in the power table':<34}{register_power:>9.2f}")

    # units
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, number in units["index"].items():
        unit = titles[units["label"][number]]
        row = instances[clean(name)]
        entry = by_unit[unit]
        entry[0] += 1
        if REGISTER.match(row[0]):
            entry[1] += row[4]
        elif GATE.match(row[0]):
            entry[2] += row[4]
        else:
            entry[3] += row[4]
    for name in spares:
        row = instances[clean(name)]
        entry = by_unit[SPARES[0]]
        entry[0] += 1
        entry[1 if REGISTER.match(row[0]) else 3] += row[4]
    for name, row in macro_rows.items():
        for title, pattern, colour in UNITS:
            if re.match(pattern, name):
                by_unit[title][4] += row[4]
                break
        else:
            fail(f"SRAM {name} belongs to no unit")
    print()
    print(f"{'unit':<28}{'cells':>8}{'registers':>11}{'gates':>8}{'logic':>8}{'SRAMs':>8}{'total':>9}  (mW, SRAMs without budget)")
    lines = []
    for title in titles:
        if title not in by_unit:
            continue
        count, registers, gates, logic, macros = by_unit[title]
        total = registers + gates + logic + macros
        lines.append((title, count, registers, gates, logic, macros, total))
        print(f"{title:<28}{count:>8}{registers:>11.2f}{gates:>8.3f}{logic:>8.2f}{macros:>8.2f}{total:>9.2f}")
    unit_total = sum(line[-1] for line in lines)
    print(f"{'all units':<28}{sum(line[1] for line in lines):>8}{'':>43}{unit_total:>9.2f}")
    if abs(unit_total - cell_total) > 0.005 * cell_total:
        fail(f"the units add to {unit_total:.2f} mW of the cells' {cell_total:.2f} mW")
    if arguments.tsv:
        with open(arguments.tsv, "w") as tsv:
            tsv.write(f"# written by scripts/power_report.py from {run}\n")
            tsv.write("unit\tcells\tregisters_mw\tgates_mw\tlogic_mw\tsrams_mw\ttotal_mw\n")
            for line in lines:
                tsv.write("\t".join([line[0], str(line[1])] + [f"{value:.4f}" for value in line[2:]]) + "\n")

    # SRAM enables and clock pins
    clock_rate = activity.get(arguments.clock)
    if clock_rate is None or clock_rate[0] <= 0:
        fail(f"the activity has no toggle rate for {arguments.clock}")
    edges = clock_rate[0]
    print()
    print(f"{'SRAM':<26}{'ce_in high':>11}{'clock edges':>13}{'power mW':>10}")
    for name in sorted(macro_rows):
        enable = activity.get(f"{name}.ce_in")
        clock = activity.get(f"{name}.clk")
        if enable is None or clock is None:
            fail(f"the activity has no ce_in or clk of {name}")
        print(f"{name:<26}{enable[1]:>10.2%}{clock[0] / edges:>12.2%}{macro_rows[name][4]:>10.2f}")

    # clock gates, with the flip-flops and SRAM clock pins that each one drives
    # through the buffers of its branch
    driver_of = units["driver_of"]
    nets_of_pin = units["nets_of_pin"]
    register_names = [name for name, component in layout.components.items() if REGISTER.match(component[0])]
    behind = collections.Counter()
    macros_behind = collections.Counter()
    gated_registers = set()

    def gate_of(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = driver_of.get(net)
            if driver is None:
                return None
            master = layout.components[driver][0]
            if GATE.match(master):
                return driver
            if not re.match(r"(BUF|INV)", master):
                return None
            inputs = [pin for pin, direction in lef_pins[master].items() if direction == "INPUT"]
            net = nets_of_pin.get((driver, inputs[0])) if len(inputs) == 1 else None
        return None

    for name in register_names:
        gate = gate_of(nets_of_pin.get((name, "CLK")))
        if gate is not None:
            behind[gate] += 1
            gated_registers.add(name)
    for name, component in layout.components.items():
        if component[0] in blocks:
            gate = gate_of(nets_of_pin.get((name, "clk")))
            if gate is not None:
                macros_behind[gate] += 1
    gates = sorted(name for name, component in layout.components.items() if GATE.match(component[0]))
    print()
    print(f"{'clock gate':<58}{'flip-flops':>11}{'SRAMs':>6}{'enable high':>12}{'gated edges':>12}")
    weighted = 0.0
    for gate in gates:
        plain = clean(gate)
        enable = activity.get(f"{plain}.ENA")
        gated = activity.get(f"{plain}.GCLK")
        if enable is None or gated is None:
            fail(f"the activity has no ENA or GCLK of {plain}")
        share = gated[0] / edges
        weighted += behind[gate] * share
        print(f"{plain:<58}{behind[gate]:>11}{macros_behind[gate]:>6}{enable[1]:>11.2%}{share:>11.2%}")
    registers = len(register_names)
    print()
    print(f"flip-flops: {registers}, behind a clock gate: {len(gated_registers)} ({len(gated_registers) / registers:.1%}),"
          f" clock edges at the flip-flops: {(registers - len(gated_registers) + weighted) / registers:.1%} of the free clock's")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

FIELDS = ["instance", "lane", "bus", "bit", "column", "x", "y", "orient"]
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
SHOWN = 10
PLAN_LINE = re.compile(r"\S+\t\d+\t\S+\t\d+\t\d+\t\d+\.\d{3}\t\d+\.\d{3}\t(%s)" % "|".join(DEF_ORIENTS))


def fail(message):
    sys.exit(f"FAIL columns: {message}")


def read_plan(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0].split("\t") != FIELDS:
        fail(f"{path} does not start with the plan's header")
    plan = {}
    for number, line in enumerate(lines[1:], 2):
        if not PLAN_LINE.fullmatch(line):
            fail(f"{path}:{number} is not a plan line: {line!r}")
        fields = line.split("\t")
        if fields[0] in plan:
            fail(f"{path}:{number} places {fields[0]} a second time")
        plan[fields[0]] = fields
    if not plan:
        fail(f"{path} places no register")
    return plan


def placed_count(path):
    try:
        counts = re.findall(r"^column registers placed: (\d+)$", open(path).read(), re.M)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if len(counts) != 1:
        fail(f"{path} gives the count of placed registers {len(counts)} times, not once")
    return int(counts[0])


# fixed components of a DEF, as name: (x, y, orientation) in database units
def read_components(path, fail=fail):
    components = {}
    units = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and "+ FIXED" in line:
                match = re.match(r"\s*- (\S+) \S+ .*\+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if not match:
                    fail(f"{path}: a component line is not parsed: {line.strip()}")
                name, x, y, orient = match.groups()
                components[name] = (int(x), int(y), orient)
    if units is None or not inside:
        fail(f"{path} has no units or no components")
    return units, components


def main():
    parser = argparse.ArgumentParser(description="Compare a column plan, and the DEF written with it, with the flow's plan.")
    parser.add_argument("plan", help="plan written by the hand-off script")
    parser.add_argument("reference", help="plan written by the flow's column stage")
    parser.add_argument("--log", required=True, help="log of the hand-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF written by the hand-off run")
    arguments = parser.parse_args()

    plan = read_plan(arguments.plan)
    reference = read_plan(arguments.reference)
    logged = placed_count(arguments.log)
    if logged != len(plan):
        fail(f"the log counts {logged} registers placed, the plan lists {len(plan)}")
    if len(plan) != len(reference):
        fail(f"{len(plan)} registers in the plan, {len(reference)} in the flow's")

    differences = []
    for name in sorted(set(plan) | set(reference)):
        if name not in plan:
            differences.append(f"{name} is missing")
        elif name not in reference:
            differences.append(f"{name} is not in the flow's plan")
        elif plan[name] != reference[name]:
            changed = [f"{field} {mine}, the flow's {theirs}" for field, mine, theirs
                       in zip(FIELDS, plan[name], reference[name]) if mine != theirs]
            differences.append(f"{name}: {', '.join(changed)}")

    units, components = read_components(arguments.def_path)
    for name, fields in sorted(plan.items()):
        expected = (round(float(fields[5]) * units), round(float(fields[6]) * units), DEF_ORIENTS[fields[7]])
        if components.get(name) != expected:
            differences.append(f"{name} is at {components.get(name, 'no fixed place')} in the DEF, not {expected}")

    if differences:
        for line in differences[:SHOWN]:
            print(line)
        fail(f"{len(differences)} of {len(reference)} registers differ from the flow's plan")
    print(f"PASS columns: {len(plan)} registers on the flow's sites, fixed there in {arguments.def_path}")


if __name__ == "__main__":
    main()

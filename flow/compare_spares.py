#!/usr/bin/env python3
import argparse
import re
import sys

from compare_columns import DEF_ORIENTS, read_components

FIELDS = ["instance", "island", "master", "x", "y", "orient", "island_x", "island_y"]
SHOWN = 10
TABLE_LINE = re.compile(r"\S+\t\S+\t\S+\t\d+\.\d{3}\t\d+\.\d{3}\t(%s)\t\d+\.\d{3}\t\d+\.\d{3}" % "|".join(DEF_ORIENTS))


def fail(message):
    sys.exit(f"FAIL spares: {message}")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0].split("\t") != FIELDS:
        fail(f"{path} does not start with the spare table's header")
    rows = []
    names = set()
    for number, line in enumerate(lines[1:], 2):
        if not TABLE_LINE.fullmatch(line):
            fail(f"{path}:{number} is not a table line: {line!r}")
        fields = line.split("\t")
        if fields[0] in names:
            fail(f"{path}:{number} places {fields[0]} a second time")
        names.add(fields[0])
        rows.append(fields)
    if not rows:
        fail(f"{path} places no spare")
    return rows


def logged_counts(path):
    try:
        counts = re.findall(r"^spare islands: (\d+), spares: (\d+), ties: (\d+),", open(path).read(), re.M)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if len(counts) != 1:
        fail(f"{path} gives the count of spares {len(counts)} times, not once")
    return [int(count) for count in counts[0]]


def main():
    parser = argparse.ArgumentParser(description="Compare a spare table, and the DEF written with it, with the flow's table.")
    parser.add_argument("table", help="table written by the hand-off script")
    parser.add_argument("reference", help="table written by the flow's spare stage")
    parser.add_argument("--log", required=True, help="log of the hand-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF written by the hand-off run")
    parser.add_argument("--columns-def", required=True, help="DEF that the hand-off run read")
    arguments = parser.parse_args()

    table = read_table(arguments.table)
    reference = read_table(arguments.reference)
    islands, spares, ties = logged_counts(arguments.log)
    if spares + ties != len(table):
        fail(f"the log counts {spares} spares and {ties} ties, the table lists {len(table)} cells")
    if len({fields[1] for fields in table}) != islands:
        fail(f"the log counts {islands} islands, the table lists {len({fields[1] for fields in table})}")

    # row for row, every field
    differences = []
    for number, (mine, theirs) in enumerate(zip(table, reference), 2):
        if mine != theirs:
            changed = [f"{field} {value}, the flow's {flow_value}" for field, value, flow_value
                       in zip(FIELDS, mine, theirs) if value != flow_value]
            differences.append(f"row {number} ({theirs[0]}): {', '.join(changed)}")
    if len(table) != len(reference):
        differences.append(f"{len(table)} rows in the table, {len(reference)} in the flow's")

    # every spare fixed on its place, and no other fixed cell added or moved
    units, components = read_components(arguments.def_path, fail)
    _, before = read_components(arguments.columns_def, fail)
    for fields in table:
        name = fields[0]
        expected = (round(float(fields[3]) * units), round(float(fields[4]) * units), DEF_ORIENTS[fields[5]])
        if components.get(name) != expected:
            differences.append(f"{name} is at {components.get(name, 'no fixed place')} in the DEF, not {expected}")
    names = {fields[0] for fields in table}
    for name in sorted(set(components) - set(before) - names):
        differences.append(f"{name} is fixed in the DEF but not in the table")
    for name in sorted(before):
        if components.get(name) != before[name]:
            differences.append(f"{name} moved from {before[name]} to {components.get(name, 'no fixed place')}")

    if differences:
        for line in differences[:SHOWN]:
            print(line)
        count = len(differences)
        fail(f"{count} {'difference' if count == 1 else 'differences'} from the flow's {len(reference)} spares and ties")
    print(f"PASS spares: {spares} spares and {ties} ties in {islands} islands on the flow's sites, "
          f"fixed there in {arguments.def_path}")


if __name__ == "__main__":
    main()

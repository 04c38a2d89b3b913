#!/usr/bin/env python3
import argparse
import collections
import sys

ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def read_pins(paths):
    # signal pins of each macro, by direction
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    pins[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_def(path, prefix):
    # components, and the connections of every net that reaches a spare
    components = {}
    nets = {}
    dbu = None
    section = None
    tokens = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    tokens = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            tokens.extend(words)
            if not tokens[-1].endswith(";"):
                continue
            if tokens[-1] != ";":
                tokens[-1] = tokens[-1][:-1]
            if tokens[0] == "-" and section == "COMPONENTS":
                placed = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in tokens:
                        at = tokens.index(status)
                        placed = (status, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                components[tokens[1]] = (tokens[2], placed)
            elif tokens[0] == "-":
                connections = []
                index = 2
                while index < len(tokens) and tokens[index] == "(":
                    connections.append((tokens[index + 1], tokens[index + 2]))
                    index = tokens.index(")", index) + 1
                if any(instance.startswith(prefix) for instance, _ in connections):
                    nets[tokens[1]] = connections
            tokens = []
    if dbu is None:
        raise RuntimeError(f"{path}: no UNITS line")
    return dbu, components, nets


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout against the table of the spare stage")
    parser.add_argument("--table", required=True, help="table that the spare stage wrote")
    parser.add_argument("--def", dest="def_path", required=True, help="layout to check")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF of the spares' masters")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", help="spares that a change uses: instance, pin and net on each line")
    args = parser.parse_args()

    # pins of the spares that a change rewired, with their new nets
    used = {}
    if args.used:
        with open(args.used) as listing:
            header = listing.readline().rstrip("\n").split("\t")
            if header != ["instance", "pin", "net"]:
                sys.exit(f"FAIL spares: {args.used} does not start with instance, pin and net")
            for number, line in enumerate(listing, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"FAIL spares: {args.used}:{number} is not an instance, a pin and a net")
                used[fields[0], fields[1]] = fields[2]

    rows = []
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    if not rows:
        sys.exit(f"FAIL spares: {args.table} lists no spare")

    pins = read_pins(args.lef)
    dbu, components, nets = read_def(args.def_path, args.prefix)
    faults = []

    # place, master and orientation
    expected = {}
    for row in rows:
        name = row["instance"]
        expected[name] = row
        if name not in components:
            faults.append(f"{name}: removed")
            continue
        master, placed = components[name]
        if master != row["master"]:
            faults.append(f"{name}: {row['master']} became {master}")
        if placed is None:
            faults.append(f"{name}: unplaced")
            continue
        status, x, y, orient = placed
        want = (round(float(row["x"]) * dbu), round(float(row["y"]) * dbu), ORIENTS[row["orient"]])
        if (x, y, orient) != want:
            faults.append(f"{name}: at ({x}, {y}) {orient}, placed at ({want[0]}, {want[1]}) {want[2]}")
        if status != "FIXED":
            faults.append(f"{name}: {status}, not FIXED")
    for name in components:
        if name.startswith(args.prefix) and name not in expected:
            faults.append(f"{name}: not placed by the spare stage")

    # connections: each tie drives inputs of its own island's spares only,
    # and no spare output reaches a net, but for the pins that a change uses
    island_of = {name: row["island"] for name, row in expected.items()}
    for (instance, pin), net in used.items():
        if instance not in expected:
            faults.append(f"{instance}/{pin}: the change names no spare")
    changed_nets = set(used.values())
    found = set()
    tied = set()
    for net, connections in nets.items():
        if net in changed_nets:
            for instance, pin in connections:
                if instance in expected and (instance, pin) not in used:
                    faults.append(f"{net}: joins {instance}/{pin}, which the change does not name")
                elif (instance, pin) in used:
                    found.add((instance, pin))
            continue
        drivers = []
        for instance, pin in connections:
            if instance == "PIN":
                faults.append(f"{net}: reaches the port {pin}")
                continue
            if instance not in expected:
                faults.append(f"{net}: joins {instance}/{pin} to a spare")
                continue
            if (instance, pin) in used:
                faults.append(f"{instance}/{pin}: on {net}, not on {used[instance, pin]}")
                continue
            master = expected[instance]["master"]
            direction = pins.get(master, {}).get(pin, {}).get("direction")
            if direction is None:
                faults.append(f"{net}: {instance}/{pin} is no pin of {master}")
            elif direction == "OUTPUT":
                if master.startswith("TIE"):
                    drivers.append(instance)
                else:
                    faults.append(f"{net}: output {instance}/{pin} is connected")
            else:
                tied.add((instance, pin))
        if len(drivers) != 1:
            faults.append(f"{net}: {len(drivers)} tie cells drive it")
        islands = {island_of[instance] for instance, _ in connections if instance in island_of}
        if len(islands) > 1:
            faults.append(f"{net}: spans islands {', '.join(sorted(islands))}")
    for name, row in expected.items():
        for pin, entry in pins.get(row["master"], {}).items():
            if entry["use"] in ("POWER", "GROUND") or entry["direction"] != "INPUT" or (name, pin) in used:
                continue
            if (name, pin) not in tied:
                faults.append(f"{name}/{pin}: not on a tie")
    for instance, pin in sorted(set(used) - found):
        faults.append(f"{instance}/{pin}: not on {used[instance, pin]}")

    spares = sum(1 for row in rows if not row["master"].startswith("TIE"))
    ties = len(rows) - spares
    islands = len({row["island"] for row in rows})
    if faults:
        for fault in faults[:40]:
            print(f"  {fault}")
        if len(faults) > 40:
            print(f"  and {len(faults) - 40} more")
        sys.exit(f"FAIL spares: {len(faults)} faults in {args.def_path} against {args.table}")
    changed = len({instance for instance, pin in used})
    print(f"PASS spares: {spares} spares and {ties} ties of {islands} islands in {args.def_path} "
          f"in their places, " + (f"{changed} used as the change gives and the others with " if used else "")
          + "inputs on their ties and outputs open")


if __name__ == "__main__":
    main()

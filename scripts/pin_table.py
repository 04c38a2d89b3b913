#!/usr/bin/env python3
"""Print the pins of a LEF abstract by interface, edge and layer as an RST table."""

import argparse
import collections
import re
import sys

INTERFACES = [
    ("ingress", r"in_"),
    ("egress", r"out_"),
    ("register port", r"reg_(addr|wdata|rdata|we|req|ack)$"),
    ("clocks and resets", r"(clk|rst_n|reg_clk|reg_rst_n)$"),
    ("scan", r"scan_"),
]


def interface_of(pin):
    base = pin.split("[")[0]
    for name, pattern in INTERFACES:
        if re.match(pattern, base):
            return name
    return None


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                pins[pin].append((layer, box))
    if size is None:
        sys.exit(f"FAIL pin table: no SIZE in {path}")
    return size, pins


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    sides = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    side = min(sides, key=sides.get)
    if sides[side] > 0.5:
        return None
    return side


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    arguments = parser.parse_args()

    (width, height), pins = read_abstract(arguments.lef)
    groups = collections.defaultdict(list)
    errors = []
    for pin, shapes in pins.items():
        if pin in ("VDD", "VSS"):
            continue
        interface = interface_of(pin)
        if interface is None:
            errors.append(f"{pin} belongs to no interface")
            continue
        if len(shapes) != 1:
            errors.append(f"{pin} has {len(shapes)} shapes")
            continue
        layer, box = shapes[0]
        edge = edge_of(box, width, height)
        if edge is None:
            errors.append(f"{pin} is on no edge")
            continue
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        groups[(interface, edge, layer)].append(along)
    if errors:
        sys.exit("FAIL pin table: " + "; ".join(errors[:10]))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Interface", "Edge", "Layer", "Span along the edge (um)", "Pitch (um)", "Pins"):
        print(f"   {'*' if heading == 'Interface' else ' '} - {heading}")
    order = [name for name, _ in INTERFACES]
    edge_count = collections.Counter()
    for key in sorted(groups, key=lambda key: (order.index(key[0]), key[1], key[2])):
        interface, edge, layer = key
        positions = sorted(groups[key])
        edge_count[edge] += len(positions)
        steps = collections.Counter(round(b - a, 3) for a, b in zip(positions, positions[1:]))
        if not steps:
            pitch = "single pin"
        elif len(steps) == 1:
            pitch = f"{next(iter(steps)):.3f}"
        else:
            common, count = steps.most_common(1)[0]
            pitch = f"{common:.3f} ({count} of {len(positions) - 1} gaps), {min(steps):.3f} to {max(steps):.3f}"
        print(f"   * - {interface}")
        print(f"     - {edge}")
        print(f"     - {layer}")
        print(f"     - {positions[0]:.3f} to {positions[-1]:.3f}")
        print(f"     - {pitch}")
        print(f"     - {len(positions)}")
    print()
    print("pins by edge: " + ", ".join(f"{edge} {edge_count[edge]}" for edge in ("west", "east", "north", "south")))


if __name__ == "__main__":
    main()

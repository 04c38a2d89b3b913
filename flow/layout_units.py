import collections
import re
import sys

import numpy

from check_floorplan import clean

# units of the specification, matched on the hierarchical names that
# registers, clock gates and a few named cells keep in the flat netlist
LANE = r"u_update\.gen_lane\[\d+\]\.u_lane\."
UNITS = [
    ("ingress", r"u_ingress\.", "#1f77b4"),
    ("observation buffers", r"u_banks\.u_(rx|tr)\d+\.", "#9ecae1"),
    ("multiply-accumulate array", LANE + r"u_array\.", "#ff7f0e"),
    ("scalar pair", LANE + r"u_pair\.", "#8c564b"),
    ("reciprocal square root", LANE + r"u_rsqrt\.", "#d62728"),
    ("lane control", LANE + r"u_(control|clock_gate)\.", "#bcbd22"),
    ("lane registers", LANE + r"[^.]+$", "#ffe119"),
    ("read rotation", r"u_update\.u_read_rotation\.", "#2ca02c"),
    ("write rotation", r"u_update\.u_write_rotation\.", "#98df8a"),
    ("frame sequencer", r"u_update\.[^.]+$", "#17becf"),
    ("U, V and S banks", r"u_banks\.u_(u\d+|v\d+|s)\.", "#9467bd"),
    ("egress", r"u_egress\.", "#393b79"),
    ("register port and file", r"u_(reg_port|reg_file|port_reset|port_core_reset)\.", "#636363"),
    ("symbol control and init", r"u_(symbol_control|init|core_reset)\.", "#e377c2"),
]
CLOCK_TREE = ("clock tree", "#000000")
WIDE_NET_BUFFERS = ("buffers and ties of wide nets", "#c8c8c8")
COLUMNS = ("column registers", "#ff00ff")
SPARES = ("spare cells and their ties", "#00e000")

# pins that never carry a unit's label, and the clock pins of the kit's
# flip-flops, clock gates and SRAMs
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}
# nets wider than this (resets, enables) carry no label
FANOUT_LIMIT = 48

# interface of the pins by the word before the first underscore
INTERFACES = {"in": "ingress", "out": "egress", "reg": "register port"}


def fail(message):
    sys.exit(f"picture_floorplan: {message}")


class Layout:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net = None
        self.connecting = False
        section = None
        statement = []
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                    elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                        section = words[0]
                    elif words[0] == "PROPERTYDEFINITIONS":
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    continue
                if section == "NETS":
                    self.read_net_line(line, words)
                elif section in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    statement.extend(words)
                    if statement[-1].endswith(";"):
                        self.read_statement(section, statement)
                        statement = []
        for name in ("design", "dbu", "die"):
            if not hasattr(self, name):
                fail(f"{path} has no {name.upper()} line")

    def read_statement(self, section, tokens):
        if tokens[0] != "-":
            fail(f"unparsed {section} statement: {' '.join(tokens[:6])}")
        name = tokens[1]
        where = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
        if section == "COMPONENTS":
            if not where:
                fail(f"component {name} is not placed")
            at = where[0]
            self.components[name] = (tokens[2], int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
        elif section == "PINS":
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            if use in ("POWER", "GROUND"):
                return
            if not where or "LAYER" not in tokens:
                fail(f"pin {name} has no placed shape")
            at = where[0]
            x, y = int(tokens[at + 2]), int(tokens[at + 3])
            numbers = [int(token) for token in tokens[tokens.index("LAYER"):at] if re.fullmatch(r"-?\d+", token)]
            self.pins[name] = (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])
        elif section == "BLOCKAGES":
            numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            kind = tokens[2] if tokens[1] == "LAYER" else tokens[1]
            self.blockages.append((kind, tuple(numbers[-4:])))

    # connections only, up to the first property of each net
    def read_net_line(self, line, words):
        if words[0] == "-":
            self.net = words[1]
            self.nets[self.net] = []
            self.connecting = True
            text = line[line.index("("):] if "(" in line else ""
        elif self.connecting and words[0] == "(":
            text = line
        else:
            self.connecting = False
            return
        if "+" in text:
            text = text.split("+", 1)[0]
            self.connecting = False
        self.nets[self.net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


# Each cell gets the index of its unit in UNITS, len(UNITS) for the clock
# tree, or len(UNITS) + 1 for the buffers and ties of wide nets.
def assign_units(layout, lef_pins, cells):
    # clock tree: the buffers and inverters that drive a clock pin, traced
    # back from the registers and the macros
    def direction(instance, pin):
        return lef_pins.get(layout.components[instance][0], {}).get(pin) if instance != "PIN" else None

    driver_of = {}
    nets_of_pin = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            nets_of_pin[instance, pin] = net
            if direction(instance, pin) == "OUTPUT":
                driver_of[net] = instance
    clock_nets = set()
    for net, connections in layout.nets.items():
        if any(instance != "PIN" and pin in CLOCK_PINS for instance, pin in connections):
            clock_nets.add(net)
    clock_cells = set()
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        driver = driver_of.get(net)
        if driver is None or driver in clock_cells:
            continue
        if not re.match(r"(BUF|INV)", layout.components[driver][0]):
            continue
        clock_cells.add(driver)
        for pin, pin_direction in lef_pins[layout.components[driver][0]].items():
            source = nets_of_pin.get((driver, pin))
            if pin_direction == "INPUT" and source is not None and source not in clock_nets:
                clock_nets.add(source)
                pending.append(source)

    # units by name, then over the nets to the logic between registers
    index = {name: number for number, name in enumerate(cells)}
    label = numpy.full(len(cells), -1)
    unknown = []
    for name, number in index.items():
        plain = clean(name)
        if name in clock_cells:
            label[number] = len(UNITS)
            continue
        for unit, (title, pattern, colour) in enumerate(UNITS):
            if re.match(pattern, plain):
                label[number] = unit
                break
        else:
            if "." in plain:
                unknown.append(plain)
    if unknown:
        fail(f"{len(unknown)} cells of no known unit, first {unknown[0]}")
    named = int((label >= 0).sum())

    members = []
    cell_nets = [[] for _ in cells]
    for net, connections in layout.nets.items():
        if net in clock_nets or len(connections) > FANOUT_LIMIT:
            continue
        numbers = sorted({index[instance] for instance, pin in connections
                          if instance in index and pin not in SCAN_PINS})
        if len(numbers) < 2:
            continue
        for number in numbers:
            cell_nets[number].append(len(members))
        members.append(numbers)

    frontier = set(numpy.flatnonzero((label >= 0) & (label < len(UNITS))))
    while frontier:
        candidates = {other for number in frontier for net in cell_nets[number] for other in members[net]
                      if label[other] < 0}
        chosen = {}
        for number in candidates:
            votes = collections.Counter(label[other] for net in cell_nets[number] for other in members[net]
                                        if 0 <= label[other] < len(UNITS))
            chosen[number] = min(votes, key=lambda unit: (-votes[unit], unit))
        for number, unit in chosen.items():
            label[number] = unit
        frontier = set(chosen)

    # Buffers and ties on nets wider than the limit (resets, scan enable)
    # are reached by no label and are drawn apart. Any other cell left over
    # means a unit that the table lacks.
    unreached = [name for name, number in index.items() if label[number] < 0]
    logic = [name for name in unreached if not re.match(r"(BUF|INV|TIE)", cells[name][0])]
    if logic:
        fail(f"{len(logic)} logic cells reached by no unit, first {clean(logic[0])} ({cells[logic[0]][0]})")
    label[label < 0] = len(UNITS) + 1
    return {"index": index, "label": label, "named": named, "unreached": unreached,
            "clock_cells": clock_cells, "clock_nets": clock_nets, "driver_of": driver_of,
            "nets_of_pin": nets_of_pin}

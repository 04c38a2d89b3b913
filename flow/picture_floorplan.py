#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import PolyCollection
from matplotlib.patches import Patch, Rectangle
import numpy

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, FLOW_DIR)
from check_floorplan import clean, read_lef, read_settings, split_tcl_list  # noqa: E402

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


def box_of(component, sizes, dbu):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def edge_of(box, die):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser(description="Draws the floorplan of a placed or routed layout by unit.")
    parser.add_argument("--settings", default=os.path.join(FLOW_DIR, "settings.tcl"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="column plan: instance, lane, bus, bit, column, x, y")
    parser.add_argument("--layout", required=True, help="name of the layout for the title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1150, help="pixels")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef_paths = [settings["tech_lef"]] + split_tcl_list(settings["cell_lefs"]) + split_tcl_list(settings["macro_lefs"])
    sizes, blocks, lef_pins, _, _ = read_lef(lef_paths)
    layout = Layout(arguments.def_path)
    dbu = layout.dbu
    die = layout.die

    missing = sorted({master for master, *rest in layout.components.values() if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")

    # macros, each named by its bank
    banks = split_tcl_list(settings["sram_row"]) + [settings["sram_band"]]
    macros = {}
    for bank in banks:
        found = [name for name in layout.components if re.search(settings["sram_pattern"] % bank, clean(name))]
        if len(found) != 1:
            fail(f"bank {bank}: {len(found)} macros match, wanted 1")
        macros[bank] = found[0]
    extra = [name for name, component in layout.components.items()
             if component[0] in blocks and name not in macros.values()]
    if extra:
        fail(f"macros outside the banks: {', '.join(clean(name) for name in extra)}")

    # cells to draw, fillers and taps left out
    skipped = 0
    cells = {}
    for name, component in layout.components.items():
        master = component[0]
        if master in blocks:
            continue
        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            skipped += 1
            continue
        cells[name] = component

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

    # column registers
    with open(arguments.plan) as plan_file:
        rows = [line.rstrip("\n").split("\t") for line in plan_file]
    if not rows or rows[0][:1] != ["instance"]:
        fail(f"{arguments.plan} has no header line starting with 'instance'")
    column_names = [row[0] for row in rows[1:] if row and row[0]]
    absent = [name for name in column_names if name not in cells]
    if not column_names or absent:
        fail(f"{len(absent)} of {len(column_names)} column registers of {arguments.plan} are not in the layout"
             + (f", first {clean(absent[0])}" if absent else ""))

    # drawing, in um
    scale = 1.0 / dbu
    width_um = (die[2] - die[0]) * scale
    height_um = (die[3] - die[1]) * scale
    figure_width = arguments.width / 100.0
    figure = plt.figure(figsize=(figure_width, figure_width * 0.77), dpi=100)
    axes = figure.add_axes([0.02, 0.235, 0.96, 0.67])
    axes.set_xlim(die[0] * scale - 14, die[2] * scale + 14)
    axes.set_ylim(die[1] * scale - 12, die[3] * scale + 12)
    axes.set_aspect("equal")
    axes.axis("off")

    colours = [colour for title, pattern, colour in UNITS] + [CLOCK_TREE[1], WIDE_NET_BUFFERS[1]]
    boxes = numpy.array([box_of(component, sizes, dbu) for component in cells.values()], dtype=float) * scale
    counts = collections.Counter(label.tolist())
    order = numpy.argsort(label == len(UNITS), kind="stable")
    polygons = numpy.stack([boxes[:, [0, 1]], boxes[:, [2, 1]], boxes[:, [2, 3]], boxes[:, [0, 3]]], axis=1)
    axes.add_collection(PolyCollection(polygons[order], facecolors=[colours[label[number]] for number in order],
                                       edgecolors="none", antialiased=False, zorder=2))
    column_boxes = numpy.array([box_of(cells[name], sizes, dbu) for name in column_names], dtype=float) * scale
    column_polygons = numpy.stack([column_boxes[:, [0, 1]], column_boxes[:, [2, 1]],
                                   column_boxes[:, [2, 3]], column_boxes[:, [0, 3]]], axis=1)
    axes.add_collection(PolyCollection(column_polygons, facecolors=COLUMNS[1], edgecolors="none",
                                       antialiased=False, zorder=3))
    axes.add_patch(Rectangle((die[0] * scale, die[1] * scale), width_um, height_um,
                             fill=False, edgecolor="black", linewidth=1.2, zorder=5))

    for bank, name in macros.items():
        box = [value * scale for value in box_of(layout.components[name], sizes, dbu)]
        axes.add_patch(Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1],
                                 facecolor="#f2f2f2", edgecolor="#303030", linewidth=1.0, zorder=4))
        axes.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, bank, ha="center", va="center",
                  fontsize=13, fontweight="bold", zorder=6)

    # keep-out, from the blockages of the DEF
    keepouts = collections.defaultdict(set)
    for kind, box in layout.blockages:
        keepouts[box].add(kind)
    if not keepouts:
        fail("the layout has no blockage for the keep-out")
    for box, kinds in keepouts.items():
        box = [value * scale for value in box]
        metal = sorted(kind for kind in kinds if kind != "PLACEMENT")
        axes.add_patch(Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1], fill=False,
                                 hatch="///", edgecolor="#b00000", linewidth=1.5, zorder=6))
        barred = (["cells"] if "PLACEMENT" in kinds else []) + ([" ".join(metal)] if metal else [])
        axes.text((box[0] + box[2]) / 2, box[3] + 1.5,
                  f"keep-out {box[2] - box[0]:.0f} x {box[3] - box[1]:.0f} um, no {' or '.join(barred)}",
                  ha="center", va="bottom", fontsize=11, color="#b00000", zorder=7,
                  bbox={"facecolor": "white", "edgecolor": "none", "alpha": 0.8, "pad": 1})

    # pins of each edge
    groups = collections.defaultdict(collections.Counter)
    ticks = collections.defaultdict(list)
    for name, box in layout.pins.items():
        edge = edge_of(box, die)
        if edge is None:
            fail(f"pin {name} is not on an edge of the die")
        word = re.split(r"[_\[]", name)[0]
        groups[edge][INTERFACES.get(word, name.split("[")[0])] += 1
        ticks[edge].append(((box[0] + box[2]) / 2 * scale, (box[1] + box[3]) / 2 * scale))
    tick = 4.0
    for edge, points in ticks.items():
        points = numpy.array(points)
        if edge in ("west", "east"):
            start = die[0] * scale if edge == "west" else die[2] * scale
            end = start - tick if edge == "west" else start + tick
            axes.hlines(points[:, 1], start, end, color="#303030", linewidth=0.6, zorder=5)
        else:
            start = die[1] * scale if edge == "south" else die[3] * scale
            end = start - tick if edge == "south" else start + tick
            axes.vlines(points[:, 0], start, end, color="#303030", linewidth=0.6, zorder=5)
        names = ", ".join(groups[edge])
        text = f"{names} ({edge}, {len(points)} pins)"
        middle_x = (die[0] + die[2]) / 2 * scale
        middle_y = (die[1] + die[3]) / 2 * scale
        if edge == "west":
            axes.text(die[0] * scale - tick - 1, middle_y, text, rotation=90, ha="right", va="center", fontsize=12)
        elif edge == "east":
            axes.text(die[2] * scale + tick + 1, middle_y, text, rotation=270, ha="left", va="center", fontsize=12)
        elif edge == "north":
            axes.text(middle_x, die[3] * scale + tick + 1, text, ha="center", va="bottom", fontsize=12)
        else:
            axes.text(middle_x, die[1] * scale - tick - 1, text, ha="center", va="top", fontsize=12)

    # scale bar
    bar = 50.0
    bar_y = die[1] * scale - 9
    axes.plot([die[0] * scale, die[0] * scale + bar], [bar_y, bar_y], color="black", linewidth=3,
              solid_capstyle="butt", clip_on=False)
    axes.text(die[0] * scale + bar / 2, bar_y - 1, f"{bar:.0f} um", ha="center", va="top", fontsize=11)

    figure.text(0.5, 0.985, f"{layout.design} floorplan as built, {arguments.layout}", ha="center", va="top",
                fontsize=15, fontweight="bold")
    figure.text(0.5, 0.948, f"die {width_um:.1f} x {height_um:.1f} um, {len(cells):,} cells, "
                f"{len(macros)} SRAMs, routing not drawn", ha="center", va="top", fontsize=12)

    handles = [Patch(facecolor=colour, label=f"{title} ({counts.get(unit, 0):,})")
               for unit, (title, pattern, colour) in enumerate(UNITS)]
    handles.append(Patch(facecolor=CLOCK_TREE[1], label=f"{CLOCK_TREE[0]} ({counts.get(len(UNITS), 0):,})"))
    handles.append(Patch(facecolor=COLUMNS[1], label=f"{COLUMNS[0]} ({len(column_names):,})"))
    handles.append(Patch(facecolor=WIDE_NET_BUFFERS[1], label=f"{WIDE_NET_BUFFERS[0]} ({len(unreached):,})"))
    figure.legend(handles=handles, loc="upper center", bbox_to_anchor=(0.5, 0.235), ncol=3, fontsize=12.5,
                  frameon=False, handlelength=1.2, columnspacing=1.5, labelspacing=0.3)
    figure.text(0.5, 0.012, "Registers and clock gates take the unit of their names. Every other cell takes the unit "
                "that most of its neighbours have,\nspreading outward from the registers over nets of up to "
                f"{FANOUT_LIMIT} pins. Clock buffers are traced back from the clock pins. Fillers and taps are not drawn.",
                ha="center", va="bottom", fontsize=11)

    metadata = {"Software": "flow/picture_floorplan.py",
                "Source": f"{arguments.def_path} {arguments.plan}"}
    figure.savefig(arguments.out, dpi=100, metadata=metadata)
    print(f"{arguments.out}: {len(macros)} macros, {len(column_names)} column registers, "
          f"{named} cells named by unit, {len(cells) - named - len(unreached)} by their nets, "
          f"{len(unreached)} on wide nets only, {len(clock_cells)} clock buffers, "
          f"{skipped} fillers and taps left out")


if __name__ == "__main__":
    main()

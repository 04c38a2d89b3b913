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
from layout_units import (CLOCK_TREE, COLUMNS, FANOUT_LIMIT, INTERFACES, SPARES, UNITS, WIDE_NET_BUFFERS, Layout,  # noqa: E402
                          assign_units, fail)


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

    # cells to draw, fillers and taps left out, and the spares apart
    skipped = 0
    cells = {}
    spares = {}
    for name, component in layout.components.items():
        master = component[0]
        if master in blocks:
            continue
        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            skipped += 1
            continue
        if name.startswith(settings["spare_prefix"]):
            spares[name] = component
            continue
        cells[name] = component

    # units by name, then over the nets to the logic between registers
    units = assign_units(layout, lef_pins, cells)
    index, label, named = units["index"], units["label"], units["named"]
    unreached, clock_cells = units["unreached"], units["clock_cells"]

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
    if spares:
        spare_boxes = numpy.array([box_of(component, sizes, dbu) for component in spares.values()],
                                  dtype=float) * scale
        spare_polygons = numpy.stack([spare_boxes[:, [0, 1]], spare_boxes[:, [2, 1]],
                                      spare_boxes[:, [2, 3]], spare_boxes[:, [0, 3]]], axis=1)
        axes.add_collection(PolyCollection(spare_polygons, facecolors=SPARES[1], edgecolors=SPARES[1],
                                           linewidths=0.8, antialiased=False, zorder=3))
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
    figure.text(0.5, 0.948, f"die {width_um:.1f} x {height_um:.1f} um, {len(cells) + len(spares):,} cells, "
                f"{len(macros)} SRAMs, routing not drawn", ha="center", va="top", fontsize=12)

    handles = [Patch(facecolor=colour, label=f"{title} ({counts.get(unit, 0):,})")
               for unit, (title, pattern, colour) in enumerate(UNITS)]
    handles.append(Patch(facecolor=CLOCK_TREE[1], label=f"{CLOCK_TREE[0]} ({counts.get(len(UNITS), 0):,})"))
    handles.append(Patch(facecolor=COLUMNS[1], label=f"{COLUMNS[0]} ({len(column_names):,})"))
    handles.append(Patch(facecolor=WIDE_NET_BUFFERS[1], label=f"{WIDE_NET_BUFFERS[0]} ({len(unreached):,})"))
    if spares:
        handles.append(Patch(facecolor=SPARES[1], label=f"{SPARES[0]} ({len(spares):,})"))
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
          f"{len(spares)} spares and their ties, {skipped} fillers and taps left out")


if __name__ == "__main__":
    main()

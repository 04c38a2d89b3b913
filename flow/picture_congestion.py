#!/usr/bin/env python3
import argparse
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle
import numpy

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, FLOW_DIR)
from check_floorplan import read_settings, split_tcl_list  # noqa: E402


def fail(message):
    sys.exit(f"picture_congestion: {message}")


def layer_range(text, layers):
    low, high = text.split("-")
    return layers[layers.index(low):layers.index(high) + 1]


class CongestionMap:
    def __init__(self, path):
        self.macros = []
        self.obstructions = []
        self.placement_blockages = []
        cells = None
        with open(path) as table:
            self.source = table.readline().rstrip("\n")
            if not re.match(r"# written by \S+ from \S+$", self.source):
                fail(f"{path} does not start with the line of its generator")
            self.database = self.source.split(" from ")[1]
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                try:
                    if kind == "gcell":
                        x, y = int(fields[1]), int(fields[2])
                        values = [float(value) for value in fields[3:]]
                        if len(values) != 2 * len(self.layers):
                            raise ValueError(f"{len(values)} figures for {len(self.layers)} layers")
                        if seen[y, x]:
                            raise ValueError(f"gcell {x} {y} twice")
                        seen[y, x] = True
                        cells[:, y, x] = values
                    elif kind == "design":
                        self.design, self.dbu = fields[1], int(fields[2])
                    elif kind == "die":
                        self.die = tuple(int(value) for value in fields[1:5])
                    elif kind == "grid_x":
                        self.grid_x = [int(value) for value in fields[1:]]
                    elif kind == "grid_y":
                        self.grid_y = [int(value) for value in fields[1:]]
                    elif kind == "macro":
                        self.macros.append((fields[1], tuple(int(value) for value in fields[2:6])))
                    elif kind == "obstruction":
                        self.obstructions.append((fields[1], tuple(int(value) for value in fields[2:6])))
                    elif kind == "blockage":
                        self.placement_blockages.append(tuple(int(value) for value in fields[2:6]))
                    elif kind == "gcells":
                        names = fields[3:]
                        self.layers = [name[:-len("_capacity")] for name in names[0::2]]
                        if names != [f"{layer}_{figure}" for layer in self.layers for figure in ("capacity", "usage")]:
                            raise ValueError("the columns are not a capacity and a usage for each layer")
                        cells = numpy.zeros((2 * len(self.layers), len(self.grid_y), len(self.grid_x)))
                        seen = numpy.zeros((len(self.grid_y), len(self.grid_x)), dtype=bool)
                    else:
                        raise ValueError("unknown kind of line")
                except (ValueError, IndexError, AttributeError, UnboundLocalError) as error:
                    fail(f"{path} line {number}: {error}: {line.strip()[:80]}")
        if cells is None:
            fail(f"{path} has no gcells")
        if not seen.all():
            fail(f"{path} misses {int((~seen).sum())} of {seen.size} gcells")
        self.capacity = cells[0::2]
        self.usage = cells[1::2]


def main():
    parser = argparse.ArgumentParser(description="Draws the router's usage of each gcell against its capacity.")
    parser.add_argument("--settings", default=os.path.join(FLOW_DIR, "settings.tcl"))
    parser.add_argument("--table", required=True, help="gcell table of flow/congestion_map.tcl")
    parser.add_argument("--layout", required=True, help="name of the layout for the title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="pixels")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    signal_layers = split_tcl_list(settings["signal_layers"])
    routing = layer_range(settings["routing_layers"], signal_layers)
    congestion = CongestionMap(arguments.table)
    missing = [layer for layer in routing if layer not in congestion.layers]
    if missing:
        fail(f"{arguments.table} has no figures for {', '.join(missing)}")
    chosen = [congestion.layers.index(layer) for layer in routing]
    for number, layer in enumerate(congestion.layers):
        if number not in chosen and congestion.usage[number].any():
            fail(f"{layer} is outside the routing layers {settings['routing_layers']} but has usage")
    capacity = congestion.capacity[chosen]
    usage = congestion.usage[chosen]
    for layer, layer_capacity in zip(routing, capacity):
        if not layer_capacity.any():
            fail(f"{layer} has no capacity in any gcell")

    # summed over the layers, and the fullest layer of each gcell
    with numpy.errstate(divide="ignore", invalid="ignore"):
        summed = 100.0 * usage.sum(axis=0) / capacity.sum(axis=0)
        ratios = numpy.where(capacity > 0, 100.0 * usage / capacity, numpy.where(usage > 0, numpy.inf, 0.0))
    fullest = ratios.max(axis=0)
    over = usage > capacity
    over_by_layer = {layer: int(count) for layer, count in zip(routing, over.sum(axis=(1, 2))) if count}

    # macros by bank
    banks = split_tcl_list(settings["sram_row"]) + [settings["sram_band"]]
    labels = {}
    for name, box in congestion.macros:
        found = [bank for bank in banks if re.search(settings["sram_pattern"] % bank, name)]
        if len(found) != 1:
            fail(f"macro {name} matches {len(found)} banks")
        labels[found[0]] = box
    if len(labels) != len(banks) or len(congestion.macros) != len(banks):
        fail(f"{len(congestion.macros)} macros for {len(banks)} banks")

    scale = 1.0 / congestion.dbu
    die = congestion.die
    extent = [die[0] * scale, die[2] * scale, die[1] * scale, die[3] * scale]
    aspect = (die[3] - die[1]) / (die[2] - die[0])

    # two maps one above the other, sized to the die, with one colour bar
    width = arguments.width
    left, map_width, gap = 60, round(0.80 * width), 95
    map_height = round(map_width * aspect)
    top, bottom = 115, 125
    height = top + 2 * map_height + gap + bottom
    figure = plt.figure(figsize=(width / 100.0, height / 100.0), dpi=100)
    colours = plt.get_cmap("viridis").copy()
    colours.set_over("#ff2020")
    panels = [
        (summed, f"all routing layers ({', '.join(routing)}): usage summed over capacity summed"),
        (fullest, "fullest layer of each gcell: usage over capacity"),
    ]
    label_box = {"facecolor": "white", "edgecolor": "none", "alpha": 0.75, "pad": 1}
    for row, (values, heading) in enumerate(panels):
        lower = height - top - (row + 1) * map_height - row * gap
        axes = figure.add_axes([left / width, lower / height, map_width / width, map_height / height])
        image = axes.imshow(values, origin="lower", extent=extent, cmap=colours, vmin=0, vmax=100,
                            interpolation="nearest", aspect="auto")
        for bank, box in labels.items():
            box = [value * scale for value in box]
            axes.add_patch(Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1], fill=False,
                                     edgecolor="white", linewidth=1.0))
            axes.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, bank, ha="center", va="center",
                      fontsize=11, fontweight="bold", bbox=label_box)
        for blockage in congestion.placement_blockages:
            metal = " ".join(layer for layer, box in congestion.obstructions if box == blockage)
            box = [value * scale for value in blockage]
            axes.add_patch(Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1], fill=False,
                                     edgecolor="white", linewidth=1.2, linestyle="--"))
            axes.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, f"keep-out\n{metal}".strip(), ha="center",
                      va="center", fontsize=10, bbox=label_box)
        axes.set_title(heading, fontsize=12.5, loc="left")
        axes.set_xlabel("um", fontsize=10, labelpad=1)
        axes.tick_params(labelsize=10)
    bar_axes = figure.add_axes([(left + map_width + 25) / width, bottom / height,
                                22 / width, (2 * map_height + gap) / height])
    bar = figure.colorbar(image, cax=bar_axes, extend="max")
    bar.set_label("usage / capacity per gcell, %", fontsize=12)
    bar.ax.tick_params(labelsize=10)

    gcell_x = (congestion.grid_x[1] - congestion.grid_x[0]) * scale
    gcell_y = (congestion.grid_y[1] - congestion.grid_y[0]) * scale
    overflow = (", ".join(f"{layer} {count}" for layer, count in over_by_layer.items())
                if over_by_layer else "none")
    figure.text(0.5, 1 - 12 / height, f"{congestion.design} global route, {arguments.layout}", ha="center",
                va="top", fontsize=15, fontweight="bold")
    figure.text(0.5, 1 - 42 / height, f"{len(congestion.grid_x)} x {len(congestion.grid_y)} gcells of "
                f"{gcell_x:.2f} x {gcell_y:.2f} um, red where usage is above capacity "
                f"(gcells by layer: {overflow})", ha="center", va="top", fontsize=12)
    figure.text(0.5, 6 / height,
                f"Capacity and usage are the router's own, as kept in {os.path.basename(congestion.database)}. "
                "Capacity is the tracks of the layer in the gcell,\nand usage the tracks that routes take plus those lost to "
                "blockages, the power grid and the flow's layer adjustments.\nUsage passes capacity where "
                "routes take tracks that the adjustments hold back, which the flow allows.\nThe SRAMs and the keep-out "
                "count as used on the layers that they block.",
                ha="center", va="bottom", fontsize=10.5)

    metadata = {"Software": "flow/picture_congestion.py", "Source": f"{arguments.table} ({congestion.source[2:]})"}
    figure.savefig(arguments.out, dpi=100, metadata=metadata)
    print(f"{arguments.out}: {len(congestion.grid_x)} x {len(congestion.grid_y)} gcells, summed usage "
          f"{100.0 * usage.sum() / capacity.sum():.1f}%, fullest gcell {numpy.nanmax(summed):.0f}% summed, "
          f"usage above capacity: {overflow}")


if __name__ == "__main__":
    main()

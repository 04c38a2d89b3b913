#!/usr/bin/env python3
"""Draws a metal-only change: its routed nets over the die, the SRAMs, the
spare islands with the spares that it uses, and the 10 um windows that its
nets cross, filled where a DRC run checked them."""

import argparse
import math
import re
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Patch, Rectangle

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drc_windows  # noqa: E402

MACRO_SIZES = {"fakeram_256x128": (36.72, 81.0), "fakeram_256x64": (17.28, 81.0)}
LAYER_COLOURS = {"M1": "#999999", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd",
                 "M6": "#ff7f0e", "M7": "#8c564b"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="the change's net list, a name first on each line")
    parser.add_argument("--spares", required=True, help="the spare table of the spare stage")
    parser.add_argument("--used", required=True, help="the change's used spares: instance, pin and net")
    parser.add_argument("--runs", nargs="*", default=[], help="sign-off output folders with drc windows")
    parser.add_argument("--jobs", type=int, default=1, help="processes that read the window layouts")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    columns, rows = math.ceil(width / drc_windows.WINDOW_UM), math.ceil(height / drc_windows.WINDOW_UM)
    pitch = (width / columns, height / rows)
    names = [line.split()[0] for line in open(arguments.nets) if line.strip()]

    figure, axes = plt.subplots(figsize=(11, 6.6), dpi=110)
    axes.add_patch(Rectangle((0, 0), width, height, fill=False, linewidth=1.0, edgecolor="black"))
    for match in re.finditer(r"- \S+ (fakeram_\w+) \+ FIXED \( (\d+) (\d+) \) (\w+)", text):
        size = MACRO_SIZES[match.group(1)]
        axes.add_patch(Rectangle((int(match.group(2)) / scale, int(match.group(3)) / scale), *size,
                                 facecolor="#e8e8e8", edgecolor="#b0b0b0", linewidth=0.5))

    # windows that the nets cross
    crossed = set()
    for crossed_by_net in drc_windows.net_windows(arguments.def_path, names, pitch).values():
        crossed |= crossed_by_net
    checked = set()
    for run in arguments.runs:
        checked |= drc_windows.run_windows(str(run), pitch, arguments.jobs)
    for column, row in crossed:
        done = (column, row) in checked
        axes.add_patch(Rectangle((column * pitch[0], row * pitch[1]), pitch[0], pitch[1],
                                 facecolor="#b7e4b7" if done else "#f4b6b6", edgecolor="none", alpha=0.7))

    # routed wires of the change's nets
    wanted = set(names)
    in_nets = False
    current = None
    for line in text.splitlines():
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1].replace("\\", "")
        if current not in wanted:
            continue
        layer = re.search(r"(?:ROUTED|NEW|FIXED) (M\d)", stripped)
        if not layer:
            continue
        stripped = re.sub(r"RECT \([^)]*\)", "", stripped)
        points = []
        last = None
        for x_text, y_text in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", stripped):
            x = last[0] if x_text == "*" else int(x_text) / scale
            y = last[1] if y_text == "*" else int(y_text) / scale
            points.append((x, y))
            last = (x, y)
        if len(points) > 1:
            axes.plot([p[0] for p in points], [p[1] for p in points], linewidth=0.8,
                      color=LAYER_COLOURS.get(layer.group(1), "black"))

    # islands, and the spares that the change uses
    used = {line.split("\t")[0] for line in open(arguments.used).read().splitlines()[1:] if line.strip()}
    islands = {}
    places = {}
    for line in open(arguments.spares).read().splitlines()[1:]:
        fields = line.split("\t")
        islands[fields[1]] = (float(fields[6]), float(fields[7]))
        places[fields[0]] = (float(fields[3]), float(fields[4]))
    axes.scatter([p[0] for p in islands.values()], [p[1] for p in islands.values()], s=10, color="#2ca02c",
                 label="spare island")
    axes.scatter([places[name][0] for name in used], [places[name][1] for name in used], s=14, color="black",
                 marker="x", label="spare used by the change")

    handles = axes.get_legend_handles_labels()[0]
    handles += [Patch(facecolor=colour, label=f"{layer} wire of the change") for layer, colour in LAYER_COLOURS.items()]
    handles += [Patch(facecolor="#b7e4b7", label="window crossed, checked by DRC"),
                Patch(facecolor="#f4b6b6", label="window crossed, not checked"),
                Patch(facecolor="#e8e8e8", edgecolor="#b0b0b0", label="SRAM")]
    axes.legend(handles=handles, loc="upper left", bbox_to_anchor=(1.01, 1.0), fontsize=7)
    axes.set_xlim(-2, width + 2)
    axes.set_ylim(-2, height + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("um")
    axes.set_title(arguments.title, fontsize=9)
    figure.tight_layout()
    figure.savefig(arguments.out)
    print(f"{arguments.out}: {len(names)} nets, {len(used)} spares, {len(crossed)} windows crossed, "
          f"{len(crossed & checked)} checked by {len(arguments.runs)} runs")


if __name__ == "__main__":
    main()

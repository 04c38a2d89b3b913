"""Which of the die's 10 um windows the sign-off's DRC runs checked.

Each run leaves the windows that it drew as drc/windowN.gds, which hold the
shapes that touch the window, long wires whole. The die is cut into the
fewest columns and rows of at most 10 um, and a window is named by the cell
that holds the middle of its shorter shapes' centers (10th to 90th
percentile).
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
SAMPLE = 4000


def window_of(path, pitch):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    x_centers = []
    y_centers = []
    for layer in layout.layer_indexes():
        for count, shape in enumerate(top.shapes(layer).each()):
            if count == SAMPLE:
                break
            box = shape.dbbox()
            if box.width() < WINDOW_UM and box.height() < WINDOW_UM:
                x_centers.append(box.center().x)
                y_centers.append(box.center().y)
    if not x_centers:
        raise ValueError(f"{path}: no shapes smaller than a window")
    x_centers.sort()
    y_centers.sort()
    low = len(x_centers) // 10
    high = len(x_centers) - 1 - low
    x = (x_centers[low] + x_centers[high]) / 2
    y = (y_centers[low] + y_centers[high]) / 2
    return (math.floor(x / pitch[0]), math.floor(y / pitch[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--map", action="store_true",
                        help="print the die's windows, north row first: # checked by some run, . by none")
    arguments = parser.parse_args()

    columns = math.ceil(arguments.die[0] / WINDOW_UM)
    rows = math.ceil(arguments.die[1] / WINDOW_UM)
    pitch = (arguments.die[0] / columns, arguments.die[1] / rows)
    total = columns * rows
    union = set()
    for run in arguments.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"{run}: no window layouts in drc/")
        windows = set()
        for path in paths:
            windows.add(window_of(path, pitch))
        if len(windows) != len(paths):
            sys.exit(f"{run}: {len(paths)} window layouts name only {len(windows)} windows")
        new = len(windows - union)
        union |= windows
        print(f"{run}: {len(windows)} windows, {new} not in the runs before it")
    print(f"together: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    if arguments.map:
        print(f"map: {columns} columns of {pitch[0]:.3f} um from the west, {rows} rows of {pitch[1]:.3f} um, north row first")
        for row in range(rows - 1, -1, -1):
            print("".join("#" if (column, row) in union else "." for column in range(columns)))


if __name__ == "__main__":
    main()

"""Which of the die's 10 um windows the sign-off's DRC runs checked.

Each run leaves the windows that it drew as drc/windowN.gds, which hold the
shapes that touch the window, long wires whole. The die is cut into the
fewest columns and rows of at most 10 um, and a window is named by the cell
that holds the middle of its shorter shapes' centers (10th to 90th
percentile).

A folder counts only where its report.json says that the drc check ran to
the end and passed: the window layouts are cut in a run's first minutes, so
a run that was stopped, crashed or failed leaves windows that the deck did
not clear.
"""

import argparse
import glob
import json
import math
import multiprocessing
import os
import re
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


def run_windows(run, pitch, jobs=1):
    """The windows of one finished run, from its window layouts, in jobs processes."""
    drc_passed(run)
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"{run}: no window layouts in drc/")
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            windows = set(pool.starmap(window_of, [(path, pitch) for path in paths]))
    else:
        windows = {window_of(path, pitch) for path in paths}
    if len(windows) != len(paths):
        sys.exit(f"{run}: {len(paths)} window layouts name only {len(windows)} windows")
    return windows


def drc_passed(run):
    """Stops unless the run's report.json holds a drc check that passed."""
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        sys.exit(f"{run}: no report.json, so the run did not finish and its windows are not counted")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: unreadable ({error})")
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict):
        sys.exit(f"{path}: no drc check, so its windows are not counted")
    if check.get("status") != "pass":
        sys.exit(f"{path}: drc is {check.get('status')!r}, not 'pass', so its windows are not counted")


def net_windows(def_path, names, pitch):
    """Windows that the routing of the named nets crosses, from the DEF's NETS section."""
    wanted = set(names)
    found = {}
    scale = None
    entry = None
    in_nets = False
    with open(def_path) as layout:
        for line in layout:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                entry = [] if name in wanted else None
                if entry is not None:
                    found[name] = entry
            if entry is not None:
                entry.append(stripped)
    missing = wanted - set(found)
    if missing:
        sys.exit(f"{def_path}: no nets {sorted(missing)[:5]}")
    windows = {}
    for name, lines in found.items():
        crossed = set()
        for line in lines:
            line = re.sub(r"RECT \([^)]*\)", "", line)
            last = None
            for x_text, y_text in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", line):
                x = last[0] if x_text == "*" else int(x_text) / scale
                y = last[1] if y_text == "*" else int(y_text) / scale
                points = [(x, y)]
                if last is not None:
                    steps = int(max(abs(x - last[0]), abs(y - last[1]))) + 1
                    points = [(last[0] + (x - last[0]) * k / steps, last[1] + (y - last[1]) * k / steps)
                              for k in range(steps + 1)]
                for px, py in points:
                    crossed.add((math.floor(px / pitch[0]), math.floor(py / pitch[1])))
                last = (x, y)
        windows[name] = crossed
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--map", action="store_true",
                        help="print the die's windows, north row first: # checked by some run, . by none, "
                             "and with --nets, o a window of those nets that a run checked, X one that none did")
    parser.add_argument("--def", dest="def_path", help="layout whose nets --nets names")
    parser.add_argument("--jobs", type=int, default=1, help="processes that read the window layouts")
    parser.add_argument("--nets", help="file of net names, the first word of each line, whose windows must be checked")
    arguments = parser.parse_args()

    columns = math.ceil(arguments.die[0] / WINDOW_UM)
    rows = math.ceil(arguments.die[1] / WINDOW_UM)
    pitch = (arguments.die[0] / columns, arguments.die[1] / rows)
    total = columns * rows
    union = set()
    for run in arguments.runs:
        windows = run_windows(run, pitch, arguments.jobs)
        new = len(windows - union)
        union |= windows
        print(f"{run}: {len(windows)} windows, {new} not in the runs before it")
    print(f"together: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    targets = set()
    if arguments.nets:
        if not arguments.def_path:
            sys.exit("--nets needs --def")
        with open(arguments.nets) as listing:
            names = [line.split()[0] for line in listing if line.strip()]
        if not names:
            sys.exit(f"{arguments.nets}: no nets")
        for name, crossed in net_windows(arguments.def_path, names, pitch).items():
            if not crossed:
                print(f"net {name} has no routing left in {arguments.def_path}")
            targets |= crossed
    if arguments.map:
        print(f"map: {columns} columns of {pitch[0]:.3f} um from the west, {rows} rows of {pitch[1]:.3f} um, north row first")
        for row in range(rows - 1, -1, -1):
            marks = []
            for column in range(columns):
                window = (column, row)
                if window in targets:
                    marks.append("o" if window in union else "X")
                else:
                    marks.append("#" if window in union else ".")
            print("".join(marks))
    if targets:
        left = sorted(targets - union)
        print(f"nets of {arguments.nets}: {len(targets)} windows, {len(targets) - len(left)} checked")
        if left:
            print(f"FAIL windows: {len(left)} windows that the nets cross were checked by no run, "
                  f"first {left[:8]} (column, row)")
            sys.exit(1)
        print("PASS windows: every window that the nets cross was checked")


if __name__ == "__main__":
    main()

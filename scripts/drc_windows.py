#!/usr/bin/env python3
"""Lists the die windows that each sign-off DRC run drew, and their union."""
import argparse
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as kdb


def window_centre(path, pitch_x, pitch_y):
    """The centre of the region that a window's GDS holds. Shapes that cross
    the window stay whole, so only layers whose extent is about one window
    wide are taken, and the median of their centres is the window's."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if extent.empty() or extent.width() > 1.5 * pitch_x or extent.height() > 1.5 * pitch_y:
            continue
        if extent.width() < 0.5 * pitch_x or extent.height() < 0.5 * pitch_y:
            continue
        centres.append(extent.center())
    if not centres:
        raise ValueError(f"{path}: no layer is clipped to one window")
    return statistics.median(c.x for c in centres), statistics.median(c.y for c in centres)


def macro_shares(files, side, pitch_x, pitch_y):
    """Share of each window's area that macros cover, from a DEF and the macros' LEFs."""
    sizes = {}
    boxes = []
    for path in files:
        text = open(path).read()
        if path.endswith(".lef"):
            for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
                sizes[name] = (float(width), float(height))
        else:
            units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
            boxes += [(master, int(x) / units, int(y) / units) for master, x, y in
                      re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)]
    macros = [(x, y, x + sizes[master][0], y + sizes[master][1]) for master, x, y in boxes if master in sizes]
    shares = {}
    for column in range(side):
        for row in range(side):
            left, bottom = column * pitch_x, row * pitch_y
            area = 0.0
            for x0, y0, x1, y1 in macros:
                area += max(0.0, min(left + pitch_x, x1) - max(left, x0)) * max(0.0, min(bottom + pitch_y, y1) - max(bottom, y0))
            shares[(column, row)] = area / (pitch_x * pitch_y)
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--windows", type=int, default=361, help="windows of the die")
    parser.add_argument("--table", help="CSV of run, window, column, row")
    parser.add_argument("--macros", nargs="+", metavar="FILE",
                        help="the layout's DEF and the macros' LEFs, to count windows that macros cover")
    args = parser.parse_args()

    side = math.isqrt(args.windows)
    if side * side != args.windows:
        sys.exit(f"drc_windows: {args.windows} windows is no square grid")
    pitch_x = args.die[0] / side
    pitch_y = args.die[1] / side

    covered = set()
    rows = []
    failed = False
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))
        if not files:
            print(f"{run}: FAIL, no window GDS")
            failed = True
            continue
        drawn = set()
        for path in files:
            centre_x, centre_y = window_centre(path, pitch_x, pitch_y)
            column = int(centre_x // pitch_x)
            row = int(centre_y // pitch_y)
            drawn.add((column, row))
            rows.append((run, os.path.basename(path), column, row))
        new = drawn - covered
        covered |= drawn
        print(f"{run}: {len(files)} windows, {len(drawn)} distinct, {len(new)} new, "
              f"{len(covered)} of {args.windows} covered so far")

    if args.table:
        with open(args.table, "w") as table:
            table.write("run,window,column,row\n")
            for run, name, column, row in rows:
                table.write(f"{run},{name},{column},{row}\n")

    missing = sorted((column, row) for column in range(side) for row in range(side)
                     if (column, row) not in covered)
    print(f"drc_windows: {len(covered)} of {args.windows} windows covered; {len(missing)} not drawn")
    if missing:
        print("not drawn (column, row from the south-west): " + " ".join(f"{c},{r}" for c, r in missing))
    if args.macros:
        shares = macro_shares(args.macros, side, pitch_x, pitch_y)
        for label, windows in (("drawn", covered), ("not drawn", set(missing))):
            half = sum(1 for window in windows if shares[window] >= 0.5)
            print(f"{label}: {len(windows)} windows, {half} of them at least half under macros")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

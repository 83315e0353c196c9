#!/usr/bin/env python3
"""Writes the pin order of a DEF as CSV: port, direction, side, layer, x and y in um.

With --shapes each row also gives the pin's rectangle on its layer (x0, y0, x1, y1 in um), from which a later
layout can set the same pins."""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--shapes", action="store_true", help="add each pin's rectangle")
    args = parser.parse_args()

    text = open(args.def_file, errors="replace").read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]

    rows = []
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1).lower()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            print(f"pin_table: {name.group(1)} has no placed shape", file=sys.stderr)
            return 1
        if args.shapes and (place.group(3) != "N" or entry.count("+ LAYER") != 1):
            print(f"pin_table: {name.group(1)} is not one shape in orientation N", file=sys.stderr)
            return 1
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        shape = [(int(place.group(1 + index % 2)) + int(layer.group(2 + index))) / dbu for index in range(4)]
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        along = y if side in ("west", "east") else x
        rows.append((side, along, name.group(1).replace("\\", ""), direction, layer.group(1), x, y, shape))

    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(args.csv_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "side", "layer", "x_um", "y_um"]
                        + (["x0_um", "y0_um", "x1_um", "y1_um"] if args.shapes else []))
        for side, _, name, direction, layer, x, y, shape in rows:
            writer.writerow([name, direction, side, layer, f"{x:.3f}", f"{y:.3f}"]
                            + ([f"{value:.3f}" for value in shape] if args.shapes else []))
    print(f"pin_table: {len(rows)} pins written to {args.csv_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds the spare cells of a layout to the plan that the floorplan stage wrote."""
import argparse
import collections
import csv
import re
import sys

# Orientations as the database names them, and as DEF does
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}


def flow_settings(path):
    """Grid size and dense grid cells as the spare-cell script sets them."""
    text = open(path).read()
    columns = int(re.search(r"^set columns (\d+)", text, re.M).group(1))
    rows = int(re.search(r"^set rows (\d+)", text, re.M).group(1))
    dense = re.search(r"^set dense_cells \{(.*)\}$", text, re.M).group(1)
    dense_cells = {tuple(int(v) for v in cell.split()) for cell in re.findall(r"\{(\d+ \d+)\}", dense)}
    return columns, rows, dense_cells


def lef_directions(paths):
    """Signal pins of each master and their directions."""
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def read_def(path):
    """Units, rows, components and the nets that touch spare cells."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) \
            if place else (master, "UNPLACED", None, None, None)
    pin_net = {}
    net_pins = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or "spare_" not in entry:
            continue
        net = match.group(1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        net_pins[net] = connections
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    return units, rows, components, pin_net, net_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="the spare-cell plan of the floorplan stage")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout")
    parser.add_argument("--flow", required=True, help="the spare-cell script, for its grid")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--list", help="write the spare-cell list here")
    args = parser.parse_args()

    errors = []
    columns, rows_count, dense_cells = flow_settings(args.flow)
    directions = lef_directions(args.lef)
    units, rows, components, pin_net, net_pins = read_def(args.def_file)
    plan = list(csv.DictReader(open(args.plan)))

    # The lattice of grid points
    core_x = min(x for x, _, _, _ in rows) / units
    core_y = min(y for _, y, _, _ in rows) / units
    core_right = max(x + count * step for x, _, count, step in rows) / units
    core_top = max(y for _, y, _, _ in rows) / units + 0.270
    pitch_x = (core_right - core_x) / columns
    pitch_y = (core_top - core_y) / rows_count
    expected = {}
    for column in range(columns):
        for row in range(rows_count):
            offsets = (1, 3) if (column, row) in dense_cells else (2,)
            for dx in offsets:
                for dy in offsets:
                    index_x, index_y = 4 * column + dx, 4 * row + dy
                    expected[f"x{index_x}_y{index_y}"] = (core_x + index_x * pitch_x / 4,
                                                          core_y + index_y * pitch_y / 4)
    clusters = collections.defaultdict(list)
    dropped = {}
    for entry in plan:
        if entry["cell"] == "dropped":
            dropped[entry["cluster"]] = entry
        else:
            clusters[entry["cluster"]].append(entry)
    planned = set(clusters) | set(dropped)
    for name in sorted(set(expected) - planned):
        errors.append(f"grid point {name} has no cluster in the plan")
    for name in sorted(planned - set(expected)):
        errors.append(f"cluster {name} is on no grid point")
    for name, entries in list(clusters.items()) + [(k, [v]) for k, v in dropped.items()]:
        if name not in expected:
            continue
        grid_x, grid_y = expected[name]
        if abs(float(entries[0]["grid_x_um"]) - grid_x) > 0.01 or abs(float(entries[0]["grid_y_um"]) - grid_y) > 0.01:
            errors.append(f"cluster {name}: plan's grid point ({entries[0]['grid_x_um']}, {entries[0]['grid_y_um']}) "
                          f"is not the lattice's ({grid_x:.3f}, {grid_y:.3f})")

    # A point is dropped only inside a macro and its 1 um halo.
    macros = [(x / units, y / units, master) for master, status, x, y, orient in components.values()
              if master.startswith("fake") and x is not None]
    macro_sizes = {}
    for path in args.lef:
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                               open(path).read(), re.S | re.M):
            macro_sizes[macro] = (float(width), float(height))
    for name, entry in dropped.items():
        x, y = float(entry["grid_x_um"]), float(entry["grid_y_um"])
        inside = any(mx - 1 <= x <= mx + macro_sizes.get(master, (0, 0))[0] + 1 and
                     my - 1 <= y <= my + macro_sizes.get(master, (0, 0))[1] + 1 for mx, my, master in macros)
        if not inside:
            errors.append(f"grid point {name} at ({x:.1f}, {y:.1f}) was dropped outside every macro")

    # Each cluster in place, its inputs tied
    reach = min(pitch_x, pitch_y) / 4
    listed = []
    for name, entries in sorted(clusters.items()):
        tie_net = f"spare_{name}_low"
        xs = []
        for entry in entries:
            inst = entry["instance"]
            if inst not in components:
                errors.append(f"cluster {name}: {inst} is missing")
                continue
            master, status, x, y, orient = components[inst]
            if master != entry["cell"]:
                errors.append(f"{inst} is {master}, the plan has {entry['cell']}")
            if status != "FIXED":
                errors.append(f"{inst} is {status}, not FIXED")
                continue
            if abs(x / units - float(entry["x_um"])) > 0.001 or abs(y / units - float(entry["y_um"])) > 0.001 \
                    or orient != DEF_ORIENT.get(entry["orient"], entry["orient"]):
                errors.append(f"{inst} stands at ({x / units:.3f}, {y / units:.3f}) {orient}, "
                              f"the plan has ({entry['x_um']}, {entry['y_um']}) {entry['orient']}")
            xs.append(x / units)
            kind = inst.rsplit("_", 1)[1]
            for pin, direction in directions.get(master, {}).items():
                net = pin_net.get((inst, pin))
                if kind == "tielo" and pin == "L":
                    if net != tie_net:
                        errors.append(f"{inst}/{pin} drives {net}, not {tie_net}")
                elif kind == "flop" and pin in ("CLK", "SI", "SE", "QN"):
                    if net is None:
                        errors.append(f"{inst}/{pin} is not connected")
                    elif net == tie_net:
                        errors.append(f"{inst}/{pin} is tied")
                elif direction == "INPUT":
                    if net != tie_net:
                        errors.append(f"{inst}/{pin} is on {net}, not tied to {tie_net}")
                elif net is not None:
                    errors.append(f"{inst}/{pin} drives {net}; a spare output stays open")
            listed.append((inst, master, x / units, y / units, orient, name, entry["clock"]))
        for inst, pin in net_pins.get(tie_net, []):
            if not inst.startswith(f"spare_{name}_"):
                errors.append(f"{tie_net} reaches {inst}/{pin} outside its cluster")
        if xs:
            centre_x = min(xs) + (max(xs) - min(xs)) / 2
            grid_x, grid_y = expected.get(name, (centre_x, float(entries[0]["y_um"])))
            distance = abs(centre_x - grid_x) + abs(float(entries[0]["y_um"]) - grid_y)
            if distance > reach + 3.1:
                errors.append(f"cluster {name} stands {distance:.1f} um from its grid point, more than "
                              f"{reach + 3.1:.1f}")
    planned_cells = {entry["instance"] for entries in clusters.values() for entry in entries}
    for inst in sorted(set(components) - planned_cells):
        if inst.startswith("spare_"):
            errors.append(f"{inst} is not in the plan")

    if args.list:
        with open(args.list, "w") as table:
            table.write("instance,cell,x_um,y_um,orient,cluster,clock\n")
            for inst, master, x, y, orient, name, clock in listed:
                table.write(f"{inst},{master},{x:.3f},{y:.3f},{orient},{name},{clock}\n")

    # Areas of the spares, the logic and the fill, against the core
    sizes = {}
    for path in args.lef:
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                               open(path).read(), re.S | re.M):
            sizes[macro] = float(width) * float(height)
    areas = collections.Counter()
    counts = collections.Counter()
    for inst, (master, *_) in components.items():
        kind = ("macro" if master.startswith("fake") else "spare" if inst.startswith("spare_")
                else "decap" if master.startswith("DECAP") else "filler" if master.startswith("FILLER")
                else "tap" if master.startswith("TAPCELL") else "logic")
        if master not in sizes:
            errors.append(f"no LEF size for {master}")
            continue
        areas[kind] += sizes[master]
        counts[kind] += 1
    core = (core_right - core_x) * (core_top - core_y)
    used = areas["macro"] + areas["logic"] + areas["tap"]
    print(f"areas: spares {areas['spare']:.1f} um2 in {counts['spare']} cells, decaps {areas['decap']:.1f} um2 in "
          f"{counts['decap']} cells, fillers {areas['filler']:.1f} um2 in {counts['filler']} cells, "
          f"core {core:.1f} um2")
    print(f"utilization: {100 * used / core:.1f}% without spares, {100 * (used + areas['spare']) / core:.1f}% with "
          f"them, {100 * (used + areas['spare'] + areas['decap']) / core:.1f}% with the decaps")

    kinds = collections.Counter(inst.rsplit("_", 1)[1] for inst, *_ in listed)
    print(f"check_spares: {len(clusters)} clusters on {len(expected)} grid points ({len(dropped)} inside macros), "
          f"{len(listed)} cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for error in errors[:40]:
        print(f"  {error}")
    if errors:
        print(f"check_spares: FAIL, {len(errors)} errors")
        sys.exit(1)
    print("check_spares: PASS")


if __name__ == "__main__":
    main()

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
    """Units, rows, components, port directions and the nets that touch spare cells."""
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
    ports = {}
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for entry in section.split(";")[1:]:
            match = re.match(r"\s*-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
            if match:
                ports[match.group(1)] = match.group(2)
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
    return units, rows, components, ports, pin_net, net_pins


def read_used(path, errors):
    """Signal pins of the spares that a metal-only fix connects, with their nets."""
    used = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        missing = {"instance", "cell", "cluster", "function", "pin", "net"} - set(reader.fieldnames or [])
        if missing:
            errors.append(f"{path} lacks the columns {', '.join(sorted(missing))}")
            return used
        for raw in reader:
            row = {key: (value or "").strip() for key, value in raw.items() if key}
            inst, pin = row["instance"], row["pin"]
            entry = used.setdefault(inst, {"cell": row["cell"], "cluster": row["cluster"],
                                           "function": row["function"], "pins": {}})
            if (row["cell"], row["cluster"], row["function"]) != (entry["cell"], entry["cluster"], entry["function"]):
                errors.append(f"{path} line {reader.line_num}: {inst} has another cell, cluster or function "
                              f"than on its first row")
            if pin in entry["pins"]:
                errors.append(f"{path} line {reader.line_num}: {inst}/{pin} is listed twice")
            entry["pins"][pin] = row["net"]
    return used


def check_used_pins(inst, master, expected, directions, components, ports, pin_net, net_pins, errors):
    """A used spare has each signal pin on the net of its row, and drives its output nets alone."""
    pins = directions.get(master, {})
    for pin in sorted(set(expected) - set(pins)):
        errors.append(f"{inst}/{pin} in the used list is no signal pin of {master}")
    for pin, direction in pins.items():
        net = pin_net.get((inst, pin))
        found = net or "no net"
        if pin not in expected:
            errors.append(f"{inst}/{pin} is on {found}, the used list has no row for it")
            continue
        if net != (expected[pin] or None):
            errors.append(f"{inst}/{pin} is on {found}, the used list has {expected[pin] or 'no net'}")
            continue
        if direction == "INPUT" and net is None:
            errors.append(f"{inst}/{pin} is an input left open")
        if direction == "OUTPUT" and net is not None:
            drivers = [f"{other}/{other_pin}" for other, other_pin in net_pins.get(net, [])
                       if (other, other_pin) != (inst, pin) and
                       (ports.get(other_pin) == "INPUT" if other == "PIN" else
                        directions.get(components.get(other, ("",))[0], {}).get(other_pin) == "OUTPUT")]
            if drivers:
                errors.append(f"{inst}/{pin} drives {net} together with {', '.join(drivers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="the spare-cell plan of the floorplan stage")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout")
    parser.add_argument("--flow", required=True, help="the spare-cell script, for its grid")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--list", help="write the spare-cell list here")
    parser.add_argument("--used", help="the spare pins that a metal-only fix connects, and their nets (CSV)")
    args = parser.parse_args()

    errors = []
    columns, rows_count, dense_cells = flow_settings(args.flow)
    directions = lef_directions(args.lef)
    units, rows, components, ports, pin_net, net_pins = read_def(args.def_file)
    plan = list(csv.DictReader(open(args.plan)))

    # Spares taken by a metal-only fix
    used_spares = read_used(args.used, errors) if args.used else {}
    plan_cells = {entry["instance"]: entry for entry in plan if entry["cell"] != "dropped"}
    for inst, entry in sorted(used_spares.items()):
        if inst not in plan_cells:
            errors.append(f"{inst} in the used list is not a spare")
            continue
        if inst in components and components[inst][0] != entry["cell"]:
            errors.append(f"{inst} is {components[inst][0]}, the used list has {entry['cell']}")
        if entry["cluster"] != plan_cells[inst]["cluster"]:
            errors.append(f"{inst} is in cluster {plan_cells[inst]['cluster']}, the used list has {entry['cluster']}")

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
            listed.append((inst, master, x / units, y / units, orient, name, entry["clock"]))
            if inst in used_spares:
                check_used_pins(inst, master, used_spares[inst]["pins"], directions, components, ports,
                                pin_net, net_pins, errors)
                continue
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

    # The used and function columns are written only with --used, so that the hand-off list of a layout
    # without a fix stays as it was.
    if args.list:
        with open(args.list, "w", newline="") as file:
            table = csv.writer(file, lineterminator="\n")
            table.writerow(["instance", "cell", "x_um", "y_um", "orient", "cluster", "clock"] +
                           (["used", "function"] if args.used else []))
            for inst, master, x, y, orient, name, clock in listed:
                fix = ["yes", used_spares[inst]["function"]] if inst in used_spares else ["no", ""]
                table.writerow([inst, master, f"{x:.3f}", f"{y:.3f}", orient, name, clock] +
                               (fix if args.used else []))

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
          f"{len(listed)} cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) +
          (f"; {sum(inst in used_spares for inst, *_ in listed)} used by the fix, "
           f"{sum(inst not in used_spares for inst, *_ in listed)} still tied" if args.used else ""))
    for error in errors[:40]:
        print(f"  {error}")
    if errors:
        print(f"check_spares: FAIL, {len(errors)} errors")
        sys.exit(1)
    print("check_spares: PASS")


if __name__ == "__main__":
    main()

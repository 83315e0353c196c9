#!/usr/bin/env python3
"""Holds a placed or routed nisqually_ptd to its floorplan, scan and cell targets."""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
SLVT_SHARE_LIMIT = 0.32
ASPECT_RANGE = (1.0, 1.2)
HALO_UM = 1.0
SCAN_CHAINS = 32
SCAN_CHAIN_LIMIT = 500
# A chain link can run through the repair's buffer tree of a busy QN net
# (nine cells after the formatter's status_pending in release 3.1) and through
# a clock inverter that the repair picked for a data net (CKINVDCx20).
LINK_CELL_LIMIT = 16
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Orientation of each macro (DEF names: N is R0, S is R180, FN is MY, FS is MX),
# which turns its west pin edge toward the logic it serves.
MACRO_ORIENTATION = {
    "u_elastic.u_data_ram.u_macro": "FN",
    "u_elastic.u_tag_ram.u_macro": "S",
    "u_dispatch.u_bank_l0_b0.u_macro": "N",
    "u_dispatch.u_bank_l0_b1.u_macro": "FN",
    "u_dispatch.u_bank_l1_b0.u_macro": "FS",
    "u_dispatch.u_bank_l1_b1.u_macro": "S",
    "u_return_stack0.u_stack_ram0.u_macro": "FN",
    "u_return_stack0.u_stack_ram1.u_macro": "N",
    "u_return_stack0.u_stack_ram2.u_macro": "FN",
    "u_return_stack0.u_stack_ram3.u_macro": "N",
    "u_return_stack1.u_stack_ram0.u_macro": "S",
    "u_return_stack1.u_stack_ram1.u_macro": "FS",
    "u_return_stack1.u_stack_ram2.u_macro": "S",
    "u_return_stack1.u_stack_ram3.u_macro": "FS",
}

# The output buffer: four 256x64 macros, one per slot, or in the banked buffer
# a stacked pair of 128x64 in each slot's place, mirrored about the edge where
# they meet, bank 0 next to the centre line
OUTPUT_BUFFER = {
    "u_formatter.u_out_ram0.u_macro": "FN",
    "u_formatter.u_out_ram1.u_macro": "N",
    "u_formatter.u_out_ram2.u_macro": "S",
    "u_formatter.u_out_ram3.u_macro": "FS",
}
BANKED_OUTPUT_BUFFER = {
    "u_formatter.u_out_bank0_ram0.u_macro": "S",
    "u_formatter.u_out_bank0_ram1.u_macro": "FS",
    "u_formatter.u_out_bank1_ram0.u_macro": "FN",
    "u_formatter.u_out_bank1_ram1.u_macro": "N",
    "u_formatter.u_out_bank0_ram2.u_macro": "FN",
    "u_formatter.u_out_bank0_ram3.u_macro": "N",
    "u_formatter.u_out_bank1_ram2.u_macro": "S",
    "u_formatter.u_out_bank1_ram3.u_macro": "FS",
}
STACK_GAP_UM = 0.5

# The fifth return stack of each lane, at 20 cores per lane, east of the corridor
FIFTH_STACKS = {
    "u_return_stack0.stack_ram4.u_stack_ram4.u_macro": "N",
    "u_return_stack1.stack_ram4.u_stack_ram4.u_macro": "FS",
}

PIN_SIDES = [
    (r"rx_|scan_in|scan_en$|test_mode$|scan_clk$|clk_rx$|rst_rx_n$", "west"),
    (r"rec_|mark_|scan_out|clk_core$|rst_core_n$", "east"),
    (r"cap_in_", "north"),
    (r"cap_out_", "south"),
]


def plain(name):
    """A DEF name without escapes, with any level separator as a dot."""
    return name.replace("\\", "").replace("/", ".")


def read_lef_sizes():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for file in os.listdir(platform):
        if not file.endswith(".lef"):
            continue
        text = open(os.path.join(platform, file), errors="replace").read()
        for master, width, height in re.findall(r"\nMACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes.setdefault(master, (float(width), float(height)))
    return sizes


class Def:
    def __init__(self, path):
        self.path = path
        text = open(path, errors="replace").read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for x, y, count, step in re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text):
            x0 = int(x) / self.dbu
            self.rows.append((x0, int(y) / self.dbu, x0 + int(count) * int(step) / self.dbu))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[plain(name)] = (master, location)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            found = re.match(r"\s*-\s+(\S+)", entry)
            if not found:
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None
            self.pins[plain(found.group(1))] = (layer.group(1) if layer else None, location)
        self.blockages = []
        for x0, y0, x1, y1 in re.findall(r"- PLACEMENT [^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                         self.section(text, "BLOCKAGES")):
            self.blockages.append(tuple(int(value) / self.dbu for value in (x0, y0, x1, y1)))
        self.nets = {}
        self.wire_layers = set()
        for entry in self.section(text, "\nNETS").split(";\n"):
            found = re.match(r"\s*-\s+(\S+)", entry)
            if not found:
                continue
            pins = [(plain(component), pin) for component, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
            self.nets[plain(found.group(1))] = pins
            self.wire_layers |= set(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))

    @staticmethod
    def section(text, name):
        start = text.find(name + " ")
        if start < 0:
            return ""
        end = text.find("END " + name.strip(), start)
        return text[start:end]

    def core(self):
        if not self.rows:
            return self.die
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + 0.27)


def box_of(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def stacked(a, b):
    """Two boxes in one column, one above the other with at most the stack gap between them."""
    same_column = abs(a[0] - b[0]) < 1e-3 and abs(a[2] - b[2]) < 1e-3
    gap = max(a[1], b[1]) - min(a[3], b[3])
    return same_column and -1e-6 <= gap <= STACK_GAP_UM


def check_utilization(floorplan, sizes, faults, figures):
    core = floorplan.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan.components.values() if master in sizes)
    utilization = area / core_area
    figures["utilization_at_floorplan"] = f"{100 * utilization:.1f}%"
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization at the floorplan is {100 * utilization:.1f}%, the target is "
                      f"{100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.1f} points")


def check_outline(placed, faults, figures):
    core = placed.core()
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    figures["core"] = f"{width:.2f} x {height:.2f} um"
    figures["aspect"] = f"{aspect:.3f}"
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        faults.append(f"core aspect (height over width) is {aspect:.3f}, outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")


def check_cells(placed, faults, figures):
    # Share of SLVT cells among the logic cells; fill and taps are not counted
    physical = re.compile(r"(FILLER|TAPCELL|DECAP)")
    logic = [master for master, _ in placed.components.values()
             if master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")) and not physical.match(master)]
    if not logic:
        faults.append("no standard cells found")
        return
    slvt = sum(master.endswith("_SL") for master in logic)
    share = slvt / len(logic)
    figures["logic_cells"] = len(logic)
    figures["slvt_share"] = f"{100 * share:.1f}% ({slvt} cells)"
    if share > SLVT_SHARE_LIMIT:
        faults.append(f"SLVT share is {100 * share:.1f}%, over {100 * SLVT_SHARE_LIMIT:.0f}%")


def macro_boxes(placed, sizes, faults):
    boxes = {}
    for name, (master, location) in placed.components.items():
        if not master.startswith(("fakeram", "fakeregfile")):
            continue
        if location is None:
            faults.append(f"macro {name} is not placed")
            continue
        boxes[name] = (box_of(location, sizes[master]), location[2])
    return boxes


def check_macros(placed, boxes, faults, figures):
    core = placed.core()
    figures["macros"] = len(boxes)
    plan = dict(MACRO_ORIENTATION)
    plan.update(BANKED_OUTPUT_BUFFER if any(name in boxes for name in BANKED_OUTPUT_BUFFER) else OUTPUT_BUFFER)
    if any(name in boxes for name in FIFTH_STACKS):
        plan.update(FIFTH_STACKS)
    for name, wanted in plan.items():
        if name not in boxes:
            faults.append(f"macro {name} is missing")
            continue
        box, orientation = boxes[name]
        if orientation != wanted:
            faults.append(f"macro {name} is {orientation}, but {wanted} turns its pins to its logic")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            faults.append(f"macro {name} lies outside the core")
    for name in boxes:
        if name not in plan:
            faults.append(f"macro {name} is not in the floorplan's plan")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first][0], boxes[second][0]):
                faults.append(f"macros {first} and {second} overlap")

    # Where the plan puts them: elastic buffer at the west edge across the centre
    # line, lane 0's stacks on the north edge, lane 1's on the south edge, the
    # output buffer on the east side east of every stack, each of its macros
    # beside the centre line or stacked in a column on one that is.
    centre = (core[1] + core[3]) / 2
    for name in ("u_elastic.u_data_ram.u_macro", "u_elastic.u_tag_ram.u_macro"):
        if name in boxes and boxes[name][0][0] > core[0] + 1e-3:
            faults.append(f"macro {name} is not at the west edge")
    for name in boxes:
        box = boxes[name][0]
        if "u_return_stack0" in name and box[3] < core[3] - 0.05:
            faults.append(f"macro {name} is not on the north edge")
        if "u_return_stack1" in name and box[1] > core[1] + 0.05:
            faults.append(f"macro {name} is not on the south edge")
    buffers = {name: boxes[name][0] for name in boxes if "u_formatter" in name}
    placed_well = {name for name, box in buffers.items()
                   if box[1] - 1 <= centre <= box[3] + 1 or abs(box[1] - centre) <= 0.1 or abs(box[3] - centre) <= 0.1}
    grown = True
    while grown:
        grown = False
        for name, box in buffers.items():
            if name in placed_well:
                continue
            if any(stacked(box, buffers[other]) for other in placed_well):
                placed_well.add(name)
                grown = True
    for name in sorted(set(buffers) - placed_well):
        faults.append(f"macro {name} is not beside the centre line")
    # The corridor of the capture-write bus is its placement blockage, which
    # must run from the south edge of the core to the north one and hold no
    # macro. Every stack but the fifth of a lane lies west of it, and the
    # output buffer east.
    spans = [blockage for blockage in placed.blockages
             if blockage[1] <= core[1] + 0.05 and blockage[3] >= core[3] - 0.05]
    if len(spans) != 1:
        faults.append(f"{len(spans)} placement blockages run across the core from south to north, expected one corridor")
        return None
    corridor = (spans[0][0], spans[0][2])
    figures["corridor"] = f"x {corridor[0]:.2f} to {corridor[1]:.2f} um"
    if corridor[1] - corridor[0] < 18.0:
        faults.append(f"the corridor is {corridor[1] - corridor[0]:.2f} um wide, under 18 um")
    for name in sorted(boxes):
        box = boxes[name][0]
        if box[0] < corridor[1] - 1e-3 and box[2] > corridor[0] + 1e-3:
            faults.append(f"macro {name} stands in the corridor at x {corridor[0]:.2f} to {corridor[1]:.2f} um")
        elif "u_return_stack" in name and name not in FIFTH_STACKS and box[2] > corridor[0] + 1e-3:
            faults.append(f"macro {name} is not west of the corridor")
        elif "u_formatter" in name and box[0] < corridor[1] - 1e-3:
            faults.append(f"macro {name} is not east of the corridor")
    return corridor


def check_keepouts(placed, sizes, boxes, faults, figures):
    grown = [(box[0] - HALO_UM + 1e-3, box[1] - HALO_UM + 1e-3, box[2] + HALO_UM - 1e-3, box[3] + HALO_UM - 1e-3)
             for box, _ in boxes.values()]
    inside = []
    taps_by_row = defaultdict(list)
    for name, (master, location) in placed.components.items():
        if location is None or master.startswith(("fakeram", "fakeregfile")) or master not in sizes:
            continue
        box = box_of(location, sizes[master])
        if master.startswith("TAPCELL"):
            taps_by_row[round(location[1], 3)].append(location[0])
        if any(overlaps(box, halo) for halo in grown):
            inside.append(name)
    if inside:
        faults.append(f"{len(inside)} cells lie inside the {HALO_UM} um halo of a macro, such as {inside[0]}")
    untapped = [row for row in placed.rows
                if not any(row[0] - 1e-3 <= x <= row[2] for x in taps_by_row.get(round(row[1], 3), []))]
    in_halo = [row for row in placed.rows if any(overlaps((row[0], row[1], row[2], row[1] + 0.27), halo) for halo in grown)]
    figures["row_pieces"] = len(placed.rows)
    if untapped:
        faults.append(f"{len(untapped)} row pieces hold no tap, such as y {untapped[0][1]:.2f} um from x {untapped[0][0]:.2f} to {untapped[0][2]:.2f}")
    if in_halo:
        faults.append(f"{len(in_halo)} rows reach into a macro's halo, such as y {in_halo[0][1]:.2f} um")


def check_pins(placed, corridor, faults, figures):
    x0, y0, x1, y1 = placed.die
    if not placed.pins:
        faults.append("the DEF has no pins")
        return
    misplaced = []
    for name, (layer, location) in placed.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if location is None:
            misplaced.append(f"{name} is not placed")
            continue
        x, y = location
        side = min((abs(x - x0), "west"), (abs(x - x1), "east"), (abs(y - y0), "south"), (abs(y - y1), "north"))[1]
        for pattern, wanted in PIN_SIDES:
            if re.match(pattern, name):
                if side != wanted:
                    misplaced.append(f"{name} is on the {side} edge, not the {wanted}")
                elif wanted in ("north", "south") and corridor and not corridor[0] - 1 <= x <= corridor[1] + 1:
                    misplaced.append(f"{name} at x {x:.2f} um is not over the corridor")
                break
        else:
            misplaced.append(f"{name} has no side in the plan")
        if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
            misplaced.append(f"{name} is on {layer}, above M7")
    clock = placed.pins.get("clk_core", (None, None))[1]
    if clock and abs(clock[1] - (y0 + y1) / 2) > 2.0:
        misplaced.append(f"clk_core at y {clock[1]:.2f} um is not at the middle of the east edge")
    figures["pins"] = len(placed.pins)
    if misplaced:
        faults.append(f"{len(misplaced)} pins break the pin plan: " + "; ".join(misplaced[:6]))


def check_scan(placed, faults, figures):
    flops = {name for name, (master, _) in placed.components.items() if re.match(r"SDF[HL]x", master)}
    figures["scan_flops"] = len(flops)
    if len(flops) > SCAN_CHAINS * SCAN_CHAIN_LIMIT:
        faults.append(f"{len(flops)} scan flops exceed {SCAN_CHAINS} chains of {SCAN_CHAIN_LIMIT}")
    if not placed.nets:
        return
    net_of = {}
    loads = defaultdict(list)
    for net, pins in placed.nets.items():
        for component, pin in pins:
            net_of[component, pin] = net
            loads[net].append((component, pin))
    master = {name: value[0] for name, value in placed.components.items()}

    def next_link(net, seen=0):
        """The SI pin (or lockup latch) that a chain net feeds, through buffers."""
        found = []
        for component, pin in loads[net]:
            kind = master.get(component, "")
            if component == "PIN":
                found.append(("port", pin))
            elif pin == "SI":
                found.append(("flop", component))
            elif kind.startswith("DLL") and pin == "D":
                found.append(("latch", component))
            elif re.match(r"(BUF|HB|INV|CKINV)", kind) and pin == "A" and seen < LINK_CELL_LIMIT:
                found += next_link(net_of.get((component, "Y"), ""), seen + 1)
        return found

    lengths = []
    chained = set()
    for chain in range(SCAN_CHAINS):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            continue
        net, length, ended = start, 0, False
        while length <= len(flops) + 2:
            links = [link for link in next_link(net) if link[0] != "port" or link[1] == f"scan_out[{chain}]"]
            if not links:
                break
            kind, name = links[0]
            if kind == "port":
                ended = True
                break
            if kind == "flop":
                length += 1
                chained.add(name)
                net = net_of.get((name, "QN"), "")
            else:
                net = net_of.get((name, "Q"), "")
        if not ended:
            faults.append(f"chain {chain} from scan_in[{chain}] does not reach scan_out[{chain}] (stopped after {length} flops)")
        if length > SCAN_CHAIN_LIMIT:
            faults.append(f"chain {chain} holds {length} flops, over {SCAN_CHAIN_LIMIT}")
        lengths.append(length)
    if lengths:
        figures["chain_lengths"] = f"{min(lengths)} to {max(lengths)}"
        if max(lengths) - min(lengths) > 2:
            faults.append(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops")
    if flops - chained:
        faults.append(f"{len(flops - chained)} scan flops are on no chain, such as {sorted(flops - chained)[0]}")


def check_layers(placed, flow_script, limits, faults, figures):
    top = "M7"
    if limits:
        top = tomllib.load(open(limits, "rb")).get("routing", {}).get("top_layer", top)
    figures["top_layer"] = top
    if flow_script:
        setting = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", open(flow_script).read())
        if not setting:
            faults.append(f"{flow_script} sets no signal routing layers")
        elif LAYER_ORDER.index(setting.group(2)) > LAYER_ORDER.index(top):
            faults.append(f"{flow_script} routes signals up to {setting.group(2)}, above {top}")
    high = sorted(layer for layer in placed.wire_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top))
    if high:
        faults.append(f"signal wires on {', '.join(high)}, above {top}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF of the first floorplan stage, for its utilization")
    parser.add_argument("--flow", help="the placement script, for its routing layers")
    parser.add_argument("--limits", help="the specification's limits, for the top routing layer")
    parser.add_argument("--checks", default="outline,macros,keepouts,pins,scan,layers,cells",
                        help="the groups to run, with commas between them")
    args = parser.parse_args()
    wanted = set(args.checks.split(","))

    sizes = read_lef_sizes()
    placed = Def(args.placed)
    faults, figures = [], {}
    if args.floorplan:
        check_utilization(Def(args.floorplan), sizes, faults, figures)
    if "outline" in wanted:
        check_outline(placed, faults, figures)
    boxes = macro_boxes(placed, sizes, faults)
    corridor = check_macros(placed, boxes, faults if "macros" in wanted else [], figures)
    if "keepouts" in wanted:
        check_keepouts(placed, sizes, boxes, faults, figures)
    if "pins" in wanted:
        check_pins(placed, corridor, faults, figures)
    if "scan" in wanted:
        check_scan(placed, faults, figures)
    if "layers" in wanted:
        check_layers(placed, args.flow, args.limits, faults, figures)
    if "cells" in wanted:
        check_cells(placed, faults, figures)

    for name, value in figures.items():
        print(f"{name}: {value}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} on {args.placed}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds the hand-off set of nisqually_ptd together: every view present, the LEF, netlist, parasitics
and every timing model with the DEF's signal pins and directions, each mode's SDC free of `source` and
read back cleanly with the slack it was written with. Writes the manifest of the set."""

import argparse
import csv
import os
import re
import sys

DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}

# Slack of the writing and the read-back sessions: both print three decimals
SLACK_MATCH_PS = 0.001


def def_pins(path):
    text = open(path, errors="replace").read()
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        pins[name.group(1).replace("\\", "")] = re.search(r"\+ DIRECTION (\S+)", entry).group(1).lower()
    return pins


def lef_pins(path):
    text = open(path, errors="replace").read()
    pins = {}
    for name, body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\S+)", body)
        pins[name.replace("\\", "")] = direction.group(1).lower() if direction else "none"
    return pins


def lib_pins(path, faults):
    text = open(path, errors="replace").read()
    cells = re.findall(r'\bcell\s*\(\s*"?([^")]+)"?\s*\)', text)
    if cells != ["nisqually_ptd"]:
        faults.append(f"{path}: cells {cells}, expected one nisqually_ptd")
    pins = {}
    for name, direction in re.findall(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[name.replace("\\", "")] = direction.lower()
    if "related_pin" not in text:
        faults.append(f"{path}: no timing arc")
    return pins


def netlist_pins(path, faults):
    pins = {}
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("module nisqually_ptd"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("endmodule") or re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                pins[name] = direction
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                pins[f"{name}[{bit}]"] = direction
    if not inside:
        faults.append(f"{path}: no module nisqually_ptd")
    return pins


def spef_pins(path, faults):
    pins = {}
    names = {}
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if section == "names" and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "ports" and len(fields) >= 2 and fields[1] in DIRECTIONS:
                pins[names.get(fields[0], fields[0]).replace("\\", "")] = DIRECTIONS[fields[1]]
    if not pins:
        faults.append(f"{path}: no *PORTS section")
    return pins


def compare(name, reference, pins, faults):
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    turned = sorted(pin for pin in set(reference) & set(pins) if reference[pin] != pins[pin])
    for label, items in (("lacks", missing), ("has extra", extra), ("turns", turned)):
        if items:
            faults.append(f"{name} {label} {len(items)} pins: {', '.join(items[:5])}")


def slack_lines(path, faults):
    found = {}
    for line in open(path, errors="replace"):
        match = re.match(r"views: slack (\S+) (\S+) setup (\S+) hold (\S+)", line)
        if match:
            mode, corner, setup, hold = match.groups()
            found[(mode, corner)] = (float(setup), float(hold))
    if not found:
        faults.append(f"{path}: no slack lines")
    return found


def check_sdc(sdc, write_log, read_log, faults):
    text = open(sdc, errors="replace").read()
    sources = [line for line in text.splitlines() if re.match(r"\s*source\s", line)]
    if sources:
        faults.append(f"{sdc} sources another file: {sources[0].strip()}")
    if "create_clock" not in text:
        faults.append(f"{sdc} creates no clock")

    # Messages of the read-back session while it read the SDC
    lines = open(read_log, errors="replace").read().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("handoff_sdc: reading")]
    ends = [number for number, line in enumerate(lines) if line.startswith("handoff_sdc: SDC read")]
    if not starts or not ends:
        faults.append(f"{read_log}: the read-back of {sdc} did not finish")
    else:
        for line in lines[starts[0] + 1:ends[0]]:
            if re.search(r"WARNING|ERROR|Error", line):
                faults.append(f"{sdc} read back with: {line.strip()}")

    # The read-back must time the layout as the session that wrote it did
    written = slack_lines(write_log, faults)
    read = slack_lines(read_log, faults)
    for key in sorted(set(written) | set(read)):
        if key not in written or key not in read:
            faults.append(f"{sdc}: slack of {' '.join(key)} missing in one session")
            continue
        for label, before, after in zip(("setup", "hold"), written[key], read[key]):
            if abs(before - after) > SLACK_MATCH_PS:
                faults.append(f"{sdc}: {label} slack at {key[1]} {before:.3f} ps as written, {after:.3f} ps read back")


# Manifest: file, mode, corner, use and how it was made
def describe(path, args):
    name = os.path.basename(path)
    model = re.match(r"nisqually_ptd_(func|shift|capture)_(ss|ff)\.lib$", name)
    if model:
        return (model.group(1), model.group(2), "timing model of the block for the top",
                f"flow/views.tcl, write_timing_model with the {model.group(2)} libraries only, "
                "from the mode SDC without input driving cells, on the final layout and its parasitics")
    sdc = re.match(r"nisqually_ptd_(func|shift|capture)\.sdc$", name)
    if sdc:
        return (sdc.group(1), "ss ff", "constraints of the mode with port budgets resolved on the final tree",
                "flow/views.tcl, write_sdc after the mode SDC on the final layout and its parasitics, both "
                "corners; read back by scripts/handoff_sdc.tcl")
    table = {
        args.gds: ("all", "all", "layout, SRAM macros as empty cells of their LEF names", "copy of the final GDS"),
        args.lef: ("all", "all", "abstract for placement and routing at the top", "flow/views.tcl, write_abstract_lef"),
        args.netlist: ("all", "all", "final netlist, no fill or taps", "copy of the final netlist"),
        args.spef: ("all", "nominal", "parasitics of the final layout, the kit's only extraction rules",
                    "copy of the final SPEF"),
    }
    for extra in args.extra:
        if extra.endswith("pins.csv"):
            table[extra] = ("all", "all", "pin order: side, layer and place", "scripts/pin_table.py from the final DEF")
        elif extra.endswith("spare_cells.csv"):
            table[extra] = ("all", "all", "spare cells: instance, cell, place, cluster and clock",
                            "scripts/check_spares.py from the final DEF and the spare-cell plan")
        elif "occ" in os.path.basename(extra):
            table[extra] = ("shift capture", "all", "OCC programming table",
                            "scripts/occ_table.py from the chain trace of the final netlist")
    return table.get(path, ("", "", "", ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--lef", required=True, help="the abstract LEF")
    parser.add_argument("--netlist", help="the hand-off netlist")
    parser.add_argument("--spef", help="the hand-off parasitics")
    parser.add_argument("--gds", help="the hand-off GDS")
    parser.add_argument("--sdc", nargs="*", default=[], help="SDC:WRITE_LOG:READ_LOG of each mode")
    parser.add_argument("--extra", nargs="*", default=[], help="other files of the set (pin order, OCC table, spare cells)")
    parser.add_argument("--manifest", help="write the manifest here")
    parser.add_argument("libs", nargs="+", help="the timing models")
    args = parser.parse_args()

    faults = []
    files = [path for path in [args.gds, args.lef, args.netlist, args.spef] if path] + args.libs \
        + [entry.split(":")[0] for entry in args.sdc] + args.extra
    for path in files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path} is missing or empty")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"check_views: FAIL, {len(faults)} files missing")
        return 1

    reference = def_pins(args.def_file)
    if not reference:
        faults.append(f"{args.def_file}: no signal pins")
    compare(args.lef, reference, lef_pins(args.lef), faults)
    for lib in args.libs:
        compare(lib, reference, lib_pins(lib, faults), faults)
    if args.netlist:
        compare(args.netlist, reference, netlist_pins(args.netlist, faults), faults)
    if args.spef:
        compare(args.spef, reference, spef_pins(args.spef, faults), faults)
    if args.gds:
        with open(args.gds, "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                faults.append(f"{args.gds} does not start with a GDS header")
    for entry in args.sdc:
        sdc, write_log, read_log = entry.split(":")
        check_sdc(sdc, write_log, read_log, faults)

    if args.manifest and not faults:
        with open(args.manifest, "w", newline="") as handle:
            handle.write("# generated by scripts/check_views.py after the checks of make handoff passed\n")
            writer = csv.writer(handle)
            writer.writerow(["file", "mode", "corner", "use", "made by"])
            for path in files:
                writer.writerow([os.path.basename(path)] + list(describe(path, args)))

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_views: {'FAIL' if faults else 'PASS'}, {len(reference)} signal pins, {len(files)} files, "
          f"{len(args.libs)} timing models, {len(args.sdc)} SDCs")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

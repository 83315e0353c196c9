#!/usr/bin/env python3
"""Holds the hand-off views of nisqually_ptd to each other: the abstract LEF and every timing model
must have the DEF's signal pins with the same directions, and every model one cell of the block's name."""

import argparse
import re
import sys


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


def compare(name, reference, pins, faults):
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    turned = sorted(pin for pin in set(reference) & set(pins) if reference[pin] != pins[pin])
    for label, items in (("lacks", missing), ("has extra", extra), ("turns", turned)):
        if items:
            faults.append(f"{name} {label} {len(items)} pins: {', '.join(items[:5])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--lef", required=True, help="the abstract LEF")
    parser.add_argument("libs", nargs="+", help="the timing models")
    args = parser.parse_args()

    faults = []
    reference = def_pins(args.def_file)
    if not reference:
        faults.append(f"{args.def_file}: no signal pins")
    compare(args.lef, reference, lef_pins(args.lef), faults)
    for lib in args.libs:
        compare(lib, reference, lib_pins(lib, faults), faults)

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_views: {'FAIL' if faults else 'PASS'}, {len(reference)} signal pins, 1 LEF, {len(args.libs)} timing models")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

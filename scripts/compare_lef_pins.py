#!/usr/bin/env python3
"""Holds a block's abstract LEF to another's footprint: the same size, origin and class, and every signal pin with the
same direction, use, layers and rectangles. Supply pins are compared by name and direction only, since their straps
follow the grid."""

import argparse
import re
import sys


def read(path):
    text = open(path).read()
    macro = re.search(r"\nMACRO (\S+)\n(.*?)\nEND \1", text, re.S)
    if not macro:
        raise SystemExit(f"compare_lef_pins: FAIL, no MACRO in {path}")
    body = macro.group(2)
    head = {key: re.search(rf"^\s*{key} ([^;]*);", body, re.M) for key in ("CLASS", "ORIGIN", "SIZE")}
    pins = {}
    for name, pin in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", body, re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(round(float(value), 4) for value in line.split()[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", sorted(shapes))
    return {key: match.group(1).strip() if match else None for key, match in head.items()}, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the released block")
    parser.add_argument("candidate", help="LEF that must drop into its place")
    args = parser.parse_args()

    reference_head, reference_pins = read(args.reference)
    candidate_head, candidate_pins = read(args.candidate)
    faults = []
    for key, value in reference_head.items():
        if candidate_head[key] != value:
            faults.append(f"{key} is {candidate_head[key]}, was {value}")
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        faults.append(f"pin {name} is new")
    signal = 0
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        was, now = reference_pins[name], candidate_pins[name]
        if was[1] in ("POWER", "GROUND"):
            if was[:2] != now[:2]:
                faults.append(f"supply pin {name} is {now[:2]}, was {was[:2]}")
            continue
        signal += 1
        if was != now:
            faults.append(f"pin {name} is {now[0]} {now[2]}, was {was[0]} {was[2]}")
    print(f"compare_lef_pins: size {candidate_head['SIZE']} (was {reference_head['SIZE']}), "
          f"{signal} signal pins compared, {len(reference_pins) - signal} supply pins by name")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"compare_lef_pins: FAIL, {len(faults)} differences")
        return 1
    print("compare_lef_pins: PASS, same footprint and pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())

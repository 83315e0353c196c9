#!/usr/bin/env python3
"""Writes broken copies of a delay file, one fault each, for the failing cases of the timed OCC simulation."""

import argparse
import os
import re
import sys

TRIPLE = r"\(([-0-9.]+)::([-0-9.]+)\)"

# Copy name: (instance, entry, change to both values in ps, why it must fail)
FAULTS = {
    "late_gate": ("u_occ_core.u_gate.u_cell", r"\(IOPATH CLK GCLK " + TRIPLE, lambda value: value + 400.0,
                  "the clk_core OCC clock gate rises 400 ps late, so its pulses are cut short"),
    "long_hold": ("u_occ_core.window_armed", r"\(HOLD \((?:pos|neg)edge D\) \(posedge CLK\) " + TRIPLE,
                  lambda value: 600.0, "a window flop of the clk_core OCC needs 600 ps of hold"),
}


def sdf_name(name):
    return re.sub(r"([.$\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    with open(arguments.sdf) as handle:
        text = handle.read()
    os.makedirs(arguments.out_dir, exist_ok=True)

    for copy, (instance, entry, change, reason) in FAULTS.items():
        cell = re.search(r"\(INSTANCE %s(?:\\\$\S*)?\)" % re.escape(sdf_name(instance)), text)
        if not cell:
            raise SystemExit(f"sdf_faults: no instance {instance}")
        end = text.find("(CELL", cell.end())
        end = len(text) if end < 0 else end
        block = text[cell.end():end]
        changed, count = re.subn(entry, lambda match: match.group(0)[:match.start(1) - match.start(0) - 1]
                                 + "(%.3f::%.3f)" % (change(float(match.group(1))), change(float(match.group(2)))),
                                 block)
        if count == 0:
            raise SystemExit(f"sdf_faults: no {entry} in {instance}")
        with open(os.path.join(arguments.out_dir, f"{copy}.sdf"), "w") as handle:
            handle.write(text[:cell.end()] + changed + text[end:])
        print(f"sdf_faults: {copy}: {count} entries of {instance} changed ({reason})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

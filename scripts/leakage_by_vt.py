#!/usr/bin/env python3
"""Leakage of a layout's standard cells by threshold voltage, from the kit's Liberty at one corner.

Each cell's leakage is the mean of its Liberty leakage states on VDD, so the figure is an estimate that takes every
state as equally likely. Macros, taps, fill and decaps are left out (the decaps have no Liberty view)."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_leakage(corner):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    leakage = {}
    files = [path for path in glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{corner}_nldm_*"))
             if re.search(r"_(INVBUF|SIMPLE|AO|OA|SEQ)_(LVT|RVT|SLVT)_", path)]
    if not files:
        raise SystemExit(f"leakage_by_vt: no Liberty files for corner {corner} in {lib_dir}")
    for path in files:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text).group(1)
        scale = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0}[unit]
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            values = re.findall(r"leakage_power\s*\(\)\s*\{[^}]*?value\s*:\s*([0-9.eE+-]+);[^}]*?related_pg_pin\s*:\s*VDD",
                                block)
            if values:
                leakage[name] = scale * sum(float(value) for value in values) / len(values)
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--corner", default="TT")
    args = parser.parse_args()

    leakage = read_leakage(args.corner)
    text = open(args.def_file, errors="replace").read()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    counts = defaultdict(int)
    totals = defaultdict(float)
    missing = set()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M):
        if re.match(r"(TAPCELL|FILLER|DECAP|fakeram|fakeregfile)", master):
            continue
        vt = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if master not in leakage or not vt:
            missing.add(master)
            continue
        counts[VT_NAMES[vt.group(1)]] += 1
        totals[VT_NAMES[vt.group(1)]] += leakage[master]
    if missing:
        print(f"leakage_by_vt: FAIL, no leakage for {len(missing)} masters: {', '.join(sorted(missing)[:5])}")
        return 1
    cells = sum(counts.values())
    power = sum(totals.values())
    print(f"leakage at {args.corner}, {cells} cells, {power:.4f} mW")
    print(f"{'vt':6} {'cells':>7} {'share':>7} {'leakage_mw':>11} {'share':>7}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:6} {counts[vt]:7d} {100 * counts[vt] / cells:6.1f}% {totals[vt]:11.4f} {100 * totals[vt] / power:6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Workload power of a signed-off layout by macro group and by cell group, from the sign-off's power by instance."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

MACRO_GROUPS = [
    ("elastic buffer register files", ["u_elastic.u_data_ram", "u_elastic.u_tag_ram"]),
    ("reassembly banks", [f"u_dispatch.u_bank_l{lane}_b{bank}" for lane in (0, 1) for bank in (0, 1)]),
    ("return stacks", [f"u_return_stack{stack}.u_stack_ram{ram}" for stack in (0, 1) for ram in range(4)]),
    ("output buffer", [f"u_formatter.u_out_ram{ram}" for ram in range(4)]),
]
BANKED_OUTPUT_BUFFER = [f"u_formatter.u_out_bank{bank}_ram{ram}" for bank in (0, 1) for ram in range(4)]

# Clock pins of each macro with the enable of that port and its clock
MACRO_PORTS = {
    "fakeram_256x64": [("clk", "ce_in", "clk_core")],
    "fakeram7_128x64": [("clk", "ce_in", "clk_core")],
    "fakeregfile_128x64": [("wclk", "wen_in", "clk_rx"), ("rclk", "ren_in", "clk_core")],
}

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MIN_ROWS = 10000
SEQUENTIAL_CELLS = ("DFF", "SDF", "DLL", "DHL")
CELL_GROUPS = ["clock", "sequential", "combinational", "macro"]
ACTIVITY_LINE = re.compile(r'set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power_groups: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_clocks(limits, override):
    frequencies = {clock["name"]: 1e3 / clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])}
    for item in filter(None, (override or "").split(",")):
        name, _, mhz = item.partition("=")
        name = name if name.startswith("clk_") else f"clk_{name}"
        try:
            frequencies[name] = float(mhz)
        except ValueError:
            fail(f"--clock-mhz item '{item}' is not NAME=MHZ")
    return frequencies


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                    raise ValueError
                rows.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
            except ValueError:
                fail(f"{path} line {number} is not parsed: {line.strip()[:120]}")
    return rows


def read_activity(path, names):
    if not os.path.isfile(path):
        fail(f"no {path}")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # The file ends with the Tcl loop that applies the table, which is not data.
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                rate, high = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number} is not parsed: {line.strip()[:120]}")
            if match.group(1) in names:
                activity[match.group(1)] = (rate, high)
    missing = sorted(names - activity.keys())
    if missing:
        fail(f"{path} has no activity for {', '.join(missing[:4])}{' ...' if len(missing) > 4 else ''}")
    return activity


# Clock tree: CTS buffers (clkbuf in the name, clkbuf_macro_* included), every
# ICG cell and the OCC clock muxes. The spare ICGs fall in here too, at a few nW.
def cell_group(instance, cell, macro_cells):
    if cell in macro_cells:
        return "macro"
    if "clkbuf" in instance.rsplit(".", 1)[-1] or cell.startswith("ICG") \
            or re.fullmatch(r"u_occ_\w+\.u_mux\.u_cell", instance):
        return "clock"
    if cell.startswith(SEQUENTIAL_CELLS):
        return "sequential"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with power/ and activity/")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw] and the clocks")
    parser.add_argument("--clock-mhz", help="clock rates in MHz over the limits file's, e.g. core=1000,rx=625")
    parser.add_argument("--out", help="CSV table to write")
    parser.add_argument("--stack-rams", type=int, choices=(4, 5), default=4,
                        help="return-stack macros per lane: 5 at 20 cores per lane, whose fifth sits in a generate block")
    parser.add_argument("--banked-output-buffer", action="store_true",
                        help="the output buffer is two banks of four 128x64 macros, not four 256x64")
    args = parser.parse_args()
    if args.banked_output_buffer:
        dict(MACRO_GROUPS)["output buffer"][:] = BANKED_OUTPUT_BUFFER
    if args.stack_rams == 5:
        dict(MACRO_GROUPS)["return stacks"].extend(
            f"u_return_stack{stack}.stack_ram4.u_stack_ram4" for stack in (0, 1))

    # Inputs
    if not os.path.isdir(args.run):
        fail(f"no run folder {args.run}")
    report_path = os.path.join(args.run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no {report_path}")
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path} has no power_mw")
    if not os.path.isfile(args.limits):
        fail(f"no limits file {args.limits}")
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{args.limits} has no [power.macro_mw]")
    frequencies = read_clocks(limits, args.clock_mhz)

    instances_path = os.path.join(args.run, "power", "instances.tsv")
    rows = read_instances(instances_path)
    if len(rows) < MIN_ROWS:
        fail(f"short {instances_path}: {len(rows)} rows, at least {MIN_ROWS} expected")
    by_name = {row[0]: row for row in rows}
    macros = [(group, f"{prefix}.u_macro") for group, prefixes in MACRO_GROUPS for prefix in prefixes]
    missing = [name for _, name in macros if name not in by_name]
    if missing:
        fail(f"short {instances_path}: no row for {len(missing)} macros ({missing[0]} ...)")
    known = {name for _, name in macros}
    for name, cell, *_ in rows:
        if (name.endswith(".u_macro") or cell in macro_mw) and name not in known:
            fail(f"{name} ({cell}) is in no macro group")
    pins = set()
    for _, name in macros:
        cell = by_name[name][1]
        if cell not in macro_mw or cell not in MACRO_PORTS:
            fail(f"{name} is a {cell}, which [power.macro_mw] or the port table lacks")
        for clock_pin, enable, clock in MACRO_PORTS[cell]:
            if clock not in frequencies:
                fail(f"no rate for {clock} (limits file or --clock-mhz)")
            pins |= {f"{name}.{clock_pin}", f"{name}.{enable}"}
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"), pins)

    table = []

    # Macro groups
    print(f"Power of {args.run} by macro group (mW), from scripts/power_groups.py")
    print(f"{'group / macro':44} {'internal':>9} {'switching':>9} {'leakage':>9} {'fixed':>7} {'total':>8}"
          f"   {'pin':4} {'enable high':>11} {'edge share':>10}")
    for group, prefixes in MACRO_GROUPS:
        sums = [0.0] * 5
        lines = []
        for prefix in prefixes:
            name = f"{prefix}.u_macro"
            _, cell, internal, switching, leakage, total = by_name[name]
            fixed = macro_mw[cell]
            power = [internal, switching, leakage, fixed, total + fixed]
            sums = [a + b for a, b in zip(sums, power)]
            table.append(["macro", group, name, cell, "", "", "", ""] + power + ["", ""])
            duties = []
            for pin, enable, clock in MACRO_PORTS[cell]:
                high = activity[f"{name}.{enable}"][1]
                share = activity[f"{name}.{pin}"][0] / 2 / (frequencies[clock] * 1e6)
                if share > 1.01:
                    fail(f"{name}.{pin} has {share:.3f} of the edges of {clock}, so its rate is wrong")
                duties.append((pin, high, share))
                table.append(["macro_pin", group, name, cell, pin, clock, high, share] + [""] * 7)
            figures_text = " ".join(f"{value:{width}.3f}" for value, width in zip(power, (9, 9, 9, 7, 8)))
            for index, (pin, high, share) in enumerate(duties):
                label = f"  {prefix:42} {figures_text}" if index == 0 else f"{'':44} {'':46}"
                lines.append(f"{label}   {pin:4} {high:11.4f} {share:10.4f}")
        print(f"{group:44} " + " ".join(f"{value:{width}.3f}" for value, width in zip(sums, (9, 9, 9, 7, 8))))
        print("\n".join(lines))
        table.append(["macro_group", group, "", "", "", "", "", ""] + sums + ["", ""])

    # Cell groups
    macro_cells = {by_name[name][1] for _, name in macros}
    groups = defaultdict(float)
    for name, cell, *_, total in rows:
        groups[cell_group(name, cell, macro_cells)] += total
    groups["macro"] += sum(macro_mw[by_name[name][1]] for _, name in macros)
    total = sum(groups.values())
    print()
    print("Power by cell group (mW), against report.json")
    print(f"{'group':15} {'own':>9} {'sign-off':>9} {'difference':>10}")
    for group in CELL_GROUPS + ["total"]:
        own = total if group == "total" else groups[group]
        key = "power_mw" if group == "total" else f"{group}_power_mw"
        signoff = figures.get(key)
        if signoff is None:
            print(f"{group:15} {own:9.3f} {'-':>9} {'-':>10}")
            table.append(["cell_group", group] + [""] * 10 + [own, "", ""])
        else:
            print(f"{group:15} {own:9.3f} {signoff:9.3f} {own - signoff:+10.4f}")
            table.append(["cell_group", group] + [""] * 10 + [own, signoff, own - signoff])

    if args.out:
        with open(args.out, "w", newline="") as handle:
            handle.write(f"# generated by scripts/power_groups.py from {args.run}\n")
            writer = csv.writer(handle)
            writer.writerow(["section", "group", "instance", "cell", "pin", "clock", "enable_high", "edge_share",
                             "internal_mw", "switching_mw", "leakage_mw", "fixed_mw", "total_mw",
                             "signoff_mw", "difference_mw"])
            for row in table:
                writer.writerow([f"{value:.6f}" if isinstance(value, float) else value for value in row])

    if abs(total - figures["power_mw"]) > 0.01:
        fail(f"total {total:.3f} mW differs from report.json's power_mw {figures['power_mw']:.3f} mW by more than 0.01")
    print(f"power_groups: PASS, total {total:.3f} mW equals report.json's power_mw")


if __name__ == "__main__":
    main()

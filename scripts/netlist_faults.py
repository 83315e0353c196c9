#!/usr/bin/env python3
"""Writes broken copies of a gate netlist, one fault each, for the failing cases of the netlist checks."""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^ *([A-Za-z_]\w*) +(\\\S+|[A-Za-z_]\w*) *\(", re.M)

# Copy name: (instance name prefix, pin, new connection, why it must fail)
FAULTS = {
    "chain_link": ("u_pass_through.stage2_data[200]", "SI", "QN of u_occ_core.prog[1]",
                   "a scan input moved onto another chain's link"),
    "scan_enable": ("u_pass_through.stage2_data[100]", "SE", "1'b0",
                    "one flop captures its functional input in shift"),
    "programming": ("u_occ_core.prog[0]", "SI", "1'b0",
                    "the clk_core OCC's first programming bit cannot be loaded"),
    "reset": ("u_reset_sync_core.stage", "SETN", "1'b1",
              "the clk_core reset synchronizer never asserts"),
}


def statements(text):
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        yield name, match.start(), text.index(";", match.end()) + 1


def connection(statement, pin):
    match = re.search(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), statement)
    if not match:
        raise SystemExit(f"netlist_faults: no pin {pin} in {statement[:80]}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    places = list(statements(text))
    os.makedirs(arguments.out_dir, exist_ok=True)

    for copy, (prefix, pin, source, reason) in FAULTS.items():
        targets = [(name, start, end) for name, start, end in places
                   if name.startswith(prefix) and re.search(r"\.%s\s*\(" % pin, text[start:end])]
        if not targets:
            raise SystemExit(f"netlist_faults: no instance starts with {prefix}")
        if source.startswith("QN of "):
            donor = [place for place in places if place[0].startswith(source[6:])]
            if len(donor) != 1:
                raise SystemExit(f"netlist_faults: {source[6:]} matches {len(donor)} instances")
            _, start, end = donor[0]
            source = connection(text[start:end], "QN").group(1).strip()

        broken = text
        for name, start, end in sorted(targets, key=lambda place: -place[1]):
            statement = broken[start:end]
            match = connection(statement, pin)
            if match.group(1).strip() == source:
                raise SystemExit(f"netlist_faults: {name} {pin} is already on {source}")
            statement = statement[:match.start(1)] + source + " " + statement[match.end(1):]
            broken = broken[:start] + statement + broken[end:]
            print(f"netlist_faults: {copy}: {name} .{pin} now on {source} ({reason})")
        with open(os.path.join(arguments.out_dir, f"{copy}.v"), "w") as handle:
            handle.write(broken)
    return 0


if __name__ == "__main__":
    sys.exit(main())

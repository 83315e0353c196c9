#!/usr/bin/env python3
"""Compares the pin order of two pin tables (scripts/pin_table.py): the same ports, each with the same
direction, edge and layer, in the same order along each edge."""

import argparse
import csv
import sys


def read(path):
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
    if not rows or rows[0][:4] != ["port", "direction", "side", "layer"]:
        raise SystemExit(f"compare_pin_order: FAIL, {path} is not a pin table")
    return [tuple(row[:4]) for row in rows[1:]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("table")
    args = parser.parse_args()
    reference, table = read(args.reference), read(args.table)

    faults = []
    if len(reference) != len(table):
        faults.append(f"{len(table)} pins against {len(reference)}")
    for index, (want, have) in enumerate(zip(reference, table)):
        if want != have:
            faults.append(f"pin {index + 1} along the edges is {' '.join(have)}, the reference has {' '.join(want)}")
            break
    for fault in faults:
        print(f"FAIL {fault}")
    status = "FAIL" if faults else "PASS"
    print(f"compare_pin_order: {status}, {len(table)} pins of {args.table} against {args.reference}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

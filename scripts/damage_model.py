#!/usr/bin/env python3
"""Copies a timing model with a constant added to every value of one pin's arcs of one timing type."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type, such as setup_rising")
    parser.add_argument("--add", type=float, required=True, help="ps")
    args = parser.parse_args()

    text = open(args.model).read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        print(f"damage_model: no pin {args.pin} in {args.model}")
        return 1
    end = text.find("\n    pin(", start + 1)
    body = text[start:end if end > 0 else len(text)]

    def shift(match):
        values = ",".join(f"{float(value) + args.add:g}" for value in match.group(1).split(","))
        return f'"{values}"'

    changed = 0
    pieces = re.split(r"(\n\s*timing\(\) \{)", body)
    for number in range(2, len(pieces), 2):
        if f"timing_type : {args.type};" in pieces[number]:
            pieces[number], count = re.subn(r'"([-\d.,e]+)"', shift, pieces[number])
            changed += count
    if not changed:
        print(f"damage_model: {args.pin} has no {args.type} values")
        return 1
    open(args.copy, "w").write(text[:start] + "".join(pieces) + text[start + len(body):])
    print(f"damage_model: added {args.add} ps to {changed} rows of {args.pin} {args.type} in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

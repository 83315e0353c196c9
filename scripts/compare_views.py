#!/usr/bin/env python3
"""Compares every arc of the block's timing models with the block's own port timing on the final layout."""

import argparse
import re
import sys

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|("[^"]*")|([^\s{}();:,"]+)|([{}();:,])', re.S)

INTERFACES = [
    ("ingest", ("rx_",)),
    ("records", ("rec_",)),
    ("marks", ("mark_",)),
    ("capture-write bus", ("cap_in_", "cap_out_")),
    ("scan", ("scan_", "test_mode")),
    ("resets", ("rst_",)),
]

# Allowance beyond each arc's interpolation bound. At the tables' own index
# points, where interpolation adds nothing, model and block differed by up to
# 0.25 ps in setup and 0.80 ps in clock to output (func, ss). The integration
# notes derive it.
ALLOWANCE_PS = 1.0


def interface(port):
    for name, prefixes in INTERFACES:
        if port.startswith(prefixes):
            return name
    return "other"


# Liberty
def tokens(text):
    for match in TOKEN.finditer(text):
        string, word, mark = match.groups()
        if string is not None:
            yield string[1:-1]
        elif word is not None:
            yield word
        elif mark is not None:
            yield mark


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_statements(stream, group):
    for word in stream:
        if word == "}":
            return
        if word == ";":
            continue
        mark = next(stream)
        if mark == ":":
            value = next(stream)
            group.attributes[word] = value
            continue
        if mark != "(":
            raise ValueError(f"unexpected {mark!r} after {word!r}")
        args = []
        for item in stream:
            if item == ")":
                break
            if item != ",":
                args.append(item)
        follow = next(stream)
        if follow == "{":
            child = Group(word, args)
            parse_statements(stream, child)
            group.groups.append(child)
        else:
            group.attributes.setdefault(word, args)
            if follow != ";":
                raise ValueError(f"unexpected {follow!r} after {word}(...)")


def read_liberty(path):
    text = open(path, errors="replace").read()
    stream = tokens(text)
    top = Group("file", [])
    parse_statements(stream, top)
    library = top.find("library")[0]
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
        indexes = [numbers(template.attributes.get(f"index_{axis}")) for axis in (1, 2)]
        templates[template.args[0]] = (variables, indexes)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = {}
    for pin in pins_of(cells[0]):
        arcs = []
        for timing in pin.find("timing"):
            tables = {}
            for table in timing.groups:
                variables, indexes = templates.get(table.args[0], ([None, None], [[], []]))
                indexes = [numbers(table.attributes[f"index_{axis}"]) if f"index_{axis}" in table.attributes
                           else indexes[axis - 1] for axis in (1, 2)]
                rows = [numbers([row]) for row in table.attributes.get("values", [])]
                tables[table.kind] = (variables, indexes, rows)
            arcs.append({"related": timing.attributes.get("related_pin"),
                         "type": timing.attributes.get("timing_type"),
                         "early": "sdf_cond" in timing.attributes,
                         "tables": tables})
        pins[pin.args[0]] = {"arcs": arcs, "capacitance": float(pin.attributes.get("capacitance", 0.0)),
                             "direction": pin.attributes.get("direction")}
    return pins


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from (child for child in group.groups if child.kind == "pin")


def numbers(words):
    if not words:
        return []
    return [float(value) for word in words for value in word.split(",") if value.strip()]


# Table lookup as the timer does it: linear between index points, and along the
# end segment beyond them
def segment(index, x):
    if len(index) < 2:
        return 0, 0.0
    position = 0
    while position < len(index) - 2 and x > index[position + 1]:
        position += 1
    return position, (x - index[position]) / (index[position + 1] - index[position])


def lookup(indexes, rows, first, second):
    index_1, index_2 = indexes
    if not index_2:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        position, share = segment(index_1, first)
        if len(values) < 2:
            return values[0]
        return values[position] + share * (values[position + 1] - values[position])
    row, row_share = segment(index_1, first)
    column, column_share = segment(index_2, second)

    def along(values):
        if len(values) < 2:
            return values[0]
        return values[column] + column_share * (values[column + 1] - values[column])

    low = along(rows[row])
    high = along(rows[row + 1]) if len(rows) > 1 else low
    return low + row_share * (high - low)


def bend(index, values, x):
    """Largest gap at x between the straight line of its segment and the parabolas
    through that segment and either neighbouring point: how far the table's own
    curvature says that the true figure can stand from the interpolated one."""
    if len(index) < 3:
        return 0.0
    position, share = segment(index, x)
    straight = values[position] + share * (values[position + 1] - values[position])
    gaps = [0.0]
    for start in (position - 1, position):
        if start < 0 or start + 2 >= len(index):
            continue
        xs, ys = index[start:start + 3], values[start:start + 3]
        parabola = sum(ys[i] * prod((x - xs[j]) / (xs[i] - xs[j]) for j in range(3) if j != i) for i in range(3))
        gaps.append(abs(parabola - straight))
    return max(gaps)


def prod(items):
    result = 1.0
    for item in items:
        result *= item
    return result


def interpolation_bound(indexes, rows, first, second):
    index_1, index_2 = indexes
    if not index_2:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return bend(index_1, values, first)
    along_second = [lookup([[0.0], index_2], [row], 0.0, second) for row in rows]
    along_first = [lookup([index_1, [0.0]], [[row[column]] for row in rows], first, 0.0)
                   for column in range(len(index_2))]
    return bend(index_1, along_second, first) + bend(index_2, along_first, second)


def place(variables, clock_slew, other):
    """Orders the clock slew and the data slew or load as the table's axes ask."""
    first, second = variables
    if first in ("related_pin_transition", "input_net_transition") and \
            second in ("constrained_pin_transition", "total_output_net_capacitance", None):
        return clock_slew, other
    if second in ("related_pin_transition", "input_net_transition"):
        return other, clock_slew
    raise ValueError(f"unknown table axes {variables}")


# Block figures
def read_figures(path):
    figures = {"input": [], "output": [], "bounded": set(), "unchecked": set(), "errors": []}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "input":
            port, clock, check, edge, value, clock_slew, data_slew, _ = fields[1:9]
            figures["input"].append((port, clock, check, edge, float(value), float(clock_slew), float(data_slew)))
        elif kind == "output":
            port, clock, side, edge, value, clock_slew, load = fields[1:8]
            figures["output"].append((port, clock, side, edge, float(value), float(clock_slew), float(load)))
        elif kind == "bounded":
            figures["bounded"].add((fields[1], fields[3]))
        elif kind == "unchecked":
            figures["unchecked"].add((fields[1], fields[3]))
        elif kind == "unmatched":
            figures["errors"].append(f"{fields[1]}: {fields[3]} ({fields[2]})")
        elif kind not in ("clock", "added"):
            figures["errors"].append(f"unread line: {line.strip()}")
    return figures


INPUT_TYPES = {"setup": ("setup_rising", "recovery_rising"), "hold": ("hold_rising", "removal_rising")}


def derates(sdc_path):
    """The global late and early derates of the hand-off SDC, which the top's timer
    applies to the model's delay arcs as to any cell's, and not to its checks."""
    factors = {"late": 1.0, "early": 1.0}
    for line in open(sdc_path):
        match = re.match(r"set_timing_derate\s+-(late|early)\s+([\d.]+)\s*$", line.strip())
        if match:
            factors[match.group(1)] = float(match.group(2))
    return factors


def compare(model_path, figures_path, sdc_path, tolerance_floor):
    pins = read_liberty(model_path)
    factors = derates(sdc_path)
    figures = read_figures(figures_path)
    rows = []
    faults = list(figures["errors"])
    matched = set()

    def arc_of(port, clock, types, early):
        for number, arc in enumerate(pins.get(port, {}).get("arcs", [])):
            if arc["related"] == clock and arc["type"] in types and arc["early"] == early:
                return number, arc
        return None, None

    for port, clock, check, edge, value, clock_slew, data_slew in figures["input"]:
        number, arc = arc_of(port, clock, INPUT_TYPES[check], False)
        table = f"{edge}_constraint"
        if arc is None or table not in arc["tables"]:
            faults.append(f"{port}: the model has no {check} {edge} arc against {clock}")
            continue
        matched.add((port, number, table))
        variables, indexes, values = arc["tables"][table]
        first, second = place(variables, clock_slew, data_slew)
        model = lookup(indexes, values, first, second)
        bound = interpolation_bound(indexes, values, first, second) + tolerance_floor
        rows.append((interface(port), port, f"{check} {edge}", clock, model, value, bound))

    for port, clock, side, edge, value, clock_slew, load in figures["output"]:
        number, arc = arc_of(port, clock, ("rising_edge",), side == "min")
        table = f"cell_{edge}"
        if arc is None or table not in arc["tables"]:
            faults.append(f"{port}: the model has no {side} {edge} clock-to-output arc from {clock}")
            continue
        matched.add((port, number, table))
        variables, indexes, values = arc["tables"][table]
        first, second = place(variables, clock_slew, load)
        factor = factors["late" if side == "max" else "early"]
        model = factor * lookup(indexes, values, first, second)
        bound = factor * interpolation_bound(indexes, values, first, second) + tolerance_floor
        rows.append((interface(port), port, f"{side} {edge}", clock, model, value, bound))

    # Arcs of the model that the block does not time as they stand
    left_out = []
    for port, pin in pins.items():
        for number, arc in enumerate(pin["arcs"]):
            check = next((name for name, types in INPUT_TYPES.items() if arc["type"] in types), None)
            for table in arc["tables"]:
                if table not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                if arc["type"] not in ("rising_edge",) and check is None:
                    continue
                if (port, number, table) in matched:
                    continue
                if check and ((port, check) in figures["bounded"] or (port, check) in figures["unchecked"]):
                    left_out.append((interface(port), port, f"{check} {table.split('_')[0]}", arc["related"]))
                    continue
                faults.append(f"{port}: the model's {arc['type']} {table} arc against {arc['related']} "
                              f"has no counterpart in the block")

    for interface_name, port, arc, clock, model, block, bound in rows:
        if abs(model - block) > bound:
            faults.append(f"{port}: {arc} against {clock} is {model:.2f} ps in the model and {block:.2f} ps "
                          f"in the block, {model - block:+.2f} ps, beyond {bound:.2f} ps")
    return rows, left_out, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="table of the worst differences")
    parser.add_argument("--floor", type=float, default=ALLOWANCE_PS,
                        help="allowance beyond the interpolation bound, ps")
    parser.add_argument("pairs", nargs="+", help="VIEW:MODEL.lib:FIGURES.txt:HANDOFF.sdc, VIEW as MODE_CORNER")
    args = parser.parse_args()

    lines = []
    header = (f"{'interface':<18} {'view':<11} {'arcs':>5} {'worst diff':>11} {'at bound':>9} "
              f"{'bound':>7} {'left out':>9}  worst arc")
    lines.append(header)
    failed = 0
    all_faults = []
    for pair in args.pairs:
        view, model_path, figures_path, sdc_path = pair.split(":")
        try:
            rows, left_out, faults = compare(model_path, figures_path, sdc_path, args.floor)
        except (OSError, ValueError, IndexError, KeyError, StopIteration) as error:
            rows, left_out, faults = [], [], [f"cannot compare: {error}"]
        if not rows:
            faults.append("no arc compared")
        for name, _ in INTERFACES + [("other", ())]:
            mine = [row for row in rows if row[0] == name]
            skipped = [row for row in left_out if row[0] == name]
            if not mine and not skipped:
                continue
            if mine:
                worst = max(mine, key=lambda row: abs(row[4] - row[5]))
                closest = max(mine, key=lambda row: abs(row[4] - row[5]) / row[6])
                lines.append(f"{name:<18} {view:<11} {len(mine):>5} {worst[4] - worst[5]:>+11.2f} "
                             f"{abs(closest[4] - closest[5]) / closest[6]:>9.2f} {worst[6]:>7.2f} "
                             f"{len(skipped):>9}  {worst[1]} {worst[2]} ({worst[3]})")
            else:
                lines.append(f"{name:<18} {view:<11} {0:>5} {'-':>11} {'-':>9} {'-':>7} {len(skipped):>9}")
        for fault in faults:
            all_faults.append(f"{view}: {fault}")
        failed += bool(faults)

    lines.append("")
    lines.append("worst diff: model minus block, ps; at bound: largest share of its own bound that any arc "
                 "uses; left out: model arcs that the mode bounds by an exception or does not check")
    for fault in all_faults:
        lines.append(f"FAIL {fault}")
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"compare_views: {verdict}, {len(args.pairs)} models, {len(all_faults)} faults")
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    sys.stdout.write("\n".join(lines[:1] + [line for line in lines[1:] if not line.startswith("FAIL")][:60]) + "\n")
    for fault in all_faults[:20]:
        print(f"FAIL {fault}")
    if len(all_faults) > 20:
        print(f"... {len(all_faults) - 20} more faults in {args.out}")
    print(f"compare_views: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

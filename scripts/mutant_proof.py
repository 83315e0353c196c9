#!/usr/bin/env python3
"""Write the proof copy and the control copy of the decode lane for mutant 27."""

import argparse
import re
import sys
from pathlib import Path

EXPECTED_GATES = 6
EXPECTED_GATED_BLOCKS = 7
SHADOW_CLOCK = "carry_clock"
STUCK_LINE = "shadow_next_type = {shadow_continue_type[2], 1'b1, shadow_continue_type[0]};"
CONTINUING_BRANCH = "if (continue_count > 4'd4) begin"
SBY_DEPTH = 2
SBY_TIMEOUT = 600


def fail(message):
    sys.exit(f"mutant_proof: FAIL, {message}")


def balanced_group(text, start):
    """Return the end index just past the parenthesized group that opens at text[start]."""
    if text[start] != "(":
        fail(f"expected '(' at offset {start}")
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced parentheses")


def gate_ports(body):
    ports = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        end = balanced_group(body, match.end() - 1)
        ports[match.group(1)] = body[match.end():end - 1].strip()
    return ports


def indent(fragment, prefix):
    return "".join(prefix + line if line.strip() else line for line in fragment.splitlines(keepends=True))


# Clock gates written as enables
def gates_as_enables(text):
    gates = []
    for match in re.finditer(r"^([ \t]*)ptd_clock_gate\s+(\w+)\s*(?=\()", text, re.M):
        end = balanced_group(text, match.end())
        close = re.compile(r"\s*;[ \t]*\n?").match(text, end)
        if not close:
            fail(f"no ';' after clock gate {match.group(2)}")
        ports = gate_ports(text[match.end() + 1:end - 1])
        for port in ("clk", "enable", "gated_clk"):
            if port not in ports:
                fail(f"clock gate {match.group(2)} has no .{port}")
        if ports["clk"] != "clk":
            fail(f"clock gate {match.group(2)} is clocked by {ports['clk']}, not clk")
        gates.append((match.start(), close.end(), ports["gated_clk"], ports["enable"]))

    if len(gates) != EXPECTED_GATES:
        fail(f"found {len(gates)} ptd_clock_gate instances, expected {EXPECTED_GATES}")

    for start, end, _, _ in reversed(gates):
        text = text[:start] + text[end:]

    converted = 0
    for _, _, clock, enable in gates:
        pattern = re.compile(r"always\s*@\(\s*posedge\s+" + re.escape(clock) + r"\s*\)")
        text, count = pattern.subn(lambda _: f"always @(posedge clk) if ({enable})", text)
        if count == 0:
            fail(f"no always block on gated clock {clock}")
        converted += count
        leftover = [line.strip() for line in text.splitlines()
                    if re.search(r"\b" + re.escape(clock) + r"\b", line)
                    and not re.match(r"\s*wire\s+" + re.escape(clock) + r"\s*;", line)]
        if leftover:
            fail(f"gated clock {clock} is still used: {leftover[0]}")

    # Six blocks of the lane and the shadow's own register
    if converted != EXPECTED_GATED_BLOCKS:
        fail(f"converted {converted} always blocks on gated clocks, expected {EXPECTED_GATED_BLOCKS}")
    return text, len(gates)


# Shadow insertion
def insert_shadow(text, lane_fragment, core_fragment):
    anchors = list(re.finditer(r"^([ \t]*)wire\s+next_synced\b", text, re.M))
    if len(anchors) != 1:
        fail(f"found {len(anchors)} declarations of next_synced, expected 1")
    anchor = anchors[0]
    text = text[:anchor.start()] + indent(lane_fragment, anchor.group(1)) + "\n" + text[anchor.start():]

    blocks = [match for match in re.finditer(r"^([ \t]*)always\s*@\(\s*posedge\s+(\w+)\s*\)\s*begin\n(.*?)^\1end\b",
                                             text, re.M | re.S)
              if re.search(r"\bcarry_type\s*<=", match.group(3))]
    if len(blocks) != 1:
        fail(f"found {len(blocks)} always blocks that write carry_type, expected 1")
    block = blocks[0]
    if block.group(2) != SHADOW_CLOCK:
        fail(f"carry_type is clocked by {block.group(2)}, the shadow fragment expects {SHADOW_CLOCK}")
    return text[:block.start()] + indent(core_fragment, block.group(1)) + "\n" + text[block.start():]


# Control with the stuck bit also on the continuing path
def control_fragment(lane_fragment):
    lines = lane_fragment.splitlines(keepends=True)
    stuck = [line for line in lines if line.strip() == STUCK_LINE]
    branch = [index for index, line in enumerate(lines) if line.strip() == CONTINUING_BRANCH]
    if len(stuck) != 1 or len(branch) != 1:
        fail(f"the shadow fragment needs one stuck assignment and one continuing branch, "
             f"found {len(stuck)} and {len(branch)}")
    branch_indent = re.match(r"[ \t]*", lines[branch[0]]).group(0)
    lines.insert(branch[0] + 1, branch_indent + "    " + STUCK_LINE + "\n")
    return "".join(lines)


def sby_file(source):
    return (f"[options]\nmode prove\ndepth {SBY_DEPTH}\ntimeout {SBY_TIMEOUT}\n\n"
            "[engines]\nsmtbmc z3\n\n"
            f"[script]\nread_verilog -formal {source}\nprep -top ptd_lane\n\n"
            f"[files]\n{source}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--shadow", required=True)
    parser.add_argument("--core-shadow", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtl = Path(args.rtl).read_text()
    lane_fragment = Path(args.shadow).read_text()
    core_fragment = Path(args.core_shadow).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    header = f"// Generated by scripts/mutant_proof.py from {args.rtl}, {args.shadow} and {args.core_shadow}\n"
    copies = {"proof": lane_fragment, "control": control_fragment(lane_fragment)}
    for name, fragment in copies.items():
        text, gates = gates_as_enables(insert_shadow(rtl, fragment, core_fragment))
        source = f"ptd_lane_{name}.v"
        (out / source).write_text(header + text)
        (out / f"{name}.sby").write_text(sby_file(source))
        print(f"mutant_proof: wrote {out / source} ({gates} clock gates as enables) and {out / name}.sby")


if __name__ == "__main__":
    main()

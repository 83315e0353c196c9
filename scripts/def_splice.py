#!/usr/bin/env python3
"""Puts the routed wiring of the changed nets into the connected layout, whose other nets keep their wires."""
import argparse
import re
import sys


def section(text, name):
    """Start and end of a DEF section's body, between its header line and END line."""
    start = text.index(f"\n{name} ") + 1
    end = text.index(f"\nEND {name}", start)
    return start, end


def net_entries(body):
    """Entries of a NETS section by name, each from its dash to its semicolon."""
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\s*$", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    return entries


def connections(entry):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0]))


def via_entries(text):
    if "\nVIAS " not in text:
        return {}
    start, end = section(text, "VIAS")
    return {match.group(1): match.group(0) for match in re.finditer(r"^    - (\S+) .*?;\s*$", text[start:end], re.M | re.S)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the connected layout, changed nets without wires")
    parser.add_argument("--routed", required=True, help="the router's copy, changed nets routed")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    changed = open(args.nets).read().split()

    # Changed nets
    start, end = section(base, "NETS")
    base_nets = net_entries(base[start:end])
    routed_start, routed_end = section(routed, "NETS")
    routed_nets = net_entries(routed[routed_start:routed_end])
    failures = []
    body = base[start:end]
    for name in changed:
        if name not in base_nets or name not in routed_nets:
            failures.append(f"{name} is missing from the {'connected' if name not in base_nets else 'routed'} layout")
            continue
        if "ROUTED" in base_nets[name]:
            failures.append(f"{name} still has wires in the connected layout")
        if "ROUTED" not in routed_nets[name]:
            failures.append(f"{name} has no wires in the routed copy")
        if connections(base_nets[name]) != connections(routed_nets[name]):
            failures.append(f"{name} joins other pins in the routed copy")
        body = body.replace(base_nets[name], routed_nets[name], 1)

    # Generated vias that the new wires use
    base_vias = via_entries(base)
    added = {}
    for name, entry in via_entries(routed).items():
        if name in base_vias:
            if base_vias[name] != entry:
                failures.append(f"via {name} differs between the layouts")
        elif any(re.search(rf"\s{re.escape(name)}\b", routed_nets[net]) for net in changed if net in routed_nets):
            added[name] = entry
    if failures:
        print("\n".join(f"FAIL {line}" for line in failures))
        sys.exit(1)

    text = base[:start] + body + base[end:]
    if added:
        via_start, via_end = section(text, "VIAS")
        header = text[via_start:text.index("\n", via_start)]
        count = int(header.split()[1]) + len(added)
        text = (text[:via_start] + f"VIAS {count} ;" + text[via_start + len(header):via_end] + "\n"
                + "\n".join(added.values()) + text[via_end:])
    open(args.out, "w").write(text)
    print(f"def_splice: {len(changed)} nets spliced, {len(added)} vias added")


if __name__ == "__main__":
    main()

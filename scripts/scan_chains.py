#!/usr/bin/env python3
"""Traces the scan chains of a flat gate netlist and checks them against the scan rules."""

import argparse
import fnmatch
import json
import os
import re
import sys

CHAIN_COUNT = 32
MAX_LENGTH = 500
FUNCTIONAL_CLOCKS = ("clk_core", "clk_rx")
LAUNCH_DOMAIN = "clk_rx"
CAPTURE_DOMAIN = "clk_core"
PROGRAMMING = {0: "*u_occ_rx*prog*", 1: "*u_occ_core*prog*"}
FIRST_STAGE = "*sync*stage1*"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def base_name(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def kind_of(master):
    base = base_name(master)
    if re.match(r"SDF[HL]x", base):
        return "scan"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"D[HL]Lx", base):
        return "latch"
    if base.startswith("ICG"):
        return "gate"
    return "other"


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.port_bits = {}
        self.alias = {}
        self._read(path)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _tokens(self, text):
        for match in TOKEN.finditer(text):
            escaped, word, number, other = match.groups()
            if escaped:
                yield escaped
            elif word:
                yield word
            elif number:
                yield number
            elif other:
                yield other

    def _read(self, path):
        with open(path) as handle:
            tokens = list(self._tokens(handle.read()))
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token in ("module", "endmodule") and not current:
                continue
            else:
                current.append(token)

        connections = []
        for words in statements[1:]:
            if not words:
                continue
            head = words[0]
            if head in ("input", "output", "inout"):
                self._ports(head, words[1:])
            elif head in ("wire", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                split = words.index("=")
                left = self._bits(words[1:split])
                right = self._bits(words[split + 1:])
                for target, source in zip(left, right):
                    connections.append((target, source))
            elif len(words) > 2 and words[2] == "(":
                self._instance(words)

        for target, source in connections:
            self.alias[self.find(target)] = self.find(source)
        self._index()

    def _ports(self, direction, words):
        width = None
        names = []
        position = 0
        while position < len(words):
            word = words[position]
            if word == "[":
                high, low = int(words[position + 1]), int(words[position + 3])
                width = (high, low)
                position += 5
                continue
            if word != ",":
                names.append(word)
            position += 1
        for name in names:
            if width:
                high, low = width
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    self.port_bits[f"{name}[{bit}]"] = direction
            else:
                self.port_bits[name] = direction

    def _bits(self, words):
        bits = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            if position + 3 < len(words) and words[position + 1] == "[" and words[position + 3] == "]":
                bits.append(f"{word}[{words[position + 2]}]")
                position += 4
                continue
            bits.append(word)
            position += 1
        return bits

    def _instance(self, words):
        master, name = words[0], plain(words[1])
        pins = {}
        position = 3
        while position < len(words):
            if words[position] == "." :
                pin = words[position + 1]
                depth = 0
                start = position + 2
                end = start
                while end < len(words):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self._bits(words[start + 1:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    pins[pin] = tuple(bits)
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, pins)

    def _index(self):
        for port, direction in self.port_bits.items():
            net = self.find(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                nets = net if isinstance(net, tuple) else (net,)
                for bit in nets:
                    bit = self.find(bit)
                    if pin in OUTPUT_PINS:
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return self.find(net) if isinstance(net, str) else None

    def kind(self, instance):
        return kind_of(self.instances[instance][0])


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.roots = {}
        self.errors = []

    # Clock domain, traced back through the clock tree to the OCC root
    def clock_root(self, net):
        netlist = self.netlist
        seen = []
        while net not in self.roots:
            seen.append(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                root = ("undriven", net)
                break
            instance, pin = driver
            if instance == "port":
                root = ("port", pin)
                break
            kind = netlist.kind(instance)
            if kind in ("buffer", "inverter"):
                net = netlist.pin_net(instance, "A")
            elif kind == "gate":
                net = netlist.pin_net(instance, "CLK")
            else:
                root = ("cell", instance)
                break
            if net is None or net in seen:
                root = ("undriven", seen[-1])
                break
        else:
            root = self.roots[net]
        for visited in seen:
            self.roots[visited] = root
        return root

    def source_port(self, net):
        netlist = self.netlist
        for _ in range(64):
            driver = netlist.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "port":
                return pin
            if netlist.kind(instance) not in ("buffer", "inverter"):
                return None
            net = netlist.pin_net(instance, "A")
        return None

    def domain(self, instance):
        net = self.netlist.pin_net(instance, "CLK")
        if net is None:
            return "unclocked", None
        kind, name = self.clock_root(net)
        if kind == "port":
            return f"{name} without OCC", None
        if kind != "cell":
            return "unclocked", None
        pins = self.netlist.instances[name][1]
        found = set()
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or not isinstance(net, str):
                continue
            port = self.source_port(self.netlist.find(net))
            if port in FUNCTIONAL_CLOCKS:
                found.add(port)
        if len(found) != 1:
            return "unknown", name
        return found.pop(), name

    # Scan loads reached from a net through buffers, inverters and latches
    def scan_loads(self, net):
        netlist = self.netlist
        found = []
        stack = [(net, 0, [], 0)]
        visited = set()
        while stack:
            net, inversions, latches, cells = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in netlist.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append((("port", pin), inversions, latches, cells))
                    continue
                kind = netlist.kind(instance)
                if kind == "scan" and pin == "SI":
                    found.append((("flop", instance), inversions, latches, cells))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = netlist.pin_net(instance, "Y")
                    if output is not None:
                        stack.append((output, inversions + (kind == "inverter"), latches, cells + 1))
                elif kind == "latch" and pin == "D":
                    output = netlist.pin_net(instance, "Q")
                    if output is not None:
                        stack.append((output, inversions, latches + [instance], cells + 1))
        return found

    def trace(self, chain):
        netlist = self.netlist
        port = f"scan_in[{chain}]"
        record = {"chain": chain, "flops": [], "state_polarity": [], "domains": [], "latches": [],
                  "link_cells": 0, "complete": False, "end": None}
        if port not in netlist.port_bits:
            self.errors.append(f"chain {chain}: no port {port}")
            return record
        net = netlist.find(port)
        inversions = 0
        last = port
        seen = set()
        while True:
            loads = self.scan_loads(net)
            if not loads:
                self.errors.append(f"chain {chain} stops after {last}: no scan input or scan_out is reached")
                break
            if len(loads) > 1:
                names = ", ".join(target[1] for target, _, _, _ in loads[:4])
                self.errors.append(f"chain {chain} branches after {last} into {names}")
                break
            (kind, target), link_inversions, latches, cells = loads[0]
            inversions += link_inversions
            record["link_cells"] += cells
            for latch in latches:
                record["latches"].append({"name": latch, "after": len(record["flops"]),
                                          "domain": self.domain(latch)[0]})
            if kind == "port":
                record["end"] = target
                if target == f"scan_out[{chain}]":
                    record["complete"] = True
                else:
                    self.errors.append(f"chain {chain} ends at {target} instead of scan_out[{chain}]")
                break
            if target in seen:
                self.errors.append(f"chain {chain} loops back to {target}")
                break
            seen.add(target)
            record["flops"].append(target)
            record["state_polarity"].append(inversions % 2)
            record["domains"].append(self.domain(target)[0])
            inversions += 1
            last = target
            net = netlist.pin_net(target, "QN")
            if net is None:
                self.errors.append(f"chain {chain} stops at {target}: QN is unconnected")
                break
        record["polarity"] = inversions % 2
        return record


def check(netlist, tracer, chains):
    errors = tracer.errors
    scan_flops = sorted(name for name, (master, _) in netlist.instances.items() if kind_of(master) == "scan")
    complete = [record for record in chains if record["complete"]]

    # Count, lengths and membership
    if len(complete) != CHAIN_COUNT:
        errors.append(f"{len(complete)} chains reach their scan_out, {CHAIN_COUNT} expected")
    lengths = [len(record["flops"]) for record in complete]
    for record in chains:
        if len(record["flops"]) > MAX_LENGTH:
            errors.append(f"chain {record['chain']} holds {len(record['flops'])} flops, more than {MAX_LENGTH}")
    if lengths and max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths range from {min(lengths)} to {max(lengths)}")
    owner = {}
    for record in chains:
        for flop in record["flops"]:
            if flop in owner:
                errors.append(f"{flop} is on chain {owner[flop]} and chain {record['chain']}")
            owner.setdefault(flop, record["chain"])
    missing = [flop for flop in scan_flops if flop not in owner]
    for flop in missing[:10]:
        errors.append(f"{flop} is on no chain")
    if len(missing) > 10:
        errors.append(f"{len(missing) - 10} more scan flops are on no chain")

    # Domains and lockup latches
    for record in chains:
        chain, domains = record["chain"], record["domains"]
        if not domains:
            continue
        if chain == 0:
            switch = next((index for index, domain in enumerate(domains) if domain != LAUNCH_DOMAIN), len(domains))
            if switch == 0:
                errors.append(f"chain 0 starts with a {domains[0]} flop, not {LAUNCH_DOMAIN}")
            wrong = [record["flops"][index] for index in range(switch, len(domains))
                     if domains[index] != CAPTURE_DOMAIN]
            for flop in wrong[:5]:
                errors.append(f"chain 0 holds {flop} ({domains[record['flops'].index(flop)]}) "
                              f"after its {LAUNCH_DOMAIN} flops")
            latches = record["latches"]
            if switch < len(domains):
                if len(latches) != 1:
                    errors.append(f"chain 0 passes {len(latches)} lockup latches, 1 expected")
                elif latches[0]["after"] != switch:
                    errors.append(f"chain 0 lockup latch {latches[0]['name']} is after flop {latches[0]['after']}, "
                                  f"the domain changes after flop {switch}")
                elif latches[0]["domain"] != LAUNCH_DOMAIN:
                    errors.append(f"chain 0 lockup latch {latches[0]['name']} is clocked by "
                                  f"{latches[0]['domain']}, not {LAUNCH_DOMAIN}")
        else:
            if set(domains) != {CAPTURE_DOMAIN}:
                counts = {domain: domains.count(domain) for domain in sorted(set(domains))}
                errors.append(f"chain {chain} mixes domains: {counts}")
            for latch in record["latches"]:
                errors.append(f"chain {chain} passes latch {latch['name']}")

    # Tails and heads
    for record in complete:
        tail = record["flops"][-1] if record["flops"] else None
        if tail and fnmatch.fnmatchcase(tail, FIRST_STAGE):
            errors.append(f"chain {record['chain']} ends on synchronizer first stage {tail}")
    by_chain = {record["chain"]: record for record in chains}
    for chain, pattern in PROGRAMMING.items():
        expected = sorted(flop for flop in scan_flops if fnmatch.fnmatchcase(flop, pattern))
        head = by_chain.get(chain, {"flops": []})["flops"][:len(expected)]
        if not expected:
            errors.append(f"no programming flops match {pattern}")
        elif head != expected:
            errors.append(f"chain {chain} starts with {', '.join(head) or 'nothing'}, "
                          f"not the programming flops {', '.join(expected)}")
    return scan_flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--table", help="chain table for the testbenches")
    parser.add_argument("--json", help="full trace with every flop")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        print(f"scan_chains: FAIL (no netlist {arguments.netlist})")
        return 1
    netlist = Netlist(arguments.netlist)
    tracer = Tracer(netlist)
    ports = sorted(int(port[8:-1]) for port in netlist.port_bits if port.startswith("scan_in["))
    chains = [tracer.trace(chain) for chain in ports]
    scan_flops = check(netlist, tracer, chains)

    roots = {}
    for flop in scan_flops:
        domain, root = tracer.domain(flop)
        key = f"{root or 'no root'} ({domain})"
        roots[key] = roots.get(key, 0) + 1

    # Table
    rows = []
    for record in chains:
        flops = record["flops"]
        rows.append({
            "chain": record["chain"],
            "length": len(flops),
            "polarity": record["polarity"],
            "head_polarity": (record["state_polarity"] + [0, 0])[:2],
            "first": flops[0] if flops else "-",
            "last": flops[-1] if flops else "-",
            "latches": len(record["latches"]),
            "link_cells": record["link_cells"],
            "domains": {domain: record["domains"].count(domain) for domain in sorted(set(record["domains"]))},
        })
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("# chain length polarity head0 head1 first last\n")
            for row in rows:
                handle.write(f"{row['chain']} {row['length']} {row['polarity']} {row['head_polarity'][0]} "
                             f"{row['head_polarity'][1]} {row['first']} {row['last']}\n")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"netlist": arguments.netlist, "scan_flops": len(scan_flops), "chains": rows,
                       "flops": {record["chain"]: record["flops"] for record in chains},
                       "roots": roots,
                       "errors": tracer.errors}, handle, indent=1)

    lengths = [row["length"] for row in rows]
    print(f"scan_chains: {arguments.netlist}")
    print(f"scan_chains: {len(rows)} chains, {len(scan_flops)} scan flops, lengths {min(lengths, default=0)} "
          f"to {max(lengths, default=0)}")
    print("scan_chains: clock roots " + ", ".join(f"{root} {count} flops" for root, count in sorted(roots.items())))
    for row in rows:
        domains = ", ".join(f"{count} {domain}" for domain, count in row["domains"].items())
        print(f"chain {row['chain']:2d}  length {row['length']:3d}  polarity {'inverted' if row['polarity'] else 'direct'}"
              f"  latches {row['latches']}  link cells {row['link_cells']:3d}  {domains}  {row['first']} .. {row['last']}")
    for error in tracer.errors:
        print(f"scan_chains: FAIL: {error}")
    if tracer.errors:
        count = len(tracer.errors)
        print(f"scan_chains: FAIL ({count} {'error' if count == 1 else 'errors'})")
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Finds the registers whose next state differs between two gate netlists, and the logic behind the change."""

import argparse
import collections
import glob
import gzip
import hashlib
import os
import re
import sys
import time

LIBERTY_FILES = [f"asap7sc7p5t_{family}_{threshold}_SS_nldm_*.lib.gz"
                 for family in ("INVBUF", "SIMPLE", "AO", "OA")
                 for threshold in ("LVT", "RVT", "SLVT")] + ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]
MACROS = ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")

# Half the patterns are uniform. The other half come in blocks of 128 in which
# every bus leans towards ones or zeros by a chance drawn for that block and
# bus. Uniform patterns almost never carry into the upper bits of a counter or
# meet a wide compare, and a single lean for all leaves of a block fails once
# the condition needs some buses high and others low.
BLOCK = 128
LEANS = [(1, 32), (1, 8), (1, 2), (7, 8), (31, 32)]
BIT_INDEX = re.compile(r"\[\d+\]")

TAP_LIST = 5
READER_LIST = 8
CONE_LIST = 200


class NetlistError(Exception):
    pass


Gate = collections.namedtuple("Gate", "instance cell pin output function inputs input_pins")


# Liberty
LIBERTY_TOKEN = re.compile(r'"[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/|//[^\n]*|[{}();:,]|\\|[^\s{}();:,"\\]+', re.S)
LIBERTY_TABLE = re.compile(r"\b(?:values|index_[123])\s*\([^()]*\)\s*;")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()

    # Drop the delay and power tables before tokenizing, because they are most of the text and hold no logic
    text = LIBERTY_TABLE.sub(" ", text)
    root = Group("file", [])
    stack = [root]
    statement = []
    for token in LIBERTY_TOKEN.findall(text):
        if token == "\\" or token.startswith(("/*", "//")):
            continue
        if token == "{":
            arguments = [unquote(word) for word in statement[2:-1] if word != ","]
            group = Group(statement[0] if statement else "", arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            statement = []
        elif token in (";", "}"):
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1].attributes[statement[0]] = unquote(" ".join(statement[2:]))
            statement = []
            if token == "}":
                if len(stack) == 1:
                    raise NetlistError(f"{path}: unbalanced braces")
                stack.pop()
        else:
            statement.append(token)
    return root


# Boolean functions
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


class Expression:
    """Recursive descent over a Liberty function: ! and ' bind tightest, then AND, XOR, OR."""

    def __init__(self, text, where):
        self.where = where
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{where}: cannot read function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.pins = []
        self.source = self.parse_or()
        if self.position != len(self.tokens):
            raise NetlistError(f"{where}: trailing text in function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            term = "~" + self.parse_not()
        else:
            term = self.parse_primary()
        while self.peek() == "'":
            self.take()
            term = "~" + term
        return term

    def parse_primary(self):
        token = self.take()
        if token == "(":
            term = self.parse_or()
            if self.take() != ")":
                raise NetlistError(f"{self.where}: unbalanced parentheses")
            return term
        if token == "1":
            return "MASK"
        if token == "0":
            return "0"
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            raise NetlistError(f"{self.where}: unexpected '{token}' in function")
        if token not in self.pins:
            self.pins.append(token)
        return f"p{self.pins.index(token)}"

    def compile(self, mask):
        arguments = ", ".join(f"p{index}" for index in range(len(self.pins)))
        return eval(f"lambda {arguments}: ({self.source}) & MASK", {"MASK": mask})


# Cell models
class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind            # logic, flop, latch, clock_gate or macro
        self.directions = {}        # pin or bus -> input, output, inout
        self.widths = {}            # bus -> (from, to)
        self.functions = {}         # output pin -> Liberty function text
        self.data_pin = None
        self.next_state = None


def build_cell(group, types):
    sequential = group.find("ff") or group.find("latch") or group.find("statetable")
    if "clock_gating_integrated_cell" in group.attributes:
        kind = "clock_gate"
    elif group.find("ff"):
        kind = "flop"
    elif sequential:
        kind = "latch"
    elif group.find("memory") or group.arguments[0] in MACROS:
        kind = "macro"
    else:
        kind = "logic"
    cell = Cell(group.arguments[0], kind)

    for pin in group.find("pin") + group.find("bus"):
        name = pin.arguments[0]
        direction = pin.attributes.get("direction", "")
        if direction not in ("input", "output", "inout"):
            continue
        cell.directions[name] = direction
        if pin.kind == "bus":
            bus_type = types.get(pin.attributes.get("bus_type"))
            if bus_type is None:
                raise NetlistError(f"bus {cell.name}/{name} has no known bus_type")
            cell.widths[name] = bus_type
        if direction == "output" and "function" in pin.attributes:
            cell.functions[name] = pin.attributes["function"]
        if pin.attributes.get("clock_gate_enable_pin") == "true":
            cell.data_pin = name

    if kind == "flop":
        cell.next_state = group.find("ff")[0].attributes.get("next_state")
        cell.data_pin = "D" if "D" in cell.directions else None
    elif kind == "latch" and group.find("latch"):
        data = group.find("latch")[0].attributes.get("data_in", "")
        cell.data_pin = data if data in cell.directions else None
    return cell


def bus_types(library):
    types = {}
    for group in library.find("type"):
        try:
            types[group.arguments[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
        except (KeyError, ValueError):
            pass
    return types


def load_cells(directory):
    paths = []
    for pattern in LIBERTY_FILES + [f"{macro}.lib" for macro in MACROS]:
        found = sorted(glob.glob(os.path.join(directory, pattern)))
        if not found:
            raise NetlistError(f"no Liberty file {pattern} in {directory}")
        paths += found

    cells = {}
    for path in paths:
        for library in read_liberty(path).find("library"):
            types = bus_types(library)
            for group in library.find("cell"):
                cell = build_cell(group, types)
                cells.setdefault(cell.name, cell)
    return cells, paths


def check_scan_flop(cell):
    """The flop's next state with SE low must follow D alone, else D is not its functional input."""
    expression = Expression(cell.next_state, cell.name)
    function = expression.compile(1)
    follows = set()
    for row in range(1 << len(expression.pins)):
        values = [(row >> index) & 1 for index in range(len(expression.pins))]
        if any(value and pin in ("SE", "SCE", "TE") for value, pin in zip(values, expression.pins)):
            continue
        data = values[expression.pins.index("D")] if "D" in expression.pins else None
        follows.add((data, function(*values)))
    if not (follows <= {(0, 0), (1, 1)} or follows <= {(0, 1), (1, 0)}):
        raise NetlistError(f"{cell.name}: next state '{cell.next_state}' does not follow D "
                           "in functional mode")


# Verilog netlist
VERILOG_TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[^\s\w]")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor",
                "supply0", "supply1", "tri0", "tri1"}
TIED = {"supply0": 0, "tri0": 0, "supply1": 1, "tri1": 1}


def constant_bits(literal):
    size, _, value = literal.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    bits = []
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        if "x" in digits or "z" in digits:
            bits = ["x"] * width
        else:
            number = int(digits)
            bits = [str((number >> index) & 1) for index in range(width)][::-1]
        return [f"1'b{bit}" for bit in bits]
    for digit in digits:
        if digit in "xz?":
            bits += ["x"] * step
        else:
            bits += list(format(int(digit, 16), f"0{step}b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.net_index = {}
        self.net_names = []
        self.drivers = []           # per net: (instance, cell, pin) or None
        self.gates = []
        self.gate_of_net = {}       # output net -> position in gates
        self.expressions = {}       # (cell, pin) -> Expression
        self.leaves = []            # (net, leaf name)
        self.states = {}            # instance -> (cell, kind, data net)
        self.constants = {}         # net -> 0 or 1
        self.ranges = {}
        self.ports = {}             # port bit -> direction
        self.physical = 0
        self.cell_counts = {}
        self.read()

    # Nets
    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.drivers.append(None)
        return index

    def drive(self, name, instance, cell, pin):
        index = self.net(name)
        if self.drivers[index] is not None:
            other = self.drivers[index]
            raise NetlistError(f"{self.path}: net {name} has two drivers, "
                               f"{other[0]}/{other[2]} and {instance}/{pin}")
        self.drivers[index] = (instance, cell, pin)
        return index

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        step = -1 if span[0] >= span[1] else 1
        return [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]

    # Parsing
    def read(self):
        with open(self.path) as handle:
            text = COMMENT.sub(" ", handle.read())
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        modules = 0

        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{self.path}: more than one module; only flat netlists are read")
                self.skip_to(";")
            elif word == "endmodule":
                continue
            elif word in DECLARATIONS:
                self.declaration(word)
            elif word == "assign":
                self.assignment()
            else:
                self.instance(word)
        del self.tokens

        for port, direction in self.ports.items():
            if direction in ("input", "inout"):
                self.drive(port, "", "port", port)
                self.leaves.append((self.net_index[port], port))

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.take()
        if found != token:
            raise NetlistError(f"{self.path}: expected '{token}', found '{found}' near token {self.position}")

    def skip_to(self, token):
        while self.take() != token:
            pass

    def name(self):
        word = self.take()
        return word[1:] if word.startswith("\\") else word

    def declaration(self, kind):
        span = None
        while self.peek() in ("signed", "wire", "reg"):
            self.take()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.expect(":")
            low = int(self.take())
            self.expect("]")
            span = (high, low)
        while True:
            name = self.name()
            if span:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in self.bits(name):
                    self.ports[bit] = kind
            if kind in TIED:
                for bit in self.bits(name):
                    index = self.drive(bit, "", kind, bit)
                    self.constants[index] = TIED[kind]
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: cannot read the declaration of {name}")

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if re.fullmatch(r"\d+", self.peek() or "") and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.expect("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.expect("}")
            return bits
        if token == ")":
            return []
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() != "[":
            return self.bits(name)
        self.take()
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.expect("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def assignment(self):
        targets = self.expression()
        self.expect("=")
        sources = self.expression()
        self.expect(";")
        if len(targets) != len(sources):
            raise NetlistError(f"{self.path}: assign of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            instance = f"assign {target}"
            output = self.drive(target, instance, "assign", "Y")
            self.gate_of_net[output] = len(self.gates)
            self.gates.append(Gate(instance, "assign", "Y", output, "A", [self.source(source)], ["A"]))

    def source(self, name):
        """Net index for a name read by a pin, with literal constants made into tied nets."""
        index = self.net(name)
        if name in ("1'b0", "1'b1"):
            self.constants[index] = int(name[-1])
            self.drivers[index] = ("", "constant", name)
        return index

    def instance(self, cell_name):
        if self.peek() == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        instance = self.name()
        self.expect("(")
        connections = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"{self.path}: {instance} connects pins by position")
            pin = self.name()
            self.expect("(")
            connections[pin] = self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.cell_counts[cell_name] = self.cell_counts.get(cell_name, 0) + 1

        cell = self.cells.get(cell_name)
        if cell is None:
            # Decap, filler and tap cells have no signal pins and no Liberty model here
            if not any(connections.values()):
                self.physical += 1
                return
            raise NetlistError(f"{self.path}: no Liberty model for {cell_name} ({instance})")
        for pin in connections:
            if pin not in cell.directions:
                raise NetlistError(f"{self.path}: {instance} connects {pin}, which {cell_name} does not have")

        if cell.kind == "logic":
            for pin, function in cell.functions.items():
                bits = connections.get(pin)
                if not bits:
                    continue
                if len(bits) != 1:
                    raise NetlistError(f"{self.path}: {instance}/{pin} connects {len(bits)} bits")
                expression = self.expressions.get((cell_name, pin))
                if expression is None:
                    expression = Expression(function, f"{cell_name}/{pin}")
                    self.expressions[cell_name, pin] = expression
                inputs = [self.pin_net(instance, connections, name) for name in expression.pins]
                output = self.drive(bits[0], instance, cell_name, pin)
                self.gate_of_net[output] = len(self.gates)
                self.gates.append(Gate(instance, cell_name, pin, output, function, inputs, expression.pins))
            for pin, direction in cell.directions.items():
                if direction == "output" and pin not in cell.functions and connections.get(pin):
                    raise NetlistError(f"{self.path}: {cell_name}/{pin} has no function ({instance})")
            return

        # Sequential cells, clock gates and macros are leaves
        for pin, direction in cell.directions.items():
            if direction == "input" or not connections.get(pin):
                continue
            bits = connections[pin]
            if pin in cell.widths:
                first, last = cell.widths[pin]
                width = abs(first - last) + 1
                if len(bits) != width:
                    raise NetlistError(f"{self.path}: {instance}/{pin} connects {len(bits)} bits of {width}")
                step = -1 if first >= last else 1
                names = [f"{pin}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names = [pin]
            for bit_name, net_name in zip(names, bits):
                index = self.drive(net_name, instance, cell_name, bit_name)
                self.leaves.append((index, f"{instance}/{bit_name}"))
        if cell.kind != "macro":
            if cell.data_pin is None:
                raise NetlistError(f"{self.path}: cannot tell the data pin of {cell_name} ({instance})")
            self.states[instance] = (cell_name, cell.kind, self.pin_net(instance, connections, cell.data_pin))

    def pin_net(self, instance, connections, pin):
        bits = connections.get(pin)
        if not bits:
            return self.net(f"{instance}/{pin} (unconnected)")
        if len(bits) != 1:
            raise NetlistError(f"{self.path}: {instance}/{pin} connects {len(bits)} bits")
        return self.source(bits[0])


# Simulation
class Patterns:
    def __init__(self, count, seed, uniform):
        self.count = count
        self.seed = seed
        self.mask = (1 << count) - 1
        self.size = (count + 7) // 8
        self.uniform = count if uniform else count // 2
        self.uniform_mask = (1 << self.uniform) - 1
        self.blocks = [(start, min(start + BLOCK, count)) for start in range(self.uniform, count, BLOCK)]
        self.draws = max(denominator.bit_length() - 1 for _, denominator in LEANS)
        self.stems = {}

    def lean_masks(self, stem):
        masks = self.stems.get(stem)
        if masks is None:
            choices = hashlib.shake_256(f"{self.seed}/lean/{stem}".encode()).digest(len(self.blocks) or 1)
            masks = [0] * len(LEANS)
            for number, (start, end) in enumerate(self.blocks):
                masks[choices[number] % len(LEANS)] |= ((1 << end) - 1) ^ ((1 << start) - 1)
            self.stems[stem] = masks
        return masks

    def word(self, name):
        stream = hashlib.shake_256(f"{self.seed}/{name}".encode()).digest(self.size * self.draws)
        draws = [int.from_bytes(stream[index * self.size:(index + 1) * self.size], "little")
                 for index in range(self.draws)]
        word = draws[0] & self.uniform_mask
        if not self.blocks:
            return word
        ones = zeros = draws[0]
        chains = {}
        for depth in range(1, self.draws + 1):
            if depth > 1:
                ones |= draws[depth - 1]
                zeros &= draws[depth - 1]
            chains[depth] = (ones, zeros)
        for (numerator, denominator), mask in zip(LEANS, self.lean_masks(BIT_INDEX.sub("", name))):
            ones, zeros = chains[denominator.bit_length() - 1]
            word |= (ones if numerator > 1 else zeros) & mask
        return word & self.mask

    def split(self, value):
        """Ones of a signature in the uniform and in the leaning patterns."""
        return (value & self.uniform_mask).bit_count(), (value >> self.uniform).bit_count()

    def describe(self):
        if not self.blocks:
            return f"{self.count} (seed {self.seed}, uniform)"
        chances = ", ".join(f"{numerator}/{denominator}" for numerator, denominator in LEANS)
        return (f"{self.count} (seed {self.seed}): {self.uniform} uniform, {self.count - self.uniform} "
                f"in blocks of {BLOCK} where each bus leans to a one chance of {chances}")


class Simulation:
    def __init__(self, netlist, patterns):
        self.mask = patterns.mask
        size = len(netlist.net_names)
        self.values = [None] * size
        self.unresolved = bytearray(size)

        # Leaves and constants
        for index, name in netlist.leaves:
            self.values[index] = patterns.word(name)
        for index, value in netlist.constants.items():
            self.values[index] = self.mask if value else 0
        for index in [index for index in range(size) if netlist.drivers[index] is None]:
            self.values[index] = patterns.word("unresolved/" + netlist.net_names[index])
            self.unresolved[index] = 1

        # Levelize
        readers = [[] for _ in range(size)]
        waiting = []
        for number, gate in enumerate(netlist.gates):
            pending = 0
            for index in set(gate.inputs):
                if index in netlist.gate_of_net:
                    readers[index].append(number)
                    pending += 1
            waiting.append(pending)
        ready = [number for number, pending in enumerate(waiting) if pending == 0]

        # Evaluate
        functions = {}
        self.order = []
        while ready:
            number = ready.pop()
            self.order.append(number)
            gate = netlist.gates[number]
            function = functions.get(gate.function)
            if function is None:
                function = functions[gate.function] = Expression(gate.function, gate.cell).compile(self.mask)
            self.values[gate.output] = function(*[self.values[index] for index in gate.inputs])
            self.unresolved[gate.output] = any(self.unresolved[index] for index in gate.inputs)
            for reader in readers[gate.output]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(self.order) != len(netlist.gates):
            stuck = [netlist.gates[number].instance for number, pending in enumerate(waiting) if pending][:5]
            raise NetlistError(f"{netlist.path}: combinational loop through {', '.join(stuck)}")
        self.evaluated = len(self.order)

    def signature(self, index):
        return self.values[index]

    def key(self, index):
        """Signature up to polarity, so a net and its complement share an entry."""
        value = self.values[index]
        return value ^ self.mask if value & 1 else value


def index_signatures(simulation, wanted=None):
    table = {}
    for index, value in enumerate(simulation.values):
        if value is None or simulation.unresolved[index]:
            continue
        key = simulation.key(index)
        if wanted is None or key in wanted:
            table.setdefault(key, []).append(index)
    return table


# Reporting
def describe(netlist, simulation):
    counts = {}
    for cell, kind, _ in netlist.states.values():
        counts[kind] = counts.get(kind, 0) + 1
    cells = sum(netlist.cell_counts.values()) - netlist.physical
    return (f"{netlist.path}: {cells} cells ({netlist.physical} without signal pins), "
            f"{counts.get('flop', 0)} registers, {counts.get('latch', 0)} latches, "
            f"{counts.get('clock_gate', 0)} clock gates, {len(netlist.leaves)} leaves, "
            f"{simulation.evaluated} gates evaluated")


def driver_text(netlist, index):
    driver = netlist.drivers[index]
    if driver is None:
        return "no driver"
    instance, cell, pin = driver
    if cell == "port":
        return "input port"
    if cell in ("constant",) + tuple(TIED):
        return cell
    return f"{cell} {instance}/{pin}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def is_source(netlist, index):
    driver = netlist.drivers[index]
    return driver is not None and (driver[1] == "port" or driver[0] in netlist.states)


def constant_note(simulation, index):
    ones = simulation.signature(index).bit_count()
    if ones == 0 or ones == simulation.mask.bit_length():
        return "  (constant over all patterns)"
    return ""


def polarity(simulation, index, reference, other):
    return "complemented" if simulation.signature(index) != reference.signature(other) else "true"


def unresolved_points(netlist, simulation, names):
    return [name for name in names if simulation.unresolved[netlist.states[name][2]]]


def load(path, cells, patterns, label):
    start = time.time()
    netlist = Netlist(path, cells)
    parsed = time.time()
    simulation = Simulation(netlist, patterns)
    print(f"{label} {describe(netlist, simulation)}")
    print(f"{label} read in {parsed - start:.1f} s, simulated in {time.time() - parsed:.1f} s")
    used = {cell for cell, _, _ in netlist.states.values()}
    for name in used:
        if cells[name].kind == "flop":
            check_scan_flop(cells[name])
    return netlist, simulation


def header(patterns, paths):
    print(f"patterns: {patterns.describe()}")
    print("equal signatures are evidence from random simulation, not a proof of equivalence")
    print(f"cell functions from {len(paths)} Liberty files in {os.path.dirname(paths[0])}")


def compare(arguments, cells, paths, patterns):
    header(patterns, paths)
    old, old_simulation = load(arguments.old, cells, patterns, "OLD")
    new, new_simulation = load(arguments.new, cells, patterns, "NEW")

    # Next-state signatures
    shared = sorted(set(old.states) & set(new.states), key=natural)
    only_old = sorted(set(old.states) - set(new.states), key=natural)
    only_new = sorted(set(new.states) - set(old.states), key=natural)
    changed = {}
    for name in shared:
        before = old_simulation.signature(old.states[name][2])
        after = new_simulation.signature(new.states[name][2])
        if before != after:
            changed[name] = patterns.split(before ^ after)

    print()
    print(f"state elements compared: {len(shared)}; next state differs for {len(changed)}")
    for name, (uniform, leaning) in changed.items():
        cell, kind, _ = new.states[name]
        print(f"  {name}  ({kind} {cell}; separated by {uniform} uniform and {leaning} leaning patterns)")
    for label, netlist, names in (("only in OLD", old, only_old), ("only in NEW", new, only_new)):
        print(f"{label}: {len(names)}")
        for name in names:
            print(f"  {name}  ({netlist.states[name][0]})")
    for label, netlist, simulation in (("OLD", old, old_simulation), ("NEW", new, new_simulation)):
        tainted = unresolved_points(netlist, simulation, netlist.states)
        if tainted:
            print(f"{label}: {len(tainted)} next states read an undriven net, such as {tainted[0]}")

    # Changed cone, walked back from the changed registers to nets that OLD already has
    old_table = index_signatures(old_simulation)
    cone = {}
    taps = {}
    sources = []
    frontier = [new.states[name][2] for name in changed]
    seen = set()
    while frontier:
        index = frontier.pop()
        if index in seen:
            continue
        seen.add(index)
        key = new_simulation.key(index)
        if key in old_table:
            taps[index] = old_table[key]
        elif index in new.gate_of_net:
            number = new.gate_of_net[index]
            cone[number] = new.gates[number]
            frontier.extend(new.gates[number].inputs)
        else:
            sources.append(index)

    rank = {number: position for position, number in enumerate(new_simulation.order)}
    print()
    print(f"changed cone in NEW: {len(cone)} gates whose output matches no OLD net, inputs first")
    for number in sorted(cone, key=rank.get)[:CONE_LIST]:
        gate = cone[number]
        reads = " ".join(f"{pin}={new.net_names[index]}" for pin, index in zip(gate.input_pins, gate.inputs))
        print(f"  {gate.cell} {gate.instance}: {gate.pin}={new.net_names[gate.output]} {reads}"
              f"{constant_note(new_simulation, gate.output)}")
    if len(cone) > CONE_LIST:
        print(f"  ... {len(cone) - CONE_LIST} more")
    for index in sources:
        print(f"  new source {new.net_names[index]} ({driver_text(new, index)}) matches no OLD net")

    # Other bits of the changed buses that read the cone but that no pattern separated
    touched = bytearray(len(new.net_names))
    for gate in cone.values():
        touched[gate.output] = 1
    for number in new_simulation.order:
        gate = new.gates[number]
        if not touched[gate.output] and any(touched[index] for index in gate.inputs):
            touched[gate.output] = 1
    buses = {BIT_INDEX.sub("", name) for name in changed}
    readers = [name for name in shared if name not in changed and touched[new.states[name][2]]]
    siblings = [name for name in readers if BIT_INDEX.sub("", name) in buses]
    print(f"state elements with equal signatures that read the changed cone: {len(readers)}, "
          f"{len(siblings)} of them bits of a changed bus")
    for name in siblings:
        print(f"  {name}  (not separated, check with more patterns or another seed)")

    # Tap points
    final = final_simulation = None
    if arguments.final:
        final, final_simulation = load(arguments.final, cells, patterns, "FINAL")
        final_table = index_signatures(final_simulation, {new_simulation.key(index) for index in taps})
    pins = {}
    for gate in cone.values():
        for pin, index in zip(gate.input_pins, gate.inputs):
            pins.setdefault(index, []).append(f"{gate.instance}/{pin}")
    for name in changed:
        pins.setdefault(new.states[name][2], []).append(f"{name}/{new.cells[new.states[name][0]].data_pin}")

    print()
    print(f"tap points: {len(taps)} cone inputs that match an OLD net")
    for index in sorted(taps, key=lambda net: natural(new.net_names[net])):
        signature = new_simulation.signature(index)
        matches = sorted(taps[index], key=lambda other: (old_simulation.signature(other) != signature,
                                                         not is_source(old, other)))
        first = matches[0]
        more = f", {len(matches) - 1} more OLD nets" if len(matches) > 1 else ""
        print(f"  {new.net_names[index]} = OLD {old.net_names[first]} "
              f"{polarity(new_simulation, index, old_simulation, first)} [{driver_text(old, first)}]"
              f"{more}{constant_note(new_simulation, index)}")
        readers = sorted(pins.get(index, []), key=natural)
        more = f" and {len(readers) - READER_LIST} more" if len(readers) > READER_LIST else ""
        print(f"      read by {', '.join(readers[:READER_LIST])}{more}")
        if final is None:
            continue
        found = sorted(final_table.get(new_simulation.key(index), []),
                       key=lambda other: (final_simulation.signature(other) != signature,
                                          not is_source(final, other)))
        if not found:
            print("      FINAL: no net with this signature")
        for other in found[:TAP_LIST]:
            print(f"      FINAL {final.net_names[other]} "
                  f"{polarity(new_simulation, index, final_simulation, other)} [{driver_text(final, other)}]")
        if len(found) > TAP_LIST:
            print(f"      FINAL: {len(found) - TAP_LIST} more")
    return 0


def check(arguments, cells, paths, patterns):
    header(patterns, paths)
    reference, reference_simulation = load(arguments.reference, cells, patterns, "REFERENCE")
    netlist, simulation = load(arguments.netlist, cells, patterns, "NETLIST")

    missing = sorted(set(reference.states) - set(netlist.states), key=natural)
    shared = sorted(set(reference.states) & set(netlist.states), key=natural)
    mismatched = []
    for name in shared:
        before = reference_simulation.signature(reference.states[name][2])
        after = simulation.signature(netlist.states[name][2])
        if before != after:
            mismatched.append((name, patterns.split(before ^ after)))
    tainted = (unresolved_points(netlist, simulation, shared)
               + unresolved_points(reference, reference_simulation, shared))
    extra = len(set(netlist.states) - set(reference.states))

    print()
    for name, (uniform, leaning) in mismatched:
        print(f"MISMATCH {name}  (separated by {uniform} uniform and {leaning} leaning patterns)")
    for name in missing:
        print(f"MISSING {name}  ({reference.states[name][0]})")
    for name in sorted(set(tainted), key=natural):
        print(f"UNRESOLVED {name}  (its next state reads an undriven net)")
    if extra:
        print(f"note: {extra} state elements of NETLIST are not in REFERENCE")
    counts = {}
    for name in shared:
        kind = reference.states[name][1]
        counts[kind] = counts.get(kind, 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    if mismatched or missing or tainted:
        print(f"FAIL: {len(mismatched)} mismatched, {len(missing)} missing, {len(set(tainted))} unresolved "
              f"of {len(reference.states)} state elements")
        return 1
    print(f"PASS: {len(shared)} state elements ({summary}) have equal next-state signatures")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--uniform", action="store_true", help="every pattern uniform, no leaning blocks")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/lib/NLDM"))
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare", help="changed registers, changed cone and tap points")
    compare_parser.add_argument("old")
    compare_parser.add_argument("new")
    compare_parser.add_argument("--final", help="routed netlist to find the tap points in")
    check_parser = commands.add_parser("check", help="every register of REFERENCE has the same next state")
    check_parser.add_argument("reference")
    check_parser.add_argument("netlist")
    arguments = parser.parse_args()

    if arguments.patterns < 2:
        parser.error("--patterns must be at least 2")
    start = time.time()
    try:
        cells, paths = load_cells(arguments.liberty_dir)
        patterns = Patterns(arguments.patterns, arguments.seed, arguments.uniform)
        command = compare if arguments.command == "compare" else check
        status = command(arguments, cells, paths, patterns)
    except (NetlistError, OSError) as error:
        print(f"eco_compare: {error}", file=sys.stderr)
        return 2
    print(f"run time {time.time() - start:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())

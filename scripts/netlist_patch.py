#!/usr/bin/env python3
# ============================================================================
# netlist_patch.py
# Netlist part of a functional ECO on the routed layout
# ============================================================================

import argparse
import gzip
import heapq
import random
import re
import sys
import time
from collections import Counter, defaultdict, deque


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail("unparsed Liberty function %r" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                fail("unbalanced Liberty function %r" % text)
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            fail("unparsed Liberty function %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek() is not None:
        fail("unparsed Liberty function %r" % text)
    return tree


def evaluate(tree, values, algebra):
    kind = tree[0]
    if kind == "var":
        if tree[1] not in values:
            fail("Liberty function names unknown pin %s" % tree[1])
        return values[tree[1]]
    if kind == "const":
        return algebra.constant(tree[1])
    if kind == "not":
        return algebra.invert(evaluate(tree[1], values, algebra))
    left = evaluate(tree[1], values, algebra)
    right = evaluate(tree[2], values, algebra)
    if kind == "and":
        return algebra.conjoin(left, right)
    if kind == "or":
        return algebra.disjoin(left, right)
    return algebra.exclude(left, right)


class TruthAlgebra:
    def __init__(self, width):
        self.mask = (1 << width) - 1

    def constant(self, value):
        return self.mask if value else 0

    def invert(self, a):
        return a ^ self.mask

    def conjoin(self, a, b):
        return a & b

    def disjoin(self, a, b):
        return a | b

    def exclude(self, a, b):
        return a ^ b


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        self.sequential = False
        self.clock_gate = False
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.trees = {}
        self.signature = None
        self.buffer = False
        self.constant = None

    def finish(self):
        self.inputs = sorted(pin for pin, way in self.direction.items() if way == "input")
        self.outputs = sorted(pin for pin, way in self.direction.items() if way == "output")
        if self.sequential:
            self.kind = "flop"
        elif self.clock_gate:
            self.kind = "gate"
        elif self.outputs and all(pin in self.functions for pin in self.outputs):
            self.kind = "logic"
        else:
            self.kind = "macro"
        if self.kind != "logic":
            return
        self.trees = {pin: parse_function(self.functions[pin]) for pin in self.outputs}

        # Truth tables over sorted inputs name the function class
        width = 1 << len(self.inputs)
        algebra = TruthAlgebra(width)
        values = {}
        for position, pin in enumerate(self.inputs):
            pattern = 0
            for row in range(width):
                if row >> position & 1:
                    pattern |= 1 << row
            values[pin] = pattern
        tables = tuple((pin, evaluate(self.trees[pin], values, algebra)) for pin in self.outputs)
        self.signature = (tuple(self.inputs), tables)

        # Pins that swap without changing any output
        self.groups = []
        for pin in self.inputs:
            for group in self.groups:
                swapped = dict(values)
                swapped[pin], swapped[group[0]] = values[group[0]], values[pin]
                if all(evaluate(self.trees[out], swapped, algebra) == table for out, table in tables):
                    group.append(pin)
                    break
            else:
                self.groups.append([pin])
        if len(self.inputs) == 1 and len(self.outputs) == 1 and tables[0][1] == values[self.inputs[0]]:
            self.buffer = True
        if not self.inputs and len(self.outputs) == 1:
            self.constant = 1 if tables[0][1] else 0

    def bits(self, pin):
        if pin not in self.buses:
            return None
        first, last = self.buses[pin]
        step = -1 if first > last else 1
        return ["%s[%d]" % (pin, bit) for bit in range(first, last + step, step)]


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as text:
                lines = text.readlines()
        except OSError as error:
            fail("cannot read Liberty %s: %s" % (path, error))
        stack = []
        types = {}
        cell = None
        for line in lines:
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = GROUP.match(line)
                group = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                stack.append(group)
                if group[0] == "cell" and len(stack) == 2:
                    cell = Cell(group[1])
                    cells[group[1]] = cell
                elif group[0] == "type" and len(stack) == 2:
                    types[group[1]] = {}
                elif cell is not None and len(stack) == 3 and group[0] in ("ff", "latch", "statetable"):
                    if group[0] == "statetable" and not cell.clock_gate:
                        cell.sequential = True
                    elif group[0] != "statetable":
                        cell.sequential = True
                for extra in range(opens - 1):
                    stack.append(("", ""))
            depth = len(stack)
            if ":" in line and depth >= 2:
                top = stack[-1]
                for name, value in ATTRIBUTE.findall(line):
                    value = value.strip().strip('"')
                    if depth == 2 and top[0] == "type":
                        types[top[1]][name] = value
                    elif cell is None:
                        continue
                    elif depth == 2 and top[0] == "cell":
                        if name == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                            cell.sequential = False
                    elif depth == 3 and top[0] in ("pin", "bus"):
                        pin = top[1]
                        if name == "direction":
                            cell.direction[pin] = value
                        elif name == "function":
                            cell.functions[pin] = value
                        elif name == "clock" and value == "true":
                            cell.clock_pins.add(pin)
                        elif name == "bus_type" and top[0] == "bus":
                            kind = types.get(value)
                            if kind is None or "bit_from" not in kind:
                                fail("%s: bus %s of %s has unknown type %s" % (path, pin, cell.name, value))
                            cell.buses[pin] = (int(kind["bit_from"]), int(kind["bit_to"]))
            for extra in range(closes):
                if stack:
                    closed = stack.pop()
                    if closed[0] == "cell" and len(stack) == 1:
                        cell.finish()
                        cell = None
    if not cells:
        fail("no cells in the Liberty files")
    return cells


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)",
    re.S)

CONSTANTS = ("1'b0", "1'b1")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.parent = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read()
        self.connect()

    # Tokens
    def read(self):
        try:
            with open(self.path) as text:
                source = text.read()
        except OSError as error:
            fail("cannot read %s: %s" % (self.path, error))
        tokens = []
        for match in VERILOG_TOKEN.finditer(source):
            escaped, word, sized, number, symbol = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif sized is not None:
                tokens.append(("const", sized))
            elif number is not None:
                tokens.append(("num", number))
            elif symbol is not None:
                tokens.append(("sym", symbol))
        tokens.append(("end", None))
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens

    def peek(self):
        return self.tokens[self.position]

    def take(self, kind=None, text=None):
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (text and token[1] != text):
            fail("%s: expected %s near token %d (%r)" % (self.path, text or kind, self.position, token[1]))
        self.position += 1
        return token[1]

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            kind, word = self.peek()
            if word == "module":
                modules += 1
                if modules > 1:
                    fail("%s holds more than one module; a flat netlist is needed" % self.path)
                self.skip_statement()
            elif word in ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"):
                self.declaration()
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("sym", "=")
                right = self.expression()
                self.take("sym", ";")
                if len(left) != len(right):
                    fail("%s: assign of unequal widths" % self.path)
                for target, source in zip(left, right):
                    self.union(target, source)
            elif word == "endmodule":
                self.take()
            elif kind == "id":
                self.instance()
            else:
                fail("%s: unparsed statement at %r" % (self.path, word))
        if not modules:
            fail("%s holds no module" % self.path)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def declaration(self):
        way = self.take()
        span = None
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take("num"))
            self.take("sym", ":")
            last = int(self.take("num"))
            self.take("sym", "]")
            span = (first, last)
        while True:
            name = self.take("id")
            if span:
                self.ranges[name] = span
            bits = self.expand(name) if span else [name]
            if way == "input":
                self.inputs.extend(bits)
            elif way == "output":
                self.outputs.extend(bits)
            elif way == "inout":
                fail("%s: inout port %s is not supported" % (self.path, name))
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take("sym", ";")
            return

    def expand(self, name):
        first, last = self.ranges[name]
        step = -1 if first > last else 1
        return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]

    def expression(self):
        kind, word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("sym", "}")
                return bits
        if kind == "const":
            self.take()
            width, value = word.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value[1:] if value[0] not in "sS" else value[2:]
            digits = digits.replace("_", "")
            if base != "b" and re.search(r"[xXzZ]", digits):
                fail("%s: constant %s is not supported" % (self.path, word))
            if base == "b":
                text = digits
            else:
                text = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            count = int(width) if width else len(text)
            text = text.rjust(count, "0")[-count:]
            bits = []
            for digit in text:
                if digit not in "01":
                    fail("%s: constant %s is not supported" % (self.path, word))
                bits.append(CONSTANTS[int(digit)])
            return bits
        if kind == "id":
            name = self.take()
            if self.peek()[1] == "[":
                self.take()
                first = int(self.take("num"))
                if self.peek()[1] == ":":
                    self.take()
                    last = int(self.take("num"))
                    self.take("sym", "]")
                    step = -1 if first > last else 1
                    return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]
                self.take("sym", "]")
                return ["%s[%d]" % (name, first)]
            if name in self.ranges:
                return self.expand(name)
            return [name]
        fail("%s: unparsed expression at %r" % (self.path, word))

    def instance(self):
        master = self.take("id")
        if self.peek()[1] == "#":
            self.take()
            self.take("sym", "(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take("id")
        if name in self.instances:
            fail("%s: instance %s appears twice" % (self.path, name))
        cell = self.cells.get(master)
        self.take("sym", "(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                fail("%s: %s connects by position, which is not supported" % (self.path, name))
            self.take()
            pin = self.take("id")
            self.take("sym", "(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take("sym", ")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take("sym", ")")
        self.take("sym", ";")
        if cell is None:
            fail("%s: cell %s of %s is in no Liberty file" % (self.path, master, name))
        instance = Instance(name, cell)
        for pin, bits in connections.items():
            if pin not in cell.direction:
                fail("%s: %s has no pin %s" % (self.path, master, pin))
            if not bits:
                continue
            names = cell.bits(pin)
            if names is None:
                if len(bits) != 1:
                    fail("%s: pin %s of %s takes one bit" % (self.path, pin, name))
                names = [pin]
            elif len(names) != len(bits):
                fail("%s: bus %s of %s takes %d bits" % (self.path, pin, name, len(names)))
            for bit, net in zip(names, bits):
                instance.pins[bit] = net
        self.instances[name] = instance

    # Nets, with assign aliases joined
    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            step = self.parent[net]
            self.parent[net] = root
            net = step
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        ports = set(self.inputs) | set(self.outputs)

        # Constants, then internal names, stand for the group
        def rank(net):
            return 0 if net in CONSTANTS else 1 if net not in ports else 2
        if rank(second) < rank(first):
            first, second = second, first
        self.parent[second] = first

    def connect(self):
        for instance in self.instances.values():
            cell = instance.cell
            for pin in list(instance.pins):
                net = self.find(instance.pins[pin])
                instance.pins[pin] = net
                way = cell.direction[pin.split("[")[0]] if pin not in cell.direction else cell.direction[pin]
                if way == "output":
                    if net in self.driver:
                        fail("%s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = (instance, pin)
                elif way == "input":
                    self.loads[net].append((instance, pin))
        self.input_nets = {self.find(port): port for port in self.inputs}
        self.output_nets = defaultdict(list)
        for port in self.outputs:
            self.output_nets[self.find(port)].append(port)

    def direction(self, instance, pin):
        cell = instance.cell
        return cell.direction.get(pin) or cell.direction[pin.split("[")[0]]

    def input_pins(self, instance):
        cell = instance.cell
        pins = []
        for pin in cell.inputs:
            bits = cell.bits(pin)
            pins.extend(bits if bits else [pin])
        return pins

    def output_pins(self, instance):
        cell = instance.cell
        pins = []
        for pin in cell.outputs:
            bits = cell.bits(pin)
            pins.extend(bits if bits else [pin])
        return pins

    def clock_pin(self, instance, pin):
        return pin.split("[")[0] in instance.cell.clock_pins


# ----------------------------------------------------------------------------
# Registers, leaves and sinks
# ----------------------------------------------------------------------------

# Synthesis names a register after the RTL signal plus a suffix for the kind of
# flop it inferred. The suffix is dropped to pair registers, so that a register
# which gains an enable or a reset is still the same register.
SUFFIX = re.compile(r"\$_[A-Za-z0-9]+(_[A-Za-z0-9]*)*_$")


def register_key(name):
    return SUFFIX.sub("", name)


def index_registers(netlist):
    registers = {}
    for instance in netlist.instances.values():
        if instance.cell.kind == "flop":
            key = register_key(instance.name)
            if key in registers:
                fail("%s: registers %s and %s pair under one name" % (netlist.path, registers[key].name, instance.name))
            registers[key] = instance
    return registers


def leaf_of(netlist, net):
    if net in CONSTANTS:
        return ("const", CONSTANTS.index(net))
    driver = netlist.driver.get(net)
    if driver is None:
        if net in netlist.input_nets:
            return ("port", netlist.input_nets[net])
        return ("undriven", net)
    instance, pin = driver
    kind = instance.cell.kind
    if kind == "flop":
        return ("reg", register_key(instance.name), pin)
    if kind == "gate":
        return ("gate", instance.name, pin)
    if kind == "macro":
        return ("macro", instance.name, pin)
    if instance.cell.constant is not None:
        return ("const", instance.cell.constant)
    return None


def sinks_of(netlist):
    sinks = {}
    clocks = {}
    for instance in netlist.instances.values():
        kind = instance.cell.kind
        if kind == "logic":
            continue
        for pin in netlist.input_pins(instance):
            if kind == "flop":
                key = ("reg", register_key(instance.name), pin)
            else:
                key = (kind, instance.name, pin)
            net = instance.pins.get(pin)
            if netlist.clock_pin(instance, pin):
                clocks[key] = net
            else:
                sinks[key] = net
    for port in netlist.outputs:
        sinks[("port", port)] = netlist.find(port)
    return sinks, clocks


def sink_name(key, registers=None):
    if key[0] == "reg":
        name = registers[key[1]].name if registers and key[1] in registers else key[1]
        return "%s/%s" % (name, key[2])
    if key[0] == "port":
        return key[1]
    return "%s/%s" % (key[1], key[2])


def scope_of(key):
    name = key[1]
    return name.split(".")[0] if "." in name else "(top)"


# ----------------------------------------------------------------------------
# Structure of cones
# ----------------------------------------------------------------------------

class Structures:
    """Interns a cone's shape, ignoring gate and net names, drive and flavour."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        value = self.table.get(key)
        if value is None:
            value = len(self.table)
            self.table[key] = value
        return value

    def of(self, netlist, memo, net):
        if net is None:
            return self.intern(("open",))
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = leaf_of(netlist, current)
            if leaf is not None:
                memo[current] = self.intern(("leaf",) + leaf)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            pending = [instance.pins.get(name) for name in instance.cell.inputs]
            pending = [item for item in pending if item is not None and item not in memo]
            if pending:
                if current in active:
                    fail("%s: combinational loop through %s" % (netlist.path, instance.name))
                active.add(current)
                stack.extend(pending)
                continue
            stack.pop()
            active.discard(current)
            cell = instance.cell
            if cell.buffer:
                source = instance.pins.get(cell.inputs[0])
                memo[current] = memo[source] if source is not None else self.intern(("open",))
                continue
            inputs = tuple(tuple(sorted(memo[instance.pins[name]] if name in instance.pins else self.intern(("open",))
                                        for name in group))
                           for group in cell.groups)
            memo[current] = self.intern((cell.signature, pin, inputs))
        return memo[net]


# ----------------------------------------------------------------------------
# And-inverter graph
# ----------------------------------------------------------------------------

class Graph:
    """And-inverter graph that simulates random patterns as it grows."""

    def __init__(self, width, seed):
        self.nodes = [None]
        self.values = [0]
        self.hashed = {}
        self.leaves = {}
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed

    def leaf(self, key):
        literal = self.leaves.get(key)
        if literal is None:
            literal = 2 * len(self.nodes)
            self.nodes.append(key)
            self.values.append(random.Random("%s %r" % (self.seed, key)).getrandbits(self.width))
            self.leaves[key] = literal
        return literal

    def constant(self, value):
        return 1 if value else 0

    def invert(self, a):
        return a ^ 1

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        literal = self.hashed.get(key)
        if literal is None:
            literal = 2 * len(self.nodes)
            self.nodes.append(key)
            self.values.append(self.signature(a) & self.signature(b))
            self.hashed[key] = literal
        return literal

    def disjoin(self, a, b):
        return self.conjoin(a ^ 1, b ^ 1) ^ 1

    def exclude(self, a, b):
        return self.disjoin(self.conjoin(a, b ^ 1), self.conjoin(a ^ 1, b))

    def literal(self, netlist, memo, net):
        if net is None:
            return self.leaf(("open",))
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = leaf_of(netlist, current)
            if leaf is not None:
                memo[current] = self.constant(leaf[1]) if leaf[0] == "const" else self.leaf(leaf)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            pending = [instance.pins.get(name) for name in instance.cell.inputs]
            pending = [item for item in pending if item is not None and item not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            values = {}
            for name in instance.cell.inputs:
                source = instance.pins.get(name)
                values[name] = memo[source] if source is not None else self.leaf(("open", instance.name, name))
            memo[current] = evaluate(instance.cell.trees[pin], values, self)
        return memo[net]

    def signature(self, literal):
        return self.values[literal >> 1] ^ (self.mask if literal & 1 else 0)

    def cone(self, literals):
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            index = stack.pop()
            if index in seen:
                continue
            seen.add(index)
            node = self.nodes[index]
            if node is not None and not isinstance(node[0], str):
                stack.append(node[0] >> 1)
                stack.append(node[1] >> 1)
        return sorted(seen)


# ----------------------------------------------------------------------------
# Satisfiability
# ----------------------------------------------------------------------------

class Solver:
    def __init__(self, count):
        self.value = [-1] * count
        self.level = [0] * count
        self.reason = [None] * count
        self.activity = [0.0] * count
        self.phase = [1] * count
        self.watches = [[] for _ in range(2 * count)]
        self.trail = []
        self.limits = []
        self.head = 0
        self.bump = 1.0
        self.order = [(0.0, variable) for variable in range(count)]
        self.consistent = True

    def truth(self, literal):
        value = self.value[literal >> 1]
        return -1 if value < 0 else value ^ (literal & 1)

    def assign(self, literal, reason):
        variable = literal >> 1
        self.value[variable] = 1 ^ (literal & 1)
        self.level[variable] = len(self.limits)
        self.reason[variable] = reason
        self.trail.append(literal)

    def add(self, literals):
        literals = sorted(set(literals))
        for first, second in zip(literals, literals[1:]):
            if first ^ 1 == second:
                return
        if any(self.truth(literal) == 1 for literal in literals):
            return
        literals = [literal for literal in literals if self.truth(literal) != 0]
        if not literals:
            self.consistent = False
        elif len(literals) == 1:
            self.assign(literals[0], None)
            if self.propagate() is not None:
                self.consistent = False
        else:
            self.watches[literals[0]].append(literals)
            self.watches[literals[1]].append(literals)

    def propagate(self):
        while self.head < len(self.trail):
            false = self.trail[self.head] ^ 1
            self.head += 1
            watching = self.watches[false]
            kept = []
            for position, clause in enumerate(watching):
                if clause[0] == false:
                    clause[0], clause[1] = clause[1], clause[0]
                first = clause[0]
                if self.truth(first) == 1:
                    kept.append(clause)
                    continue
                moved = False
                for index in range(2, len(clause)):
                    if self.truth(clause[index]) != 0:
                        clause[1], clause[index] = clause[index], clause[1]
                        self.watches[clause[1]].append(clause)
                        moved = True
                        break
                if moved:
                    continue
                kept.append(clause)
                if self.truth(first) == 0:
                    kept.extend(watching[position + 1:])
                    self.watches[false] = kept
                    return clause
                self.assign(first, clause)
            self.watches[false] = kept
        return None

    def raise_activity(self, variable):
        self.activity[variable] += self.bump
        if self.activity[variable] > 1e100:
            self.activity = [value * 1e-100 for value in self.activity]
            self.bump *= 1e-100
            self.order = [(-self.activity[item], item) for item in range(len(self.activity))]
            heapq.heapify(self.order)
        heapq.heappush(self.order, (-self.activity[variable], variable))

    def analyze(self, conflict):
        seen = set()
        learnt = [None]
        counter = 0
        implied = None
        index = len(self.trail) - 1
        clause = conflict
        current = len(self.limits)
        while True:
            for literal in (clause if implied is None else clause[1:]):
                variable = literal >> 1
                if variable not in seen and self.level[variable] > 0:
                    seen.add(variable)
                    self.raise_activity(variable)
                    if self.level[variable] == current:
                        counter += 1
                    else:
                        learnt.append(literal)
            while (self.trail[index] >> 1) not in seen:
                index -= 1
            implied = self.trail[index]
            index -= 1
            seen.discard(implied >> 1)
            counter -= 1
            if counter == 0:
                break
            clause = self.reason[implied >> 1]
        learnt[0] = implied ^ 1
        back = 0
        if len(learnt) > 1:
            best = max(range(1, len(learnt)), key=lambda item: self.level[learnt[item] >> 1])
            learnt[1], learnt[best] = learnt[best], learnt[1]
            back = self.level[learnt[1] >> 1]
        return learnt, back

    def backtrack(self, level):
        if len(self.limits) <= level:
            return
        start = self.limits[level]
        for literal in self.trail[start:]:
            variable = literal >> 1
            self.value[variable] = -1
            self.reason[variable] = None
            self.phase[variable] = literal & 1
            heapq.heappush(self.order, (-self.activity[variable], variable))
        del self.trail[start:]
        del self.limits[level:]
        self.head = len(self.trail)

    def decide(self):
        while self.order:
            variable = heapq.heappop(self.order)[1]
            if self.value[variable] < 0:
                return variable
        return None

    def solve(self, budget):
        if not self.consistent:
            return False
        heapq.heapify(self.order)
        conflicts = 0
        restart = 100
        while True:
            conflict = self.propagate()
            if conflict is not None:
                conflicts += 1
                if not self.limits:
                    return False
                learnt, back = self.analyze(conflict)
                self.backtrack(back)
                if len(learnt) == 1:
                    self.assign(learnt[0], None)
                else:
                    self.watches[learnt[0]].append(learnt)
                    self.watches[learnt[1]].append(learnt)
                    self.assign(learnt[0], learnt)
                self.bump /= 0.95
                if conflicts > budget:
                    return None
                continue
            if conflicts >= restart:
                restart = int(restart * 1.5) + conflicts
                self.backtrack(0)
                continue
            variable = self.decide()
            if variable is None:
                return True
            self.limits.append(len(self.trail))
            self.assign(2 * variable + self.phase[variable], None)


def prove_equal(graph, first, second, budget):
    """True if equal, False if they differ, None when the budget runs out."""
    nodes = graph.cone([first, second])
    index = {node: position for position, node in enumerate(nodes)}
    solver = Solver(len(nodes))

    def variable(literal):
        return 2 * index[literal >> 1] + (literal & 1)

    for node in nodes:
        entry = graph.nodes[node]
        if entry is None:
            solver.add([2 * index[node] + 1])
        elif not isinstance(entry[0], str):
            out = 2 * index[node]
            a, b = variable(entry[0]), variable(entry[1])
            solver.add([out ^ 1, a])
            solver.add([out ^ 1, b])
            solver.add([out, a ^ 1, b ^ 1])
    a, b = variable(first), variable(second)
    solver.add([a, b])
    solver.add([a ^ 1, b ^ 1])
    result = solver.solve(budget)
    if result is None:
        return None
    return not result


def difference(graph, first, second, limit):
    """Nodes above the first ones the two literals share, or None past the limit.

    Node numbers rise from the leaves, so popping the highest first sees every
    parent of a node before the node itself, and its sides are final by then.
    """
    sides = {first >> 1: 1}
    sides[second >> 1] = sides.get(second >> 1, 0) | 2
    heap = [-(first >> 1), -(second >> 1)]
    heapq.heapify(heap)
    region = []
    while heap:
        node = -heapq.heappop(heap)
        if heap and -heap[0] == node:
            continue
        side = sides[node]
        entry = graph.nodes[node]
        if side == 3 or entry is None or isinstance(entry[0], str):
            continue
        region.append(node)
        if len(region) > limit:
            return None
        for child in entry:
            index = child >> 1
            if index not in sides:
                heapq.heappush(heap, -index)
                sides[index] = side
            else:
                sides[index] |= side
    return region


def prove_nodes(graph, region, first, second, budget):
    """Proof with the nodes outside the region left free.

    True if equal, None if not shown, since a difference may come from the
    freed nodes alone.
    """
    index = {}
    for node in region:
        index.setdefault(node, len(index))
        for child in graph.nodes[node]:
            index.setdefault(child >> 1, len(index))
    index.setdefault(first >> 1, len(index))
    index.setdefault(second >> 1, len(index))
    solver = Solver(len(index))

    def variable(literal):
        return 2 * index[literal >> 1] + (literal & 1)

    if 0 in index:
        solver.add([2 * index[0] + 1])
    for node in region:
        a, b = graph.nodes[node]
        out = 2 * index[node]
        a, b = variable(a), variable(b)
        solver.add([out ^ 1, a])
        solver.add([out ^ 1, b])
        solver.add([out, a ^ 1, b ^ 1])
    a, b = variable(first), variable(second)
    solver.add([a, b])
    solver.add([a ^ 1, b ^ 1])
    return True if solver.solve(budget) is False else None


def prove_window(graph, first, second, limit, budget):
    """Proof over the nodes where the two cones part, grown toward the leaves.

    The shared nodes below the parting are correlated through their own
    cones, so these are added breadth first up to the limit.
    """
    region = difference(graph, first, second, limit)
    if region is None:
        return None
    inside = set(region)
    queue = deque(child >> 1 for node in region for child in graph.nodes[node])
    while queue and len(region) < limit:
        node = queue.popleft()
        entry = graph.nodes[node]
        if node in inside or entry is None or isinstance(entry[0], str):
            continue
        inside.add(node)
        region.append(node)
        queue.append(entry[0] >> 1)
        queue.append(entry[1] >> 1)
    return prove_nodes(graph, region, first, second, budget)


def sweep_graph(graph, roots, limit, budget):
    """Merges nodes proven equal, in order from the leaves.

    Nodes with the same simulated values, up to complement, are tried against
    each other. The cones of two differently mapped netlists then meet again
    at every signal they share, which keeps the proofs at the sinks small.
    """
    reduced = Graph(graph.width, graph.seed)
    mask = reduced.mask
    mapping = {0: 0}
    buckets = {0: [0]}
    forward = {}
    tried = merged = 0
    for node in graph.cone(roots):
        entry = graph.nodes[node]
        if entry is None:
            continue
        if isinstance(entry[0], str):
            literal = reduced.leaf(entry)
            mapping[node] = literal
        else:
            a = mapping[entry[0] >> 1] ^ (entry[0] & 1)
            b = mapping[entry[1] >> 1] ^ (entry[1] & 1)
            count = len(reduced.nodes)
            literal = reduced.conjoin(a, b)

            # A merged node stays in the hash table, so a later match on it
            # must be sent on to the node it was merged into.
            if literal >> 1 in forward:
                literal = forward[literal >> 1] ^ (literal & 1)
            mapping[node] = literal
            if len(reduced.nodes) == count:
                continue
        value = reduced.signature(literal)
        phase = value & 1
        key = value ^ (mask if phase else 0)
        normal = literal ^ phase
        candidates = buckets.setdefault(key, [])
        for candidate in candidates[-3:][::-1]:
            tried += 1
            if prove_window(reduced, normal, candidate, limit, budget):
                mapping[node] = candidate ^ phase
                forward[literal >> 1] = candidate ^ phase
                merged += 1
                break
        else:
            candidates.append(normal)
    return reduced, mapping, tried, merged


# ----------------------------------------------------------------------------
# Comparison of the two synthesized netlists
# ----------------------------------------------------------------------------

def compare(old, new, options, log):
    old_registers = index_registers(old)
    new_registers = index_registers(new)
    old_sinks, old_clocks = sinks_of(old)
    new_sinks, new_clocks = sinks_of(new)

    added = sorted(key for key in new_registers if key not in old_registers)
    removed = sorted(key for key in old_registers if key not in new_registers)

    # Flops that change cell kind
    for key in sorted(set(old_registers) & set(new_registers)):
        old_cell, new_cell = old_registers[key].cell, new_registers[key].cell
        if sorted(old.input_pins(old_registers[key])) != sorted(new.input_pins(new_registers[key])):
            fail("register %s changes from %s to %s, with other pins; a flop swap is not supported"
                 % (key, old_cell.name, new_cell.name))
    for name, instance in new.instances.items():
        if instance.cell.kind in ("gate", "macro") and name not in old.instances:
            fail("%s %s is new in the patched netlist; only new flops are supported" % (instance.cell.kind, name))
    for name, instance in old.instances.items():
        if instance.cell.kind in ("gate", "macro") and name not in new.instances:
            fail("%s %s is gone from the patched netlist; only removed flops are supported" % (instance.cell.kind, name))

    structures = Structures()
    old_memo, new_memo = {}, {}

    # Clocks must stay as they are
    moved = []
    for key, net in new_clocks.items():
        if key in old_clocks:
            if structures.of(old, old_memo, old_clocks[key]) != structures.of(new, new_memo, net):
                moved.append(sink_name(key, new_registers))
    if moved:
        fail("the clock of %d instances changes (%s); a clock change is not supported"
             % (len(moved), ", ".join(sorted(moved)[:5])))

    # Structure first
    common = sorted(key for key in new_sinks if key in old_sinks)
    differing = []
    for key in common:
        if structures.of(old, old_memo, old_sinks[key]) != structures.of(new, new_memo, new_sinks[key]):
            differing.append(key)
    log("sinks compared %d, structurally equal %d, structurally different %d"
        % (len(common), len(common) - len(differing), len(differing)))

    # Function where the structure differs
    graph = Graph(options.patterns, options.seed)
    old_literals, new_literals = {}, {}
    pairs = {}
    for key in differing:
        pairs[key] = (graph.literal(old, old_literals, old_sinks[key]), graph.literal(new, new_literals, new_sinks[key]))
    decisions = {}
    open_keys = []
    for key in differing:
        first, second = pairs[key]
        if first == second:
            decisions[key] = ("equal", "hashing")
        elif graph.signature(first) != graph.signature(second):
            decisions[key] = ("changed", "simulation")
        else:
            open_keys.append(key)
    log("%d graph nodes, %d sinks equal by hashing, %d differ in simulation, %d left to prove"
        % (len(graph.nodes), len(differing) - len(open_keys) - sum(1 for item in decisions.values() if item[1] == "simulation"),
           sum(1 for item in decisions.values() if item[1] == "simulation"), len(open_keys)))

    # Sweep, then prove what is left at the sinks
    roots = [literal for key in open_keys for literal in pairs[key]]
    reduced, mapping, tried, merged = sweep_graph(graph, roots, options.window, options.window_budget)
    log("sweep merged %d of %d tried node pairs into %d nodes" % (merged, tried, len(reduced.nodes)))
    for key in open_keys:
        first, second = (mapping[literal >> 1] ^ (literal & 1) for literal in pairs[key])
        if first == second:
            decisions[key] = ("equal", "sweep")
            continue
        if prove_window(reduced, first, second, 20 * options.window, options.budget // 10):
            decisions[key] = ("equal", "proof")
            continue
        proof = prove_equal(reduced, first, second, options.budget)
        if proof is None:
            decisions[key] = ("changed", "unproven")
        elif proof:
            decisions[key] = ("equal", "proof")
        else:
            decisions[key] = ("changed", "proof")
    return {
        "old_registers": old_registers,
        "new_registers": new_registers,
        "old_sinks": old_sinks,
        "new_sinks": new_sinks,
        "new_clocks": new_clocks,
        "common": common,
        "differing": differing,
        "decisions": decisions,
        "added": added,
        "removed": removed,
        "graph_nodes": len(graph.nodes),
    }


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, netlist):
        self.netlist = netlist
        self.registers = index_registers(netlist)
        self.clock_cells = set()
        self.port_buffers = set()
        self.input_buffer = {}
        self.find_clock_cells()
        self.find_port_buffers()

    # Every logic cell between a clock pin and its source is clock tree.
    def find_clock_cells(self):
        netlist = self.netlist
        stack = []
        for instance in netlist.instances.values():
            for pin, net in instance.pins.items():
                if netlist.direction(instance, pin) == "input" and netlist.clock_pin(instance, pin):
                    stack.append(net)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver and driver[0].cell.kind == "logic":
                instance = driver[0]
                self.clock_cells.add(instance.name)
                for pin in instance.cell.inputs:
                    if pin in instance.pins:
                        stack.append(instance.pins[pin])

    def find_port_buffers(self):
        netlist = self.netlist
        for net, port in netlist.input_nets.items():
            for instance, pin in netlist.loads.get(net, []):
                if instance.cell.buffer and instance.name not in self.clock_cells:
                    self.port_buffers.add(instance.name)
                    output = instance.pins.get(instance.cell.outputs[0])
                    if output is not None and port not in self.input_buffer:
                        self.input_buffer[port] = output
        for net in netlist.output_nets:
            driver = netlist.driver.get(net)
            if driver and driver[0].cell.buffer:
                self.port_buffers.add(driver[0].name)

    def sink_pin(self, key):
        netlist = self.netlist
        if key[0] == "reg":
            instance = self.registers.get(key[1])
            if instance is None:
                fail("register %s is not in the layout" % key[1])
            pin = key[2]
        elif key[0] in ("gate", "macro"):
            instance = netlist.instances.get(key[1])
            if instance is None:
                fail("%s %s is not in the layout" % (key[0], key[1]))
            pin = key[2]
        else:
            net = netlist.find(key[1])
            if key[1] not in netlist.outputs:
                fail("output %s is not in the layout" % key[1])
            driver = netlist.driver.get(net)
            if driver is None or not driver[0].cell.buffer:
                fail("output %s has no port buffer in the layout" % key[1])
            instance = driver[0]
            pin = instance.cell.inputs[0]
        if pin not in netlist.input_pins(instance):
            fail("%s (%s) in the layout has no input pin %s" % (instance.name, instance.cell.name, pin))
        return instance, pin


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, layout, result, options):
        self.old = old
        self.new = new
        self.layout = layout
        self.result = result
        self.options = options
        self.nets = []
        self.instances = []
        self.flops = []
        self.disconnects = []
        self.connects = []
        self.deleted = []
        self.deleted_flops = []
        self.warnings = []
        self.scan_loads = []
        self.taken = set(layout.netlist.instances)
        self.taken_nets = set(layout.netlist.driver) | set(layout.netlist.loads)
        self.counter = 0
        self.net_counter = 0

    def fresh_instance(self):
        while True:
            self.counter += 1
            name = "eco_%d" % self.counter
            if name not in self.taken:
                self.taken.add(name)
                return name

    def fresh_net(self):
        while True:
            self.net_counter += 1
            name = "eco_net_%d" % self.net_counter
            if name not in self.taken_nets:
                self.taken_nets.add(name)
                self.nets.append(name)
                return name

    def flop_master(self, instance):
        cells = self.new.cells
        match = re.match(r"^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$", instance.cell.name)
        plain = any(re.search(pattern, instance.name) for pattern in self.options.plain_flops)
        if match and not plain:
            twin = "SDFH%s_ASAP7_75t_%s" % match.groups()
            if twin in cells:
                return twin, "scan"
        return instance.cell.name, "plain"

    def clock_of(self, instance):
        netlist = self.new
        net = instance.pins.get(next(pin for pin in instance.cell.inputs if pin in instance.cell.clock_pins))
        gates = []
        for step in range(100):
            if net is None:
                break
            if net in netlist.input_nets:
                return netlist.input_nets[net], gates
            driver = netlist.driver.get(net)
            if driver is None:
                break
            source, pin = driver
            if source.cell.kind == "gate":
                gates.append(source.name)
                clock = [name for name in source.cell.inputs if name in source.cell.clock_pins]
                net = source.pins.get(clock[0]) if clock else None
            elif source.cell.kind == "logic" and len(source.cell.inputs) == 1:
                net = source.pins.get(source.cell.inputs[0])
            else:
                break
        fail("the clock of new flop %s does not trace to a clock port" % instance.name)

    def tie_master(self, value):
        masters = Counter(instance.cell.name for instance in self.layout.netlist.instances.values()
                          if instance.cell.constant == value)
        if masters:
            return masters.most_common(1)[0][0]
        for name, cell in sorted(self.new.cells.items()):
            if cell.kind == "logic" and cell.constant == value:
                return name
        fail("no tie cell for constant %d" % value)

    def build(self, patched):
        new = self.new
        layout = self.layout.netlist
        registers = self.result["new_registers"]
        new_sinks = self.result["new_sinks"]
        added = set(self.result["added"])

        # New flops
        self.flop_names = {}
        for key in sorted(added):
            instance = registers[key]
            if instance.name in self.taken:
                fail("new flop %s clashes with a layout instance" % instance.name)
            self.taken.add(instance.name)
            master, scan = self.flop_master(instance)
            clock, gates = self.clock_of(instance)
            if clock not in self.options.clocks:
                fail("new flop %s is clocked by %s, which is not one of %s"
                     % (instance.name, clock, " ".join(self.options.clocks)))
            if gates:
                self.warnings.append("new flop %s is clocked through %s; only %s is given to the flop creation"
                                     % (instance.name, ", ".join(gates), clock))
            self.flops.append((instance.name, master, clock, scan, gates))
            self.flop_names[key] = instance.name

        # Cone gates of every patched sink, leaves first
        order = []
        visited = set()
        for key in sorted(patched):
            net = new_sinks[key]
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current is None:
                    continue
                if leaf_of(new, current) is not None:
                    continue
                instance = new.driver[current][0]
                if expanded:
                    if instance.name not in visited:
                        visited.add(instance.name)
                        order.append(instance)
                    continue
                if instance.name in visited:
                    continue
                stack.append((current, True))
                for pin in reversed(instance.cell.inputs):
                    stack.append((instance.pins.get(pin), False))

        # Leaves and new nets
        self.net_of = {}
        self.leaf_nets = {}
        self.ties = {}

        def mapped(net):
            if net in self.net_of:
                return self.net_of[net]
            leaf = leaf_of(new, net)
            if leaf is None:
                name = self.fresh_net()
            else:
                name = self.leaf_net(leaf)
            self.net_of[net] = name
            return name

        self.names = {}
        for instance in order:
            self.names[instance.name] = self.fresh_instance()
        for instance in order:
            name = self.names[instance.name]
            self.instances.append((name, instance.cell.name, instance.name))
            for pin in instance.cell.inputs:
                net = instance.pins.get(pin)
                if net is None:
                    self.warnings.append("%s (%s) leaves pin %s open as in the patched netlist" % (name, instance.name, pin))
                    continue
                self.connects.append((name, pin, mapped(net)))
        used = set()
        for instance in order:
            for pin in instance.cell.inputs:
                if instance.pins.get(pin) is not None:
                    used.add(instance.pins[pin])
        for key in patched:
            used.add(new_sinks[key])
        for instance in order:
            name = self.names[instance.name]
            for pin in instance.cell.outputs:
                net = instance.pins.get(pin)
                if net is not None and net in used:
                    self.connects.append((name, pin, mapped(net)))

        # Sinks onto their new cones
        self.sink_pins = {}
        for key in sorted(patched):
            net = new_sinks[key]
            if key[0] == "reg" and key[1] in added:
                target = (self.flop_names[key[1]], key[2])
            else:
                instance, pin = self.layout.sink_pin(key)
                target = (instance.name, pin)
                self.sink_pins[key] = (instance, pin)
                if pin in instance.pins:
                    self.disconnects.append(target)
            if net is None:
                self.warnings.append("sink %s is open in the patched netlist and is left open" % sink_name(key, registers))
                continue
            self.connects.append(target + (mapped(net),))

    def leaf_net(self, leaf):
        if leaf in self.leaf_nets:
            return self.leaf_nets[leaf]
        layout = self.layout.netlist
        kind = leaf[0]
        if kind == "const":
            name = self.fresh_instance()
            net = self.fresh_net()
            self.instances.append((name, self.tie_master(leaf[1]), "constant %d" % leaf[1]))
            pin = layout.cells[self.instances[-1][1]].outputs[0]
            self.connects.append((name, pin, net))
        elif kind == "port":
            if leaf[1] not in layout.inputs:
                fail("input %s of the patched netlist is not a layout input" % leaf[1])
            net = self.layout.input_buffer.get(leaf[1], layout.find(leaf[1]))
        elif kind in ("reg", "gate", "macro"):
            if kind == "reg" and leaf[1] in self.flop_names:
                instance_name = self.flop_names[leaf[1]]
                net = self.fresh_net()
                self.connects.append((instance_name, leaf[2], net))
                self.leaf_nets[leaf] = net
                return net
            if kind == "reg":
                instance = self.layout.registers.get(leaf[1])
                if instance is None:
                    fail("leaf %s/%s: register %s is not in the layout" % (leaf[1], leaf[2], leaf[1]))
            else:
                instance = layout.instances.get(leaf[1])
                if instance is None:
                    fail("leaf %s/%s: %s is not in the layout" % (leaf[1], leaf[2], leaf[1]))
            if leaf[2] not in layout.output_pins(instance):
                fail("leaf %s/%s: %s (%s) has no output %s in the layout"
                     % (leaf[1], leaf[2], instance.name, instance.cell.name, leaf[2]))
            net = instance.pins.get(leaf[2])
            if net is None:
                net = self.fresh_net()
                self.connects.append((instance.name, leaf[2], net))
        else:
            fail("leaf %r cannot be mapped to the layout" % (leaf,))
        self.leaf_nets[leaf] = net
        return net

    # Gates left without loads go, recursively
    def sweep(self, removed):
        layout = self.layout.netlist
        loads = {net: len(items) for net, items in layout.loads.items()}
        for net in layout.output_nets:
            loads[net] = loads.get(net, 0) + 1
        gone = set()
        touched = []

        def drop(net):
            if net is None or net in CONSTANTS:
                return
            loads[net] = loads.get(net, 0) - 1
            if loads[net] <= 0:
                touched.append(net)

        for key, (instance, pin) in self.sink_pins.items():
            drop(instance.pins.get(pin))
        for key in removed:
            instance = self.layout.registers.get(key)
            if instance is None:
                self.warnings.append("removed register %s is not in the layout" % key)
                continue
            gone.add(instance.name)
            self.deleted_flops.append((instance.name, instance.cell.name))
            for pin in layout.input_pins(instance):
                drop(instance.pins.get(pin))
        for instance, pin, net in self.connects:
            if net in loads:
                loads[net] += 1

        while touched:
            net = touched.pop()
            driver = layout.driver.get(net)
            if driver is None:
                continue
            instance = driver[0]
            if instance.name in gone or not self.sweepable(instance):
                continue
            outputs = [instance.pins.get(pin) for pin in layout.output_pins(instance)]
            if any(loads.get(item, 0) > 0 for item in outputs if item is not None):
                continue
            gone.add(instance.name)
            self.deleted.append((instance.name, instance.cell.name))
            for pin in layout.input_pins(instance):
                drop(instance.pins.get(pin))
        self.gone = gone

    def sweepable(self, instance):
        if instance.cell.kind != "logic":
            return False
        if instance.name in self.layout.clock_cells or instance.name in self.layout.port_buffers:
            return False
        return True

    # Loads left on a removed flop, other than scan inputs
    def stranded(self, removed):
        layout = self.layout.netlist
        forced = set()
        for key in removed:
            instance = self.layout.registers.get(key)
            if instance is None:
                continue
            stack = [instance.pins.get(pin) for pin in layout.output_pins(instance)]
            seen = set()
            while stack:
                net = stack.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for port in layout.output_nets.get(net, []):
                    forced.add(("port", port))
                for load, pin in layout.loads.get(net, []):
                    if load.name in self.gone:
                        continue
                    kind = load.cell.kind
                    if kind == "logic":
                        if load.name in self.layout.port_buffers:
                            for output in layout.output_pins(load):
                                for port in layout.output_nets.get(load.pins.get(output), []):
                                    forced.add(("port", port))
                            continue
                        for output in layout.output_pins(load):
                            stack.append(load.pins.get(output))
                    elif kind == "flop":
                        key_here = register_key(load.name)
                        old_register = self.result["old_registers"].get(key_here)
                        if old_register is not None and pin not in self.old.input_pins(old_register):
                            self.scan_loads.append((instance.name, load.name, pin))
                        else:
                            forced.add(("reg", key_here, pin))
                    else:
                        forced.add((kind, load.name, pin))
        return forced


# ----------------------------------------------------------------------------
# Release nets that the patch touches
# ----------------------------------------------------------------------------

# A release net is removed when its driver is deleted, and changes its pins
# when it gains or loses a load. Clock and scan nets of the new flops are
# joined in the layout and are not counted here.
def release_nets(layout, patch):
    created = set(patch.nets)
    gone = {name for name, master in patch.deleted} | {name for name, master in patch.deleted_flops}
    removed = set()
    touched = set()
    for name in gone:
        instance = layout.instances[name]
        for pin in layout.output_pins(instance):
            if instance.pins.get(pin) is not None:
                removed.add(instance.pins[pin])
        for pin in layout.input_pins(instance):
            touched.add(instance.pins.get(pin))
    for name, pin in patch.disconnects:
        touched.add(layout.instances[name].pins.get(pin))
    for name, pin, net in patch.connects:
        if net not in created:
            touched.add(net)
    touched -= removed | created | {None} | set(CONSTANTS)
    return removed, touched


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def brace(*words):
    for word in words:
        if re.search(r"[{}\s\\]", word):
            fail("name %r cannot be braced in Tcl" % word)
    return " ".join("{%s}" % word for word in words)


def write_tcl(path, patch):
    lines = []
    for net in patch.nets:
        lines.append("eco_net_create " + brace(net))
    for name, master, origin in patch.instances:
        lines.append("eco_inst_create " + brace(name, master))
    for name, master, clock, scan, gates in patch.flops:
        lines.append("eco_flop_create " + brace(name, master, clock))
    for name, pin in patch.disconnects:
        lines.append("eco_pin_disconnect " + brace(name, pin))
    for name, pin, net in patch.connects:
        lines.append("eco_pin_connect " + brace(name, pin, net))
    for name, master in sorted(patch.deleted):
        lines.append("eco_inst_delete " + brace(name))
    for name, master in sorted(patch.deleted_flops):
        lines.append("eco_flop_delete " + brace(name))
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")
    return len(lines)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  " + "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  " + "  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def write_report(path, options, result, patch, patched, forced, counts, elapsed):
    registers = dict(result["old_registers"])
    registers.update(result["new_registers"])
    decisions = result["decisions"]
    lines = ["Netlist patch", "=============", ""]
    lines.append("Frozen synthesis   %s" % options.old_synth)
    lines.append("Patched synthesis  %s" % options.new_synth)
    lines.append("Layout             %s" % options.layout)
    lines.append("Run time           %.1f s" % elapsed)
    lines.append("")

    lines += ["1 Synthesis locality", "--------------------", ""]
    differing = result["differing"]
    equal_by_function = [key for key in differing if decisions[key][0] == "equal"]
    methods = Counter(decisions[key][1] for key in differing)
    lines.append("Every sink common to both netlists was compared by the structure of its cone, and each")
    lines.append("structural difference was decided by function (hashing, simulation of %d patterns, proof)."
                 % options.patterns)
    lines.append("")
    rows = [
        ("sinks compared", len(result["common"])),
        ("structurally equal", len(result["common"]) - len(differing)),
        ("structurally different", len(differing)),
        ("  equal in function", len(equal_by_function)),
        ("  changed in function", len(differing) - len(equal_by_function)),
    ]
    for method in ("hashing", "sweep", "proof", "simulation", "unproven"):
        if methods[method]:
            rows.append(("  decided by %s" % method, methods[method]))
    lines += table(rows, ("measure", "count"))
    lines.append("")
    scopes = Counter(scope_of(key) for key in differing)
    changed_scopes = Counter(scope_of(key) for key in differing if decisions[key][0] == "changed")
    if scopes:
        lines.append("Structural differences by top-level scope:")
        lines.append("")
        lines += table([(scope, scopes[scope], changed_scopes[scope]) for scope in sorted(scopes)],
                       ("scope", "different", "changed"))
        lines.append("")
    if len(equal_by_function) > options.local_limit:
        lines.append("Synthesis is not local: %d sinks differ in structure with the same function, so"
                     % len(equal_by_function))
        lines.append("the functional check decided them.")
        lines.append("")

    lines += ["2 Changed sinks", "---------------", ""]
    rows = []
    for key in sorted(patched, key=lambda item: sink_name(item, registers)):
        if key[0] == "reg" and key[1] in result["added"]:
            continue
        how = "reads a removed flop" if key in forced else "%s" % decisions.get(key, ("changed", "?"))[1]
        layout_pin = patch.sink_pins.get(key)
        rows.append((sink_name(key, registers), how, "%s/%s" % (layout_pin[0].name, layout_pin[1]) if layout_pin else ""))
    lines += table(rows, ("sink", "decided by", "layout pin")) if rows else ["  none"]
    lines.append("")

    lines += ["3 New flops", "-----------", ""]
    rows = [(name, master, clock, scan, ", ".join(gates) or "-") for name, master, clock, scan, gates in patch.flops]
    lines += table(rows, ("flop", "master", "clock", "chain", "clock gates")) if rows else ["  none"]
    lines.append("")

    lines += ["4 Removed flops", "---------------", ""]
    rows = [(name, master) for name, master in sorted(patch.deleted_flops)]
    lines += table(rows, ("flop", "master")) if rows else ["  none"]
    if patch.scan_loads:
        lines.append("")
        lines.append("Scan inputs left on removed flops, for restitching:")
        lines.append("")
        lines += table(sorted(patch.scan_loads), ("removed flop", "load", "pin"))
    lines.append("")

    lines += ["5 Gates added by master", "-----------------------", ""]
    masters = Counter(master for name, master, origin in patch.instances)
    masters.update(master for name, master, clock, scan, gates in patch.flops)
    rows = [(master, masters[master]) for master in sorted(masters)]
    lines += table(rows, ("master", "count")) if rows else ["  none"]
    lines.append("")
    rows = [(name, master, origin) for name, master, origin in patch.instances]
    if rows:
        lines.append("Each new gate and the patched-netlist gate it copies:")
        lines.append("")
        lines += table(rows, ("instance", "master", "copied from"))
        lines.append("")

    lines += ["6 Gates deleted", "---------------", ""]
    rows = sorted(patch.deleted)
    lines += table(rows, ("instance", "master")) if rows else ["  none"]
    lines.append("")

    lines += ["7 Counts", "--------", ""]
    lines += table(counts, ("item", "count"))
    lines.append("")
    if patch.warnings:
        lines += ["8 Warnings", "----------", ""]
        lines += ["  " + warning for warning in patch.warnings]
        lines.append("")
    with open(path, "w") as text:
        text.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Netlist part of a functional ECO on the routed layout")
    parser.add_argument("--old-synth", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="routed netlist of the frozen layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--plain-flops", nargs="+",
                        default=[r"sync_stage1", r"sync_stage2", r"release_stage", r"pipeline_stage"],
                        help="name patterns of flops that stay off the scan chains")
    parser.add_argument("--patterns", type=int, default=1024, help="random patterns of the simulation")
    parser.add_argument("--budget", type=int, default=20000, help="conflicts of one proof at a sink")
    parser.add_argument("--window", type=int, default=300, help="nodes of one proof in the sweep")
    parser.add_argument("--window-budget", type=int, default=300, help="conflicts of one proof in the sweep")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--local-limit", type=int, default=100,
                        help="sinks equal in function but not in structure above which synthesis counts as not local")
    options = parser.parse_args()
    start = time.time()

    def log(message):
        print("netlist_patch: %s (%.0f s)" % (message, time.time() - start), flush=True)

    try:
        cells = read_liberty(options.liberty)
        log("%d Liberty cells" % len(cells))
        old = Netlist(options.old_synth, cells)
        new = Netlist(options.new_synth, cells)
        layout = Layout(Netlist(options.layout, cells))
        log("netlists read: %d, %d and %d instances"
            % (len(old.instances), len(new.instances), len(layout.netlist.instances)))

        missing = sorted(key for key in index_registers(old) if key not in layout.registers)
        if missing:
            fail("%d registers of the frozen netlist are not in the layout, such as %s" % (len(missing), missing[0]))

        result = compare(old, new, options, log)
        changed = {key for key, (verdict, method) in result["decisions"].items() if verdict == "changed"}
        added = set(result["added"])
        fresh = {key for key in result["new_sinks"] if key[0] == "reg" and key[1] in added}
        fresh |= {key for key in result["new_sinks"] if key not in result["old_sinks"] and key not in fresh}

        forced = set()
        while True:
            patched = changed | fresh | forced
            patch = Patch(old, new, layout, result, options)
            patch.build(patched)
            patch.sweep(result["removed"])
            stranded = {key for key in patch.stranded(result["removed"]) if key in result["new_sinks"]}
            if stranded <= patched:
                break
            forced |= stranded - patched
            log("%d sinks read a removed flop and are patched too" % len(forced))

        lines = write_tcl(options.tcl, patch)
        removed_nets, touched_nets = release_nets(layout.netlist, patch)
        counts = [
            ("changed sinks", len(patched - fresh)),
            ("  of them forced by removed flops", len(forced - changed)),
            ("new flops", len(patch.flops)),
            ("removed flops", len(patch.deleted_flops)),
            ("gates added", len(patch.instances)),
            ("gates deleted", len(patch.deleted)),
            ("nets created", len(patch.nets)),
            ("pins disconnected", len(patch.disconnects)),
            ("pins connected", len(patch.connects)),
            ("release nets removed", len(removed_nets)),
            ("release nets with changed pins", len(touched_nets)),
            ("Tcl lines", lines),
        ]
        write_report(options.report, options, result, patch, patched, forced, counts, time.time() - start)
        for item, count in counts:
            print("%-34s %d" % (item.strip(), count))
        for warning in patch.warnings:
            print("netlist_patch: warning: %s" % warning)
        unproven = sum(1 for verdict, method in result["decisions"].values() if method == "unproven")
        if unproven:
            print("netlist_patch: warning: %d sinks were not proven equal and are patched" % unproven)
    except PatchError as error:
        print("netlist_patch: error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

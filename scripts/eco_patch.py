#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

# LIBERTY
# Only the attributes that give a cell's function are read, in file order: a pin's direction,
# function and clock flag, and the ff, latch and statetable groups. Timing tables are skipped.
LIBERTY_TOKEN = re.compile(
    r'^\s*(cell|bus|pin|ff|latch|statetable)\s*\(\s*"?([^)"]*)"?\s*\)'
    r'|^\s*(direction|function|next_state|data_in|enable|clock)\s*:\s*"?([^";]*)"?\s*;',
    re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}          # pin: function text or None
        self.clocks = set()
        self.state = None          # ('ff', variables, next_state) or ('latch', variables, data_in)
        self.opaque = False        # statetable, or an output without a function


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        group = None
        for match in LIBERTY_TOKEN.finditer(text):
            kind, argument, attribute, value = match.groups()
            if kind == "cell":
                cell = Cell(argument.strip()) if argument.strip() in wanted else None
                if cell:
                    cells.setdefault(cell.name, cell)
                    cell = cells[cell.name]
                pin = group = None
            elif cell is None:
                continue
            elif kind in ("pin", "bus"):
                pin = argument.strip()
                group = None
            elif kind in ("ff", "latch"):
                cell.state = [kind, [name.strip() for name in argument.split(",")], None]
                group = kind
            elif kind == "statetable":
                cell.opaque = True
            elif attribute == "direction" and pin is not None:
                if value == "input":
                    cell.inputs.add(pin)
                elif value == "output":
                    cell.outputs.setdefault(pin, None)
            elif attribute == "function" and pin is not None:
                cell.outputs[pin] = value.strip()
            elif attribute == "clock" and pin is not None and value.strip() == "true":
                cell.clocks.add(pin)
            elif attribute in ("next_state", "data_in") and group:
                cell.state[2] = value.strip()
    for cell in cells.values():
        if any(function is None for function in cell.outputs.values()):
            cell.opaque = True
    return cells


# BOOLEAN FUNCTIONS of Liberty, as trees of ('and'|'or'|'xor', a, b), ('not', a), pin names
# and the constants 0 and 1
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = int(token)
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"function {text!r} not read to its end")
    return tree


def python_of(tree, names):
    if tree in (0, 1):
        return "M" if tree else "0"
    if isinstance(tree, str):
        return names[tree]
    if tree[0] == "not":
        return f"(M ^ {python_of(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
    return f"({python_of(tree[1], names)} {operator} {python_of(tree[2], names)})"


def smt_of(tree, names):
    if tree in (0, 1):
        return "true" if tree else "false"
    if isinstance(tree, str):
        return names[tree]
    if tree[0] == "not":
        return f"(not {smt_of(tree[1], names)})"
    return f"({tree[0]} {smt_of(tree[1], names)} {smt_of(tree[2], names)})"


def linear(tree):
    if isinstance(tree, (str, int)):
        return True
    return tree[0] in ("not", "xor") and all(linear(child) for child in tree[1:])


def linear_form(tree, forms):
    if tree in (0, 1):
        return (frozenset(), tree)
    if isinstance(tree, str):
        return forms[tree]
    if tree[0] == "not":
        terms, parity = linear_form(tree[1], forms)
        return (terms, 1 - parity)
    left = linear_form(tree[1], forms)
    right = linear_form(tree[2], forms)
    return (left[0] ^ right[0], left[1] ^ right[1])


def xor_term(form):
    terms, parity = form
    ordered = sorted(terms, key=lambda name: (len(name), name))
    if not ordered:
        body = "true" if parity else "false"
        return body
    body = ordered[0] if len(ordered) == 1 else f"(xor {' '.join(ordered)})"
    return f"(not {body})" if parity else body


def leaves(tree):
    if isinstance(tree, str):
        return {tree}
    if isinstance(tree, tuple):
        return set().union(*(leaves(child) for child in tree[1:]))
    return set()


# VERILOG NETLIST
# A flat structural netlist: ports, wires, cells with named connections, and assigns.
# Names follow the database: an escaped name keeps its brackets as \[ \], a bus bit is
# name[index].
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


def database_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.cells = {}            # instance: (master, {pin: net})
        self.alias = {}
        self.read(path)

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        position = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise ValueError(f"{path}: expected {expected!r}, read {token!r}")
            return token

        def bits(name):
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        def reference():
            token = take()
            if token == "{":
                result = []
                while True:
                    result += reference()
                    if take() == "}":
                        return result
            if "'" in token:
                base = token.split("'")[1][0].lower()
                width = int(token.split("'")[0])
                value = int(token.split("'")[1][1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
                return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
            name = database_name(token)
            if tokens[position] == "[":
                take("[")
                high = int(take())
                low = high
                if tokens[position] == ":":
                    take(":")
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return bits(name)

        take("module")
        take()
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = database_name(take())
                    if width:
                        self.buses[name] = width
                    if token == "input":
                        self.inputs += bits(name)
                    elif token == "output":
                        self.outputs += bits(name)
                    if take() == ";":
                        break
            elif token == "assign":
                left = reference()
                take("=")
                right = reference()
                take(";")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                master = token
                instance = database_name(take())
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    connection = reference() if tokens[position] != ")" else []
                    take(")")
                    if len(connection) == 1:
                        pins[pin] = connection[0]
                    else:
                        for index, net in enumerate(connection):
                            pins[f"{pin}[{len(connection) - 1 - index}]"] = net
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                self.cells[instance] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net


# RANDOM SIMULATION
# Every source (input port, register state, output of an opaque cell) gets random bits keyed
# by its name, the same in both netlists. Registers are keyed by instance name and valued as
# the bit they took in (D, with scan enable low), whatever polarity their cell stores.
class Design:
    def __init__(self, netlist, cells, words, seed, constants):
        self.netlist = netlist
        self.random_width = 64 * words
        self.counterexamples = []  # source key: bit, one dict for each vector that z3 found
        self.width = self.random_width
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.constants = constants
        self.cells = cells
        self.driver = {}           # net: (instance, pin) or ('port', name) or ('const', value)
        self.loads = collections.defaultdict(list)
        self.registers = {}        # instance: (cell, polarity of the first state variable)
        self.opaque = set()
        self.value = {}
        self.clock_nets = set()
        self.build()

    # A third of the random vectors is uniform, a third mostly 0 and a third mostly 1. The
    # counterexamples of failed proofs follow them, with random bits where they leave a source
    # free, so that each tells apart the nets that it once made look equal.
    def random(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        generator = random.Random(digest)
        width = self.random_width
        part = width // 3
        uniform = generator.getrandbits(width - 2 * part)
        low = high = (1 << part) - 1
        for draw in range(4):
            low &= generator.getrandbits(part)
            high &= generator.getrandbits(part)
        high ^= (1 << part) - 1
        bits = uniform | (low << (width - 2 * part)) | (high << (width - part))
        for position, vector in enumerate(self.counterexamples):
            bit = vector[key] if key in vector else generator.getrandbits(1)
            bits |= bit << (width + position)
        return bits

    def build(self):
        netlist = self.netlist
        for name in netlist.inputs:
            self.driver[name] = ("port", name)
        for instance, (master, pins) in netlist.cells.items():
            cell = self.cells.get(master)
            if cell is None:
                if not any(pin for pin in pins):
                    continue
                raise SystemExit(f"eco_patch: no Liberty for {master} ({instance})")
            for pin, net in pins.items():
                net = netlist.resolve(net)
                base = pin.split("[")[0]
                if pin in cell.outputs or base in cell.outputs:
                    if net.startswith("1'b"):
                        continue
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {net} has two drivers in {netlist.path}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            if cell.state:
                self.registers[instance] = (cell, self.state_polarity(cell))
            elif cell.opaque:
                self.opaque.add(instance)
        for name in netlist.outputs:
            self.loads[netlist.resolve(name)].append(("port", name))
        self.mark_clock_nets()

    def state_polarity(self, cell):
        kind, variables, text = cell.state
        tree = parse_function(text)
        values = {name: 0 for name in leaves(tree)}
        values["D"] = 1
        if kind == "latch":
            return 0 if evaluate_constant(tree, values) else 1
        value = evaluate_constant(tree, values)
        values["D"] = 0
        if evaluate_constant(tree, values) == value:
            raise SystemExit(f"eco_patch: next state of {cell.name} does not follow D with SE low")
        return 0 if value else 1

    # Nets of the clock network: back from every clock pin through the cells that drive it,
    # a clock gate through its clock input alone.
    def mark_clock_nets(self):
        pending = []
        for instance, (master, pins) in self.netlist.cells.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            for pin in cell.clocks:
                if pin in pins:
                    pending.append(self.netlist.resolve(pins[pin]))
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = self.driver.get(net)
            if not driver or driver[0] in ("port", "const") or driver[0] in self.registers:
                continue
            master, pins = self.netlist.cells[driver[0]]
            cell = self.cells[master]
            followed = cell.clocks & set(pins) if cell.opaque else cell.inputs & set(pins)
            pending += [self.netlist.resolve(pins[pin]) for pin in followed]

    def source(self, net):
        driver = self.driver.get(net)
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            if driver[1] in self.constants:
                return ("const", self.constants[driver[1]])
            return ("port", driver[1])
        instance, pin = driver
        if instance in self.registers:
            return ("register", instance, pin)
        if instance in self.opaque:
            return ("opaque", instance, pin)
        tree = self.output_function(instance, pin)
        if tree in (0, 1):
            return ("tie", instance, pin, tree)
        return ("gate", instance, pin)

    def output_function(self, instance, pin):
        master, pins = self.netlist.cells[instance]
        return cell_function(self.cells, master, pin)[0]

    def evaluate(self):
        self.width = self.random_width + len(self.counterexamples)
        self.mask = (1 << self.width) - 1
        self.value = {}
        value = self.value
        if not hasattr(self, "order"):
            self.order = self.topological_order()
        for net in self.order:
            kind = self.source(net)
            if kind[0] == "const":
                value[net] = self.mask if kind[1] else 0
            elif kind[0] == "tie":
                value[net] = self.mask if kind[3] else 0
            elif kind[0] == "undriven":
                value[net] = 0
            elif kind[0] == "port":
                value[net] = self.random(f"port:{kind[1]}")
            elif kind[0] == "opaque":
                value[net] = self.random(f"opaque:{kind[1]}/{kind[2]}")
            elif kind[0] == "register":
                cell, polarity = self.registers[kind[1]]
                state = self.random(f"register:{kind[1]}")
                first = state ^ (self.mask if polarity else 0)
                names = {cell.state[1][0]: "a", cell.state[1][1]: "b"}
                function = eval(f"lambda a, b, M: {python_of(self.output_function(kind[1], kind[2]), names)}")
                value[net] = function(first, self.mask ^ first, self.mask)
            else:
                master, pins = self.netlist.cells[kind[1]]
                tree, inputs, function = cell_function(self.cells, master, kind[2])
                value[net] = function([self.pin_value(pins, name) for name in inputs], self.mask)

    def pin_value(self, pins, pin):
        if pin not in pins:
            return 0
        return self.value[self.netlist.resolve(pins[pin])]

    def topological_order(self):
        nets = set(self.driver) | set(self.loads)
        order = []
        state = {}
        for start in sorted(nets):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise SystemExit(f"eco_patch: combinational loop through {net} in {self.netlist.path}")
                state[net] = 1
                stack.append((net, True))
                for child in self.fanin(net):
                    if state.get(child) != 2:
                        stack.append((child, False))
        return order

    def fanin(self, net):
        kind = self.source(net)
        if kind[0] != "gate":
            return []
        master, pins = self.netlist.cells[kind[1]]
        return [self.netlist.resolve(pins[pin]) for pin in sorted(leaves(self.output_function(kind[1], kind[2])))
                if pin in pins]

    # What the design computes at each register and opaque input and at each output
    def observed(self):
        points = {}
        for instance, (cell, polarity) in self.registers.items():
            master, pins = self.netlist.cells[instance]
            tree = parse_function(cell.state[2])
            inputs = sorted(leaves(tree))
            names = {name: f"v[{index}]" for index, name in enumerate(inputs)}
            arguments = [self.pin_value(pins, name) for name in inputs]
            first = compiled(python_of(tree, names))(arguments, self.mask)
            points[f"register:{instance}"] = first ^ (self.mask if polarity else 0)
        for instance in self.opaque:
            master, pins = self.netlist.cells[instance]
            cell = self.cells[master]
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.inputs or pin in cell.inputs:
                    if pin not in cell.clocks and pin.split("[")[0] not in cell.clocks:
                        points[f"input:{instance}/{pin}"] = self.value.get(self.netlist.resolve(net), 0)
        for name in self.netlist.outputs:
            points[f"output:{name}"] = self.value.get(self.netlist.resolve(name), 0)
        return points

    def register_input(self, instance):
        master, pins = self.netlist.cells[instance]
        return self.netlist.resolve(pins["D"])


_compiled = {}
_functions = {}


def cell_function(cells, master, pin):
    key = (master, pin)
    if key not in _functions:
        tree = parse_function(cells[master].outputs[pin])
        inputs = sorted(leaves(tree))
        names = {name: f"v[{index}]" for index, name in enumerate(inputs)}
        _functions[key] = (tree, inputs, compiled(python_of(tree, names)))
    return _functions[key]


def compiled(expression):
    if expression not in _compiled:
        _compiled[expression] = eval(f"lambda v, M: {expression}")
    return _compiled[expression]


def evaluate_constant(tree, values):
    if tree in (0, 1):
        return tree
    if isinstance(tree, str):
        return values[tree]
    if tree[0] == "not":
        return 1 - evaluate_constant(tree[1], values)
    left = evaluate_constant(tree[1], values)
    right = evaluate_constant(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[tree[0]]


# CANDIDATES in the routed netlist for a net of the new one
# Among equal nets the one nearest its logic is taken: not an input port's own net, then the
# fewest buffers after a logic driver, since hold and repair buffers only copy it.
def buffer_depth(design, net):
    depth = 0
    while depth < 32:
        kind = design.source(net)
        if kind[0] != "gate":
            return depth
        master, pins = design.netlist.cells[kind[1]]
        tree = design.output_function(kind[1], kind[2])
        if not isinstance(tree, str):
            return depth
        net = design.netlist.resolve(pins[tree])
        depth += 1
    return depth


def candidate_index(design):
    exact = collections.defaultdict(list)
    for net, value in design.value.items():
        if net in design.clock_nets or net.startswith("1'b"):
            continue
        kind = design.source(net)
        if kind[0] == "undriven":
            continue
        if value in (0, design.mask) and kind[0] != "tie":
            continue
        if not design.loads.get(net) and kind[0] != "register":
            continue
        exact[value].append(net)
    for value, nets in exact.items():
        nets.sort(key=lambda net: (design.source(net)[0] == "port", buffer_depth(design, net),
                                   len(design.loads.get(net, [])), net))
    return exact


# SAT CHECK of the matches, in z3
# Within a run, each net of the routed side that has a net of equal (or opposite) signature in
# the new side's cones is speculated equal to it: it is defined from its inputs as they are,
# checked against that net, and its loads read that net instead. Every check is then small,
# and if all pass, all hold, by induction from the inputs up. A failed speculation is taken
# out and the run repeated. A failed check gives a counterexample for the simulation.
class Proof:
    def __init__(self, new, old):
        self.designs = {"a": new, "b": old}
        self.answers = {}
        self.refuted = set()
        self.calls = 0
        self.found = []
        self.seconds = []

    def variable(self, key):
        if key not in self.sources:
            self.sources[key] = f"s{len(self.sources)}"
            self.lines.append(f"(declare-const {self.sources[key]} Bool)")
        return self.sources[key]

    # Nets of XOR, XNOR, buffers and inverters are written as one XOR of the nets that feed
    # their tree, in a fixed order, with the parity apart, so that parity trees over the same
    # nets give the same term however they were built.
    def net(self, side, net):
        design = self.designs[side]
        names = self.names[side]
        forms = self.forms[side]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in names:
                pending.pop()
                continue
            kind = design.source(current)
            form = None
            if kind[0] == "gate":
                master, pins = design.netlist.cells[kind[1]]
                tree = design.output_function(kind[1], kind[2])
                missing = [design.netlist.resolve(pins[pin]) for pin in sorted(leaves(tree))
                           if pin in pins and design.netlist.resolve(pins[pin]) not in names]
                if missing:
                    pending += missing
                    continue
                if linear(tree):
                    form = linear_form(tree, {pin: forms[design.netlist.resolve(pins[pin])] if pin in pins
                                              else (frozenset(), 0) for pin in sorted(leaves(tree))})
                    expression = xor_term(form)
                else:
                    arguments = {pin: names[design.netlist.resolve(pins[pin])] if pin in pins else "false"
                                 for pin in sorted(leaves(tree))}
                    expression = smt_of(tree, arguments)
            elif kind[0] in ("const", "tie"):
                form = (frozenset(), kind[-1])
                expression = xor_term(form)
            elif kind[0] == "undriven":
                form = (frozenset(), 0)
                expression = "false"
            elif kind[0] == "port":
                expression = self.variable(f"port:{kind[1]}")
                form = (frozenset([expression]), 0)
            elif kind[0] == "opaque":
                expression = self.variable(f"opaque:{kind[1]}/{kind[2]}")
                form = (frozenset([expression]), 0)
            else:
                cell, polarity = design.registers[kind[1]]
                state = self.variable(f"register:{kind[1]}")
                tree = design.output_function(kind[1], kind[2])
                form = linear_form(tree, {cell.state[1][0]: (frozenset([state]), polarity),
                                          cell.state[1][1]: (frozenset([state]), 1 - polarity)})
                expression = xor_term(form)
            name = f"{side}{self.count}"
            self.count += 1
            self.lines.append(f"(declare-const {name} Bool)\n(assert (= {name} {expression}))")
            names[current] = name
            forms[current] = form if form is not None else (frozenset([name]), 0)
            merge = self.speculate(side, current, kind)
            if merge:
                other, inverted = merge
                self.merges.append((other, current, inverted, name))
                names[current] = f"(not {self.names['a'][other]})" if inverted else self.names["a"][other]
                terms, parity = self.forms["a"][other]
                forms[current] = (terms, parity ^ inverted)
            pending.pop()
        return names[net]

    def speculate(self, side, net, kind):
        if side != "b" or kind[0] not in ("gate", "tie"):
            return None
        value = self.designs["b"].value[net]
        mask = self.designs["b"].mask
        for candidate, inverted in ((self.signatures.get(value), 0), (self.signatures.get(value ^ mask), 1)):
            if candidate is not None and (candidate, net, inverted) not in self.refuted:
                return candidate, inverted
        return None

    def check(self, pairs, z3, timeout_ms):
        asked = [pair for pair in dict.fromkeys(pairs) if pair not in self.answers]
        if asked:
            for pair, answer in zip(asked, self.run(asked, z3, timeout_ms)):
                self.answers[pair] = answer
        return [self.answers[pair] for pair in pairs]

    def run(self, pairs, z3, timeout_ms):
        while True:
            self.names = {"a": {}, "b": {}}
            self.forms = {"a": {}, "b": {}}
            self.lines = ["(set-option :timeout %d)" % timeout_ms]
            self.sources = {}
            self.merges = []
            self.count = 0
            self.signatures = {}
            for new_net, old_net, inverted in pairs:
                self.net("a", new_net)
            for net in self.names["a"]:
                self.signatures.setdefault(self.designs["a"].value[net], net)
            for new_net, old_net, inverted in pairs:
                self.signatures[self.designs["a"].value[new_net]] = new_net
            conditions = []
            for new_net, old_net, inverted in pairs:
                self.net("b", old_net)
            for other, net, inverted, name in self.merges:
                right = f"(not {name})" if inverted else name
                conditions.append(f"(not (= {self.names['a'][other]} {right}))")
            for new_net, old_net, inverted in pairs:
                right = self.names["b"][old_net]
                conditions.append(f"(not (= {self.names['a'][new_net]} {'(not %s)' % right if inverted else right}))")
            answers = self.solve(conditions, z3)
            failed = [merge for merge, answer in zip(self.merges, answers) if answer != "unsat"]
            if not failed:
                return answers[len(self.merges):]
            self.refuted.update((other, net, inverted) for other, net, inverted, name in failed)

    # Every net is a constant bound by its definition, and each check is switched on by a
    # literal of its own, so that the solver keeps what it learnt from one check to the next.
    def solve(self, conditions, z3):
        self.calls += 1
        sources = " ".join(self.sources.values()) or "true"
        checks = [f"(declare-const c{number} Bool)\n(assert (=> c{number} {condition}))\n"
                  f"(check-sat-assuming (c{number}))\n(get-value ({sources}))\n(echo \"end of check\")"
                  for number, condition in enumerate(conditions)]
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(self.lines + checks) + "\n")
            path = handle.name
        started = time.monotonic()
        result = subprocess.run([z3, "-smt2", path], capture_output=True, text=True)
        self.seconds.append((len(conditions), round(time.monotonic() - started, 1)))
        Path(path).unlink()

        # Each check prints its answer, then the model, or an error where there is none.
        keys = {name: key for key, name in self.sources.items()}
        answers = []
        for block in result.stdout.split("end of check")[:len(conditions)]:
            lines = block.strip().splitlines()
            answer = lines[0].strip() if lines else ""
            answers.append(answer)
            if answer == "sat":
                self.found.append({keys[name]: int(value == "true") for name, value in
                                   re.findall(r"\((s\d+) (true|false)\)", block) if name in keys})
        if len(answers) != len(conditions) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            raise SystemExit(f"eco_patch: z3 gave no answer to each of {len(conditions)} checks:\n"
                             f"{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return answers


# PATCH
def cone_plan(new, old, targets, index, banned, new_registers):
    cells = []
    stops = {}
    seen = set()
    pending = list(targets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        kind = new.source(net)
        if kind[0] == "register" and kind[1] in new_registers:
            continue
        value = new.value[net]
        match = None
        if kind[0] in ("const", "tie") or value not in (0, new.mask):
            for candidate in index.get(value, []):
                if (net, candidate, 0) not in banned:
                    match = (candidate, 0)
                    break
            if match is None:
                for candidate in index.get(value ^ new.mask, []):
                    if (net, candidate, 1) not in banned:
                        match = (candidate, 1)
                        break
        if match:
            stops[net] = match
            continue
        if kind[0] not in ("gate", "tie"):
            raise SystemExit(f"eco_patch: {net} ({kind}) of the new netlist has no equal in the routed one")
        cells.append(kind[1])
        master, pins = new.netlist.cells[kind[1]]
        for pin in sorted(new.cells[master].inputs):
            if pin in pins:
                pending.append(new.netlist.resolve(pins[pin]))
    return cells, stops


# The cell or port that drives a register's clock through buffers, inverters and clock
# gates, and the gates met on the way
def clock_source(design, instance):
    master, pins = design.netlist.cells[instance]
    clock = [pin for pin in design.cells[master].clocks if pin in pins]
    net = design.netlist.resolve(pins[clock[0]])
    gates = []
    for depth in range(64):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            return (driver[1] if driver else net), gates
        master, pins = design.netlist.cells[driver[0]]
        cell = design.cells[master]
        if driver[0] in design.opaque and cell.clocks:
            gates.append(driver[0])
            net = design.netlist.resolve(pins[sorted(cell.clocks)[0]])
            continue
        tree = cell_function(design.cells, master, driver[1])[0] if driver[0] not in design.registers else None
        if tree is not None and linear(tree) and len(leaves(tree)) == 1:
            net = design.netlist.resolve(pins[next(iter(leaves(tree)))])
            continue
        return driver[0], gates
    raise SystemExit(f"eco_patch: the clock of {instance} has no source within 64 cells")


# Input pins of a patch cell, by its name in the edits; a changed register's D is one too
def input_pins(cells, netlist, cell_names, name):
    for instance, cell_name in cell_names.items():
        if cell_name == name:
            return cells[netlist.cells[instance][0]].inputs
    return {"D"}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a routed netlist towards a resynthesised one")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist written from the routed database")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edits for the database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--words", type=int, default=128, help="64-bit words of random stimulus")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held at a constant")
    parser.add_argument("--unpaired-outputs", nargs="*", default=["scan_out*"],
                        help="outputs that scan stitching drives in the routed netlist alone")
    parser.add_argument("--buffer-loads", type=int, default=6,
                        help="new loads on one routed net from which they get a buffer of their own")
    parser.add_argument("--buffer", default="BUFx4f_ASAP7_75t_R")
    parser.add_argument("--z3", default="z3")
    parser.add_argument("--timeout-ms", type=int, default=60000)
    arguments = parser.parse_args()

    constants = {}
    for item in arguments.hold:
        name, value = item.split("=")
        constants[name] = int(value)

    new_netlist = Netlist(arguments.new)
    old_netlist = Netlist(arguments.old)
    masters = {master for master, pins in new_netlist.cells.values()} | \
              {master for master, pins in old_netlist.cells.values()}
    cells = read_liberty(arguments.lib, masters)
    physical = {master for master in masters if master not in cells}
    for master in sorted(physical):
        if not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            raise SystemExit(f"eco_patch: no Liberty for {master}")
    for netlist in (new_netlist, old_netlist):
        netlist.cells = {name: entry for name, entry in netlist.cells.items() if entry[0] not in physical}

    new = Design(new_netlist, cells, arguments.words, arguments.seed, constants)
    old = Design(old_netlist, cells, arguments.words, arguments.seed, constants)
    proof = Proof(new, old)

    # Simulation, then cones of the changed registers with every match that they rest on
    # proved. Registers of the touched modules that look unchanged are proved so too,
    # because random inputs rarely pass a wide compare (a good CRC, say). The counterexample
    # of each failed proof joins the vectors, and all is simulated and planned again.
    rounds = 0
    banned = set()
    while True:
        rounds += 1
        if rounds > 20:
            raise SystemExit("eco_patch: proofs still fail after 20 rounds of counterexamples")
        new.counterexamples = old.counterexamples = list(proof.found)
        new.evaluate()
        old.evaluate()

        new_points = new.observed()
        old_points = old.observed()
        for points in (new_points, old_points):
            for key in list(points):
                if key.startswith("output:") and any(fnmatch.fnmatchcase(key[7:], pattern)
                                                     for pattern in arguments.unpaired_outputs):
                    del points[key]
        changed = sorted(key for key in new_points if key in old_points and new_points[key] != old_points[key])
        added = sorted(key for key in new_points if key not in old_points)
        dropped = sorted(key for key in old_points if key not in new_points)
        unexplained = [key for key in changed + added if not key.startswith("register:")]
        if unexplained:
            raise SystemExit("eco_patch: changes that are not register inputs: " + " ".join(unexplained[:20]))
        new_registers = [key.split(":", 1)[1] for key in added]
        changed_registers = [key.split(":", 1)[1] for key in changed]
        if rounds == 1:
            seen_changed = len(changed_registers)

        index = candidate_index(old)
        targets = [new.register_input(name) for name in changed_registers + new_registers]
        cone_cells, stops = cone_plan(new, old, targets, index, banned, set(new_registers))
        pairs = [(net, candidate, inverted) for net, (candidate, inverted) in sorted(stops.items())]
        touched = set(changed_registers) | set(new_registers)
        modules = {name.split(".")[0] for name in touched if "." in name}
        kept = [name for name in new.registers if name in old.registers and name not in touched
                and name.split(".")[0] in modules]
        kept_pairs = [(new.register_input(name), old.register_input(name), 0) for name in kept]

        found = len(proof.found)
        answers = proof.check(pairs + kept_pairs, arguments.z3, arguments.timeout_ms)
        undecided = [pair for pair, answer in zip(pairs + kept_pairs, answers) if answer == "unknown"]
        banned.update(pair for pair in undecided if pair in set(pairs))
        if any(pair in set(kept_pairs) for pair in undecided):
            raise SystemExit("eco_patch: z3 could not decide whether a register input changed")
        if all(answer == "unsat" for answer in answers):
            break
        if len(proof.found) == found and not undecided:
            raise SystemExit("eco_patch: a failed proof gave no counterexample")

    # EDITS
    cell_names = {}
    net_names = {}
    inverters = {}
    lines = [f"# Generated by scripts/eco_patch.py from {arguments.new} against {arguments.old}; do not edit."]
    lines.append("# CELLS of the new logic, with their masters in the patched synthesis")
    for number, instance in enumerate(sorted(set(cone_cells)), 1):
        cell_names[instance] = f"eco_{number}"
    for instance, name in cell_names.items():
        lines.append(f"eco_cell {tcl_word(name)} {new_netlist.cells[instance][0]}")
    lines.append("# REGISTERS that the patch adds, by their names in the patched synthesis")
    lines.append("# with the cell that roots their clock and the clock gates on the way")
    for instance in new_registers:
        cell_names[instance] = instance
        root, gates = clock_source(new, instance)
        lines.append(f"eco_register {tcl_word(instance)} {new_netlist.cells[instance][0]} {tcl_word(root)} "
                     f"{{{' '.join(tcl_word(gate) for gate in gates)}}}")

    def net_for(net):
        if net in stops:
            candidate, inverted = stops[net]
            if not inverted:
                return candidate
            if candidate not in inverters:
                number = len(inverters) + 1
                inverters[candidate] = (f"eco_inv_{number}", f"eco_inv_net_{number}")
                lines.append(f"eco_cell {tcl_word(inverters[candidate][0])} INVx1_ASAP7_75t_R")
                lines.append(f"eco_net {tcl_word(inverters[candidate][1])}")
                lines.append(f"eco_connect {tcl_word(inverters[candidate][0])} A {tcl_word(candidate)}")
                lines.append(f"eco_connect {tcl_word(inverters[candidate][0])} Y {tcl_word(inverters[candidate][1])}")
            return inverters[candidate][1]
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names) + 1}"
            lines.append(f"eco_net {tcl_word(net_names[net])}")
        return net_names[net]

    # Pins of the new cells and the changed register inputs, each on the net that it reads or
    # drives in the routed database
    pins_on = []
    for instance, name in cell_names.items():
        master, pins = new_netlist.cells[instance]
        cell = cells[master]
        for pin, net in sorted(pins.items()):
            if pin in cell.clocks:
                continue
            pins_on.append(("connect", name, pin, net_for(new_netlist.resolve(net))))
    for instance in changed_registers:
        pins_on.append(("reconnect", instance, "D", net_for(new.register_input(instance))))

    # A routed net that the patch loads with many pins (a reset, say) gets a buffer for them, so
    # that its own loads keep their timing.
    routed_loads = collections.Counter(net for kind, name, pin, net in pins_on
                                       if not net.startswith("eco_") and pin in input_pins(cells, new_netlist,
                                                                                             cell_names, name))
    buffers = {}
    for net, count in sorted(routed_loads.items()):
        if count >= arguments.buffer_loads:
            number = len(buffers) + 1
            buffers[net] = (f"eco_buf_{number}", f"eco_buf_net_{number}")
            lines.append(f"eco_cell {tcl_word(buffers[net][0])} {arguments.buffer}")
            lines.append(f"eco_net {tcl_word(buffers[net][1])}")
            lines.append(f"eco_connect {tcl_word(buffers[net][0])} A {tcl_word(net)}")
            lines.append(f"eco_connect {tcl_word(buffers[net][0])} Y {tcl_word(buffers[net][1])}")

    lines.append("# NETS AND PINS")
    for kind, name, pin, net in pins_on:
        if net in buffers and pin in input_pins(cells, new_netlist, cell_names, name):
            net = buffers[net][1]
        if kind == "connect":
            lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}")
        else:
            lines.append(f"eco_reconnect {tcl_word(name)} {pin} {tcl_word(net)}")

    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    # REPORT
    with open(arguments.report, "w") as report:
        report.write(f"new netlist {arguments.new}: {len(new.registers)} registers\n")
        report.write(f"routed netlist {arguments.old}: {len(old.registers)} registers\n")
        report.write(f"random vectors {new.width}, seed {arguments.seed}, held {' '.join(arguments.hold)}\n")
        report.write(f"changed registers {len(changed_registers)} ({seen_changed} seen in random runs, "
                     f"{len(changed_registers) - seen_changed} by proof), new registers {len(new_registers)}, "
                     f"routed points without a counterpart {len(dropped)}\n")
        report.write(f"cells from the new netlist {len(set(cone_cells))}, inverters for complements {len(inverters)}, "
                     f"buffers for routed nets with {arguments.buffer_loads} new loads or more {len(buffers)}, "
                     f"new nets {len(net_names) + len(inverters) + len(buffers)}\n")
        report.write(f"matches proved by z3 {len(pairs)} (rounds {rounds}, z3 runs {proof.calls}, "
                     f"counterexamples {len(proof.found)}, undecided {len(banned)}, "
                     f"checks and seconds of each run {proof.seconds}); "
                     f"registers proved unchanged {len(kept)}\n")
        for name in changed_registers:
            report.write(f"changed {name}\n")
        for name in new_registers:
            report.write(f"new {name}\n")
        for key in dropped:
            report.write(f"routed only {key}\n")
        for net, candidate, inverted in pairs:
            report.write(f"match {net} {'!' if inverted else '='} {candidate}\n")
        for pair in sorted(banned):
            report.write(f"undecided {pair[0]} {'!' if pair[2] else '='} {pair[1]}\n")
    print(f"eco_patch: {len(changed_registers)} changed and {len(new_registers)} new registers, "
          f"{len(set(cone_cells))} cells, {len(inverters)} inverters and {len(buffers)} buffers added, "
          f"{len(pairs)} matches proved, "
          f"{len(kept)} registers proved unchanged")


if __name__ == "__main__":
    main()

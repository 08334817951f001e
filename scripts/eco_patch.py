#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import time
from collections import Counter, defaultdict
from types import SimpleNamespace

import numpy as np

STANDARD_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_FOLDER = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM_CORNER = "_slow_1p08V_125C.lib"
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9]+(?:_[A-Za-z0-9]+)*_$")
CONSTANT_NAMES = ("1'b0", "1'b1")
RARE = 0.01
SUPPORT_LIMIT = 32
ENUMERATED_SUPPORT = 16
SAMPLED_PATTERNS = 65536
SAMPLED_MINTERMS = 4096
AIMED_BLOCK = 512
AIMED_QUOTA = 8
SPARSE_PATTERNS = 4096
MINIMUM_CARE = 0.025
MINIMUM_EVENTS = 8
DEAD = "dead"
PLAIN = ("direct", "inverted")
GATES = {"and": ("sg13g2_and2_1", ("A", "B")), "or": ("sg13g2_or2_1", ("A", "B")),
         "and_not": ("sg13g2_nor2b_1", ("B_N", "A")), "or_not": ("sg13g2_nand2b_1", ("A_N", "B"))}
CHAIN_DEPTH = 6
DEEP_RANDOM = 8192
DEEP_AIMED = 32768
DEEP_SETS = 4
COUNTEREXAMPLE_ROUNDS = 6
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
VARIABLE_MASKS = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0,
                  0xFF00FF00FF00FF00, 0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]


class EcoError(Exception):
    pass


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("file", [], {}, [])
    stack = [root]
    position = 0
    count = len(tokens)

    def skip_newlines(index):
        while index < count and tokens[index] == "\n":
            index += 1
        return index

    while position < count:
        token = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise EcoError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        name = token
        position = skip_newlines(position + 1)
        token = tokens[position] if position < count else ""
        if token == ":":
            position += 1
            values = []
            while position < count and tokens[position] not in (";", "\n", "}"):
                values.append(tokens[position].strip('"'))
                position += 1
            stack[-1][2][name] = " ".join(values)
        elif token == "(":
            position += 1
            arguments = [""]
            while position < count and tokens[position] != ")":
                if tokens[position] == ",":
                    arguments.append("")
                elif tokens[position] != "\n":
                    arguments[-1] += tokens[position].strip('"')
                position += 1
            arguments = [argument.strip() for argument in arguments if argument.strip()]
            position = skip_newlines(position + 1)
            if position < count and tokens[position] == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2].setdefault(name, arguments)
        else:
            raise EcoError(f"{path}: cannot read the Liberty near '{name} {token}'")
    if len(stack) != 1:
        raise EcoError(f"{path}: unbalanced braces")
    return root


EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])(?![\w])|(\S))")


class Expression:
    """A Liberty function, turned into Python on numpy words: ! and ' invert, ^ is xor, * & and a blank are and,
    + and | are or, in that order of binding."""

    def __init__(self, text, variables=None):
        self.text = text
        self.tokens = []
        for match in EXPRESSION_TOKEN.finditer(text):
            if match.group(1):
                self.tokens.append(("name", match.group(1)))
            elif match.group(2):
                self.tokens.append(("constant", match.group(2)))
            elif match.group(3):
                self.tokens.append(("operator", match.group(3)))
        self.fixed = variables is not None
        self.variables = list(variables or [])
        self.position = 0
        self.code = self.either()
        if self.position != len(self.tokens):
            raise EcoError(f"cannot read the function '{text}'")
        self.function = eval(f"lambda v, o, z: {self.code}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def either(self):
        code = self.both()
        while self.peek() in (("operator", "+"), ("operator", "|")):
            self.position += 1
            code = f"({code} | {self.both()})"
        return code

    def both(self):
        code = self.exclusive()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                self.position += 1
            elif not (kind in ("name", "constant") or value in ("(", "!")):
                return code
            code = f"({code} & {self.exclusive()})"

    def exclusive(self):
        code = self.unary()
        while self.peek() == ("operator", "^"):
            self.position += 1
            code = f"({code} ^ {self.unary()})"
        return code

    def unary(self):
        if self.peek() == ("operator", "!"):
            self.position += 1
            return f"(~{self.unary()})"
        code = self.primary()
        while self.peek() == ("operator", "'"):
            self.position += 1
            code = f"(~{code})"
        return code

    def primary(self):
        kind, value = self.peek()
        self.position += 1
        if kind == "constant":
            return "o" if value == "1" else "z"
        if kind == "name":
            if value not in self.variables:
                if self.fixed:
                    raise EcoError(f"the function '{self.text}' reads {value}")
                self.variables.append(value)
            return f"v[{self.variables.index(value)}]"
        if value == "(":
            code = self.either()
            if self.peek() != ("operator", ")"):
                raise EcoError(f"cannot read the function '{self.text}'")
            self.position += 1
            return code
        raise EcoError(f"cannot read the function '{self.text}'")


def truth_table(function, count):
    words = [np.array([VARIABLE_MASKS[index]], dtype=np.uint64) for index in range(count)]
    value = int(function(words, np.array([ALL_ONES]), np.zeros(1, np.uint64))[0])
    return value & ((1 << (1 << count)) - 1)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.direction = {}
        self.bus = {}
        self.outputs = []
        self.clock_pins = set()
        self.held_pins = set()
        self.endpoint_pins = []
        self.asynchronous_pins = []
        self.identity = False
        self.constant = None
        self.table = None

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]


def variables_of(text):
    return Expression(text).variables


def read_master(group, types, macro):
    master = Master(group[1][0])
    attributes = group[2]
    state = None
    scan_pins = set()
    enable_pins = []
    three_state = False
    pin_functions = {}

    def add_pin(name, pin_attributes, direction):
        master.direction[name] = direction
        if "function" in pin_attributes and direction == "output":
            pin_functions[name] = pin_attributes["function"]
        if "three_state" in pin_attributes:
            nonlocal three_state
            three_state = True
        if pin_attributes.get("nextstate_type") in ("scan_in", "scan_enable"):
            scan_pins.add(name)
        if pin_attributes.get("nextstate_type") == "scan_enable" or \
                pin_attributes.get("signal_type") == "test_scan_enable" or \
                pin_attributes.get("clock_gate_test_pin") == "true":
            master.held_pins.add(name)
        if pin_attributes.get("clock") == "true" or pin_attributes.get("clock_gate_clock_pin") == "true":
            master.clock_pins.add(name)
        if pin_attributes.get("clock_gate_enable_pin") == "true":
            enable_pins.append(name)

    for kind, arguments, child_attributes, children in group[3]:
        if kind == "pin":
            for name in arguments:
                add_pin(name, child_attributes, child_attributes.get("direction"))
        elif kind == "bus":
            bus_type = types.get(child_attributes.get("bus_type"))
            if bus_type is None:
                raise EcoError(f"{master.name}: bus {arguments[0]} has no known bus_type")
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            step = 1 if last >= first else -1
            bits = [f"{arguments[0]}[{index}]" for index in range(first, last + step, step)]
            master.bus[arguments[0]] = bits
            for bit in bits:
                add_pin(bit, child_attributes, child_attributes.get("direction"))
        elif kind in ("ff", "latch"):
            state = (kind, arguments, child_attributes)
        elif kind == "memory":
            macro = True

    if "clock_gating_integrated_cell" in attributes:
        master.kind = "gate"
        master.endpoint_pins = enable_pins
        master.outputs = [(pin, None, None) for pin, direction in master.direction.items() if direction == "output"]
        return master
    if state:
        kind, names, state_attributes = state
        master.kind = "flop" if kind == "ff" else "latch"
        data = variables_of(state_attributes.get("next_state" if kind == "ff" else "data_in", "0"))
        clocks = variables_of(state_attributes.get("clocked_on" if kind == "ff" else "enable", "0"))
        asynchronous = []
        for attribute in ("clear", "preset"):
            if attribute in state_attributes:
                asynchronous += [name for name in variables_of(state_attributes[attribute]) if name not in asynchronous]
        master.clock_pins |= set(clocks)
        master.asynchronous_pins = asynchronous
        master.endpoint_pins = [pin for pin in data if pin not in scan_pins] + asynchronous
        for pin, text in pin_functions.items():
            master.outputs.append((pin, [0, 1], Expression(text, names).function))
        return master
    if macro:
        master.kind = "macro"
        master.endpoint_pins = master.inputs()
        master.outputs = [(pin, None, None) for pin, direction in master.direction.items() if direction == "output"]
        return master
    outputs = [pin for pin, direction in master.direction.items() if direction == "output"]
    if not outputs:
        master.kind = "physical"
        return master
    if three_state or any(pin not in pin_functions for pin in outputs):
        master.kind = "unknown"
        return master
    inputs = master.inputs()
    for pin in outputs:
        expression = Expression(pin_functions[pin])
        missing = [name for name in expression.variables if name not in inputs]
        if missing:
            raise EcoError(f"{master.name}: the function of {pin} reads {missing}")
        master.outputs.append((pin, [inputs.index(name) for name in expression.variables], expression.function))
    if len(outputs) == 1:
        pin, order, function = master.outputs[0]
        if not order:
            master.kind = "tie"
            master.constant = truth_table(function, 0) & 1
        else:
            master.table = (order, truth_table(function, len(order)))
            master.identity = len(order) == 1 and master.table[1] == 0b10
    return master


class Library:
    def __init__(self, standard_cells, sram_folder):
        self.masters = {}
        self.sram_folder = sram_folder
        self.files = [standard_cells]
        self.read(standard_cells, False)

    def read(self, path, macro):
        if not os.path.isfile(path):
            raise EcoError(f"missing Liberty file {path}")
        root = liberty_groups(path)
        for library in root[3]:
            types = {}
            for kind, arguments, attributes, children in library[3]:
                if kind == "type":
                    types[arguments[0]] = attributes
            for group in library[3]:
                if group[0] == "cell":
                    self.masters[group[1][0]] = read_master(group, types, macro)

    def master(self, name):
        if name not in self.masters:
            path = os.path.join(self.sram_folder, name + SRAM_CORNER)
            if not os.path.isfile(path):
                raise EcoError(f"the cell {name} is in neither the standard cell Liberty nor {path}")
            self.files.append(path)
            self.read(path, True)
            if name not in self.masters:
                raise EcoError(f"{path} does not describe {name}")
        return self.masters[name]


# verilog

VERILOG_TOKEN = re.compile(r"""\s*(?:
    (//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | \\(\S+)
  | ([A-Za-z_][\w$]*)
  | (\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (\S))""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}


class Cell:
    __slots__ = ("name", "master", "pins", "new")

    def __init__(self, name, master, pins, new=False):
        self.name = name
        self.master = master
        self.pins = pins
        self.new = new


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.names = []
        self.index = {}
        self.cells = {}
        self.port_direction = {}
        self.port_net = {}
        for name in CONSTANT_NAMES:
            self.net(name)

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def copy(self):
        other = Netlist.__new__(Netlist)
        other.path = self.path
        other.module = self.module
        other.names = list(self.names)
        other.index = dict(self.index)
        other.cells = {name: Cell(name, cell.master, dict(cell.pins), cell.new) for name, cell in self.cells.items()}
        other.port_direction = dict(self.port_direction)
        other.port_net = dict(self.port_net)
        return other


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value, width, base = int(text), 32, "d"
    else:
        size, rest = text.split("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].lower()
        if any(digit in "xz?" for digit in digits):
            raise EcoError(f"the constant {text} holds x or z")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        width = int(size) if size else 32
    return [CONSTANT_NAMES[(value >> index) & 1] for index in range(width - 1, -1, -1)]


def read_verilog(path, library):
    if not os.path.isfile(path):
        raise EcoError(f"missing netlist {path}")
    tokens = []
    for match in VERILOG_TOKEN.finditer(open(path).read()):
        kind = match.lastindex
        if kind != 1:
            tokens.append((kind, match.group(kind)))
    netlist = Netlist(path)
    ranges = {}
    aliases = []
    position = 0

    def fail(message):
        raise EcoError(f"{path}: {message} (token {position})")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        kind, text = tokens[position]
        if expected is not None and text != expected:
            fail(f"expected '{expected}', found '{text}'")
        position += 1
        return text

    def identifier():
        kind, text = tokens[position]
        if kind not in (2, 3):
            fail(f"expected a name, found '{text}'")
        take()
        return text

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def number():
        return int(take())

    def bit_range():
        take("[")
        high = number()
        low = high
        if peek() == ":":
            take()
            low = number()
        take("]")
        return high, low

    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def name_bits(name):
        if name in ranges:
            return [f"{name}[{index}]" for index in span(*ranges[name])]
        return [name]

    def expression():
        kind, text = tokens[position]
        if text == "{":
            take()
            if tokens[position][0] == 4 and tokens[position + 1][1] == "{":
                count = int(take())
                inner = expression()
                take("}")
                take("}")
                return inner * count
            bits = expression()
            while peek() == ",":
                take()
                bits += expression()
            take("}")
            return bits
        if kind == 4:
            return constant_bits(take())
        name = identifier()
        if peek() == "[":
            high, low = bit_range()
            return [f"{name}[{index}]" for index in span(high, low)]
        return name_bits(name)

    def declaration(keyword):
        declared = []
        while peek() in ("wire", "reg", "logic", "signed"):
            take()
        width = bit_range() if peek() == "[" else None
        while True:
            name = identifier()
            if width:
                ranges[name] = width
            declared.append(name)
            if peek() == "=":
                take()
                aliases.append((name_bits(name), expression()))
            if peek() != ",":
                break
            take()
            if peek() in ("input", "output", "inout"):
                break
        if keyword in ("input", "output", "inout"):
            for name in declared:
                for bit in name_bits(name):
                    netlist.port_direction[bit] = keyword
                    netlist.port_net[bit] = netlist.net(bit)
        elif keyword in ("supply0", "supply1"):
            for name in declared:
                aliases.append((name_bits(name), [CONSTANT_NAMES[keyword == "supply1"]] * len(name_bits(name))))

    def instance(master_name):
        master = library.master(master_name)
        if peek() == "#":
            take()
            take("(")
            depth = 1
            while depth:
                text = take()
                depth += {"(": 1, ")": -1}.get(text, 0)
        name = identifier()
        take("(")
        pins = {}
        while peek() != ")":
            if take() != ".":
                fail(f"instance {name} connects by position")
            pin = identifier()
            take("(")
            bits = [] if peek() == ")" else expression()
            take(")")
            names = master.bus.get(pin, [pin])
            if bits and len(bits) != len(names):
                fail(f"instance {name} pin {pin} takes {len(names)} bits, not {len(bits)}")
            for pin_bit, net_bit in zip(names, bits):
                if pin_bit not in master.direction:
                    fail(f"instance {name} of {master_name} has no pin {pin_bit}")
                pins[pin_bit] = net_bit
            if peek() == ",":
                take()
        take(")")
        take(";")
        if name in netlist.cells:
            fail(f"two instances are named {name}")
        netlist.cells[name] = Cell(name, master, pins)

    take("module")
    netlist.module = identifier()
    if peek() == "(":
        take()
        while peek() != ")":
            if peek() in ("input", "output", "inout"):
                declaration(take())
            else:
                identifier()
            if peek() == ",":
                take()
        take(")")
    take(";")
    while True:
        text = peek()
        if text is None:
            fail("no endmodule")
        if text == "endmodule":
            take()
            break
        if text in DECLARATIONS:
            take()
            declaration(text)
            take(";")
        elif text == "assign":
            take()
            while True:
                left = expression()
                take("=")
                aliases.append((left, expression()))
                if peek() != ",":
                    break
                take()
            take(";")
        elif tokens[position][0] in (2, 3):
            instance(take())
        else:
            fail(f"cannot read '{text}'")
    if peek() is not None:
        fail("more than one module; the netlist must be flat")

    # nets, with the two sides of each assign joined
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    for left, right in aliases:
        if len(left) != len(right):
            raise EcoError(f"{path}: an assign joins {len(left)} bits to {len(right)}")
        for one, other in zip(left, right):
            first, second = root(one), root(other)
            if first == second:
                continue
            if first in CONSTANT_NAMES and second in CONSTANT_NAMES:
                raise EcoError(f"{path}: an assign joins both constants")
            keep, drop = (first, second) if first in CONSTANT_NAMES or first in netlist.port_direction else (second, first)
            parent[drop] = keep
    for cell in netlist.cells.values():
        cell.pins = {pin: netlist.net(root(bit)) for pin, bit in cell.pins.items()}
    for bit in list(netlist.port_net):
        netlist.port_net[bit] = netlist.net(root(bit))
    for name in parent:
        netlist.index[name] = netlist.net(root(name))
    return netlist


# connectivity and simulation plan

class Design:
    def __init__(self, netlist, hold_ports, inserted_ports):
        self.netlist = netlist
        count = len(netlist.names)
        self.count = count
        self.zero, self.one = netlist.index[CONSTANT_NAMES[0]], netlist.index[CONSTANT_NAMES[1]]
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.port_loads = [[] for _ in range(count)]
        self.held = set()
        self.sources = []
        self.source_key = {}
        self.source_nets = defaultdict(list)
        self.registers = {}
        self.endpoints = {}
        self.tie_nets = {0: [], 1: []}
        self.literal = {self.zero: 0, self.one: 1}

        for bit, direction in netlist.port_direction.items():
            net = netlist.port_net[bit]
            if direction == "input":
                self.claim(net, ("port", bit))
                if any(fnmatch.fnmatchcase(bit, pattern) or fnmatch.fnmatchcase(bit.split("[")[0], pattern)
                       for pattern in hold_ports):
                    self.held.add(net)
                else:
                    self.add_source(net, f"port:{bit}", None)
            elif direction == "output":
                self.port_loads[net].append(bit)
            else:
                raise EcoError(f"{netlist.path}: inout port {bit} is not supported")

        for cell in netlist.cells.values():
            master = cell.master
            if master.kind == "physical":
                continue
            for pin, net in cell.pins.items():
                direction = master.direction.get(pin)
                if direction == "output":
                    self.claim(net, (cell, pin))
                elif direction == "input":
                    self.loads[net].append((cell, pin))
                    if pin in master.held_pins:
                        self.held.add(net)
            if master.kind in ("flop", "latch"):
                base = register_base(cell.name)
                if base in self.registers:
                    raise EcoError(f"{netlist.path}: registers {self.registers[base].name} and {cell.name} "
                                   f"share the name {base}")
                self.registers[base] = cell
                for pin, order, function in master.outputs:
                    if pin in cell.pins:
                        self.add_source(cell.pins[pin], f"reg:{base}", function)
            elif master.kind in ("gate", "macro"):
                for pin, order, function in master.outputs:
                    if pin in cell.pins:
                        self.add_source(cell.pins[pin], f"{master.kind}:{cell.name}:{pin}", None)
            elif master.kind == "tie":
                for pin, order, function in master.outputs:
                    if pin in cell.pins:
                        self.tie_nets[master.constant].append(cell.pins[pin])
                        self.literal[cell.pins[pin]] = master.constant

        for net in (self.zero, self.one):
            if self.driver[net] is not None:
                raise EcoError(f"{netlist.path}: a cell drives the constant {netlist.names[net]}")

        self.order_logic()
        self.find_clocks()
        self.find_endpoints(inserted_ports)

    def claim(self, net, driver):
        if self.driver[net] is not None:
            raise EcoError(f"{self.netlist.path}: net {self.netlist.names[net]} has two drivers, "
                           f"{self.describe(self.driver[net])} and {self.describe(driver)}")
        self.driver[net] = driver

    @staticmethod
    def describe(driver):
        return f"port {driver[1]}" if driver[0] == "port" else f"{driver[0].name}/{driver[1]}"

    def add_source(self, net, key, function):
        self.sources.append((net, key, function))
        self.source_key[net] = (key, function)
        self.source_nets[key].append(net)

    def driver_cell(self, net):
        driver = self.driver[net]
        return None if driver is None or driver[0] == "port" else driver[0]

    def order_logic(self):
        logic = [cell for cell in self.netlist.cells.values() if cell.master.kind in ("comb", "tie", "unknown")]
        waiting = {}
        users = defaultdict(list)
        for cell in logic:
            before = set()
            for pin in cell.master.inputs():
                net = cell.pins.get(pin)
                if net is None or net in self.held:
                    continue
                driver = self.driver_cell(net)
                if driver is not None and driver.master.kind in ("comb", "tie", "unknown"):
                    before.add(driver)
            waiting[cell] = len(before)
            for driver in before:
                users[driver].append(cell)
        ready = [cell for cell in logic if waiting[cell] == 0]
        self.order = []
        while ready:
            cell = ready.pop()
            self.order.append(cell)
            for user in users[cell]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(logic):
            stuck = sorted(cell.name for cell in logic if waiting[cell] > 0)[:5]
            raise EcoError(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")
        self.position = {cell: index for index, cell in enumerate(self.order)}

        self.steps = []
        self.step_of = {}
        for cell in self.order:
            master = cell.master
            if master.kind == "unknown":
                if any(self.loads[net] or self.port_loads[net] for pin, net in cell.pins.items()
                       if master.direction.get(pin) == "output"):
                    raise EcoError(f"{self.netlist.path}: {cell.name} is a {master.name}, whose Liberty gives "
                                   f"no function")
                continue
            inputs = master.inputs()
            for pin, order, function in master.outputs:
                net = cell.pins.get(pin)
                if net is None or net in self.held:
                    continue
                step = (function, [cell.pins.get(inputs[index], self.zero) for index in order], net)
                self.steps.append(step)
                self.step_of[net] = step

    def find_clocks(self):
        self.clock_nets = set()
        self.clock_cells = set()
        pending = []
        for cell in self.netlist.cells.values():
            for pin in cell.master.clock_pins:
                if pin in cell.pins and cell.master.direction.get(pin) == "input":
                    pending.append(cell.pins[pin])
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            cell = self.driver_cell(net)
            if cell is None:
                continue
            master = cell.master
            if master.kind == "gate":
                pending += [cell.pins[pin] for pin in master.clock_pins if pin in cell.pins]
            elif master.table and len(master.table[0]) == 1:
                self.clock_cells.add(cell)
                pending += [cell.pins[pin] for pin in master.inputs() if pin in cell.pins]

    def find_endpoints(self, inserted_ports):
        self.inserted = []
        for cell in self.netlist.cells.values():
            master = cell.master
            if master.kind in ("flop", "latch"):
                prefix = f"reg:{register_base(cell.name)}"
            elif master.kind in ("gate", "macro"):
                prefix = f"{master.kind}:{cell.name}"
            else:
                continue
            for pin in master.endpoint_pins:
                self.endpoints[f"{prefix}/{pin}"] = (cell.pins.get(pin, self.zero), (cell, pin))
        for bit, direction in self.netlist.port_direction.items():
            if direction != "output":
                continue
            if any(fnmatch.fnmatchcase(bit, pattern) for pattern in inserted_ports):
                self.inserted.append(bit)
                continue
            self.endpoints[f"port:{bit}"] = (self.netlist.port_net[bit], ("PORT", bit))

    def load_count(self, net):
        return len(self.loads[net]) + len(self.port_loads[net])


def endpoint_label(where):
    owner, pin = where
    return f"output port {pin}" if owner == "PORT" else f"{owner.name} {pin}"


# patterns

def random_table(count, words, generator):
    """Each source takes, word by word, a probability of one of 0.5 (half the words), 0.1 or 0.9."""
    thresholds = generator.choice(np.array([128, 128, 26, 230], dtype=np.uint8), size=(count, words))
    table = np.empty((count, words), dtype=np.uint64)
    for start in range(0, count, 512):
        end = min(count, start + 512)
        draws = generator.integers(0, 256, size=(end - start, words, 64), dtype=np.uint8)
        bits = draws < thresholds[start:end, :, None]
        table[start:end] = np.packbits(bits, axis=-1, bitorder="little").view(np.uint64)[:, :, 0]
    return table


def sparse_table(keys, words, generator):
    """Patterns near the quiet state: every register and input low but the resets, which are high, and each
    source flipped with a probability of 1/64. A wide OR of wake terms, such as a clock gate enable, is low only
    there, so that a term joined to it shows."""
    quiet = np.array([1 if key.startswith("port:") and "rst" in key else 0 for key in keys], dtype=bool)
    flips = generator.integers(0, 64, size=(len(keys), words, 64), dtype=np.uint8) == 0
    bits = quiet[:, None, None] ^ flips
    return np.packbits(bits, axis=-1, bitorder="little").view(np.uint64)[:, :, 0]


def simulate(design, table, rows):
    words = table.shape[1]
    values = np.zeros((design.count, words), dtype=np.uint64)
    ones = np.full(words, ALL_ONES)
    zeros = np.zeros(words, dtype=np.uint64)
    values[design.one] = ones
    for net, key, function in design.sources:
        word = table[rows[key]]
        values[net] = word if function is None else function((word, ~word), ones, zeros)
    for function, inputs, output in design.steps:
        values[output] = function([values[net] for net in inputs], ones, zeros)
    return values


def one_counts(values):
    return np.bitwise_count(values).sum(axis=1, dtype=np.int64)


def enumeration(count):
    patterns = np.arange(max(64, 1 << count)) % (1 << count)
    bits = ((patterns[None, :] >> np.arange(count)[:, None]) & 1).astype(bool)
    return np.packbits(bits.reshape(count, -1, 64), axis=-1, bitorder="little").view(np.uint64)[:, :, 0]


def rare_conditions(design, base, rows, conditions, generator):
    """Adds to conditions, for each rare net of a small support, the support and the minterms that give its rare
    value. Up to ENUMERATED_SUPPORT sources every value is tried, above that a sample of random values."""
    patterns = base.shape[1] * 64
    ones = one_counts(base)
    rare = (ones < RARE * patterns) | (ones > (1 - RARE) * patterns)
    support = {}
    for net, key, function in design.sources:
        support[net] = 1 << rows[key]
    for function, inputs, output in design.steps:
        bits = 0
        for net in inputs:
            part = support.get(net, 0)
            if part is None:
                bits = None
                break
            bits |= part
        if bits is not None and bits.bit_count() > SUPPORT_LIMIT:
            bits = None
        support[output] = bits
    tables = {}
    for net in np.flatnonzero(rare):
        net = int(net)
        bits = support.get(net)
        if not bits or net in design.literal:
            continue
        members = [index for index in range(bits.bit_length()) if bits >> index & 1]
        count = len(members)
        if count <= ENUMERATED_SUPPORT:
            if count not in tables:
                tables[count] = enumeration(count)
            table = tables[count]
        else:
            table = random_table(count, SAMPLED_PATTERNS // 64, generator)
        truth = cone_values(design, net, {row: table[place] for place, row in enumerate(members)}, rows,
                            table.shape[1])
        wanted = 1 if ones[net] * 2 < patterns else 0
        hits = np.unpackbits(truth.view(np.uint8), bitorder="little")
        if count <= ENUMERATED_SUPPORT:
            minterms = np.flatnonzero(hits[:1 << count] == wanted)
        else:
            columns = np.flatnonzero(hits == wanted)[:SAMPLED_MINTERMS]
            bits_of = np.unpackbits(table.view(np.uint8), axis=1, bitorder="little")[:, columns].astype(np.int64)
            minterms = np.unique((bits_of << np.arange(count, dtype=np.int64)[:, None]).sum(axis=0))
        if len(minterms) == 0:
            continue
        key = (tuple(members), minterms.tobytes())
        if key not in conditions:
            conditions[key] = (members, minterms)


def cone_values(design, root, words_of_row, rows, width):
    values = {}
    ones = np.full(width, ALL_ONES)
    zeros = np.zeros(width, dtype=np.uint64)
    stack = [root]
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        if net in design.source_key:
            key, function = design.source_key[net]
            word = words_of_row[rows[key]]
            values[net] = word if function is None else function((word, ~word), ones, zeros)
            stack.pop()
            continue
        step = design.step_of.get(net)
        if step is None:
            values[net] = ones if net == design.one else zeros
            stack.pop()
            continue
        waiting = [input_net for input_net in step[1] if input_net not in values]
        if waiting:
            stack += waiting
            continue
        values[net] = step[0]([values[input_net] for input_net in step[1]], ones, zeros)
        stack.pop()
    return values[root]


def aimed_table(count, conditions, patterns, generator):
    """Each rare condition first gets a few aimed patterns of its own, so that conditions on the same sources, as
    the decodes of one address, do not crowd one another out. The patterns are then filled with as many further
    conditions as have supports apart, each taken at even odds, so that pairs of rare conditions also meet."""
    words = patterns // 64
    table = random_table(count, words, generator)
    bits = np.unpackbits(table.view(np.uint8), axis=1, bitorder="little").astype(bool)
    taken = np.zeros(bits.shape, dtype=bool)
    quota = max(1, min(AIMED_QUOTA, patterns // (2 * max(1, len(conditions)))))
    for index in generator.permutation(len(conditions)):
        members, minterms = conditions[index]
        free = np.flatnonzero(~taken[members].any(axis=0))
        if len(free) == 0:
            continue
        force(bits, taken, members, minterms, generator.choice(free, size=min(quota, len(free)), replace=False),
              generator)
    for start in range(0, patterns, AIMED_BLOCK):
        end = min(patterns, start + AIMED_BLOCK)
        for index in generator.permutation(len(conditions)):
            members, minterms = conditions[index]
            chosen = start + np.flatnonzero(~taken[members, start:end].any(axis=0) &
                                            (generator.random(end - start) < 0.5))
            if len(chosen):
                force(bits, taken, members, minterms, chosen, generator)
    return np.packbits(bits, axis=1, bitorder="little").view(np.uint64)


def force(bits, taken, members, minterms, chosen, generator):
    picks = minterms[generator.integers(0, len(minterms), size=len(chosen))]
    for place, row in enumerate(members):
        bits[row, chosen] = (picks >> place) & 1
        taken[row, chosen] = True


class Patterns:
    def __init__(self, designs, seed, random_count, aimed_count, conditions=None):
        self.designs = designs
        self.keys = sorted({key for design in designs for net, key, function in design.sources})
        self.rows = {key: row for row, key in enumerate(self.keys)}
        self.generator = np.random.default_rng(seed)
        base_table = np.hstack([random_table(len(self.keys), random_count // 64, self.generator),
                                sparse_table(self.keys, SPARSE_PATTERNS // 64, self.generator)])
        random_count += SPARSE_PATTERNS
        self.table = base_table
        bases = [simulate(design, base_table, self.rows) for design in designs]
        if conditions is None:
            found = {}
            for design, base in zip(designs, bases):
                rare_conditions(design, base, self.rows, found, self.generator)
            conditions = list(found.values())
        self.conditions = conditions
        self.random_count = random_count
        self.aimed_count = aimed_count if conditions else 0
        self.extra_count = 0
        self.values = bases
        if self.aimed_count:
            aimed = aimed_table(len(self.keys), self.conditions, aimed_count, self.generator)
            self.table = np.hstack([base_table, aimed])
            self.values = [np.hstack([base, simulate(design, aimed, self.rows)]) for design, base in zip(designs, bases)]
        self.informative = []
        for base in bases:
            ones = one_counts(base)
            self.informative.append((ones >= RARE * random_count) & (ones <= (1 - RARE) * random_count))

    def total(self):
        return self.random_count + self.aimed_count + self.extra_count



    def extend(self, columns):
        """Adds patterns that set the given sources, the other sources at random."""
        count = -(-len(columns) // 64) * 64
        table = random_table(len(self.keys), count // 64, self.generator)
        bits = np.unpackbits(table.view(np.uint8), axis=1, bitorder="little").astype(bool)
        for place, column in enumerate(columns):
            for key, bit in column.items():
                if key in self.rows:
                    bits[self.rows[key], place] = bit
        table = np.packbits(bits, axis=1, bitorder="little").view(np.uint64)
        self.table = np.hstack([self.table, table])
        self.values = [np.hstack([values, simulate(design, table, self.rows)])
                       for design, values in zip(self.designs, self.values)]
        self.extra_count += count


def tainted_nets(design, seeds):
    """The nets that the seed nets reach through logic."""
    tainted = set(seeds)
    for function, inputs, output in design.steps:
        if output not in tainted and any(net in tainted for net in inputs):
            tainted.add(output)
    return tainted


def row_hashes(values):
    return [hash(row.tobytes()) for row in values]


# patch

class Patcher:
    def __init__(self, released, new, values, informative, library, endpoints_only):
        self.library = library
        self.released = released
        self.new = new
        self.released_values, self.new_values = values
        self.released_informative, self.new_informative = informative
        self.rectifier = None
        self.released_hash = row_hashes(self.released_values)
        self.new_hash = row_hashes(self.new_values)
        self.endpoints_only = endpoints_only
        self.nets = []
        self.cells = []
        self.connects = []
        self.memo = {}
        self.direct_choice = {}
        self.added_registers = {}
        self.counter = 0
        self.taken_nets = set(released.netlist.index)
        self.taken_cells = set(released.netlist.cells)
        self.copied = Counter()
        self.signature_matches = 0
        self.owned = set()

        self.candidates = defaultdict(list)
        for net in range(released.count):
            if not self.released_informative[net] or net in released.clock_nets or net in released.held:
                continue
            if released.driver[net] is None:
                continue
            self.candidates[self.released_hash[net]].append(net)

    # comparison

    def same(self, released_net, new_net):
        return self.released_hash[released_net] == self.new_hash[new_net] and \
            np.array_equal(self.released_values[released_net], self.new_values[new_net])

    def compare_endpoints(self):
        changed, unchanged, absent = [], 0, []
        for key in sorted(self.new.endpoints):
            new_net, new_where = self.new.endpoints[key]
            if key not in self.released.endpoints:
                changed.append((key, None, new_net, new_where))
                continue
            released_net, released_where = self.released.endpoints[key]
            if self.same(released_net, new_net):
                unchanged += 1
            else:
                changed.append((key, released_where, new_net, new_where))
        for key in sorted(self.released.endpoints):
            if key not in self.new.endpoints:
                absent.append(key)
        return changed, unchanged, absent

    def canonical(self, net):
        while True:
            cell = self.new.driver_cell(net)
            if cell is None or not cell.master.identity or net in self.new.source_key:
                return net
            net = cell.pins.get(cell.master.inputs()[0], self.new.zero)

    # resolving new nets to released ones

    def fresh(self):
        while True:
            number = self.counter
            self.counter += 1
            if f"eco_{number}" not in self.taken_cells and f"eco_net_{number}" not in self.taken_nets:
                return number

    def declare_net(self, name):
        self.taken_nets.add(name)
        self.nets.append(name)
        return name

    def add_cell(self, name, master):
        self.taken_cells.add(name)
        self.cells.append((name, master.name))

    def closeness(self, net, context):
        parts = context.split(".")[:-1]
        best = 0
        for load, pin in self.released.loads[net]:
            other = load.name.split(".")[:-1]
            common = 0
            for mine, theirs in zip(parts, other):
                if mine != theirs:
                    break
                common += 1
            best = max(best, common)
        return best

    def choose(self, nets, context):
        released = self.released

        def rank(net):
            cell = released.driver_cell(net)
            delay = cell is not None and "dlygate" in cell.master.name
            return (delay, -self.closeness(net, context), released.load_count(net), released.netlist.names[net])

        return min(nets, key=rank)

    def matches(self, new_net):
        return [net for net in self.candidates.get(self.new_hash[new_net], [])
                if net not in self.owned and np.array_equal(self.released_values[net], self.new_values[new_net])]

    def tie(self, value, context, new_net):
        nets = [net for net in self.released.tie_nets[value] if net not in self.owned]
        if nets:
            return self.released.netlist.names[self.choose(nets, context)]
        ties = sorted(name for name, master in self.library.masters.items()
                      if master.kind == "tie" and master.constant == value)
        if not ties:
            raise EcoError(f"neither netlist nor Liberty has a tie cell for a constant {value}")
        master = self.library.masters[ties[0]]
        number = self.fresh()
        name = f"eco_{number}"
        self.add_cell(name, master)
        self.copied[master.name] += 1
        net = self.declare_net(f"eco_net_{number}")
        self.connects.append((name, master.outputs[0][0], net))
        return net

    def direct(self, net, context):
        new, released = self.new, self.released
        if net in new.literal:
            return self.tie(new.literal[net], context, net)
        driver = new.driver[net]
        if driver is not None and driver[0] == "port" and not self.new_informative[net]:
            if driver[1] not in released.netlist.port_net:
                raise EcoError(f"the input port {driver[1]} feeds a change but is not in the released netlist")
            return released.netlist.names[released.netlist.port_net[driver[1]]]
        if net in new.source_key:
            key, function = new.source_key[net]
            if key in released.source_nets:
                if self.new_informative[net]:
                    nets = self.matches(net)
                    if nets:
                        self.signature_matches += 1
                        return released.netlist.names[self.choose(nets, context)]
                return self.released_source(net, key)
            if key.startswith("reg:"):
                return self.new_register(new.driver_cell(net), net)
            raise EcoError(f"{new.describe(new.driver[net])} feeds a change but has no partner in the released "
                           f"netlist")
        if self.new_informative[net]:
            nets = self.matches(net)
            if nets:
                self.signature_matches += 1
                return released.netlist.names[self.choose(nets, context)]
        return None

    def released_source(self, new_net, key):
        released, new = self.released, self.new
        driver = new.driver[new_net]
        if driver[0] == "port":
            return released.netlist.names[released.netlist.port_net[driver[1]]]
        if key.startswith("reg:"):
            cell = released.registers[key[4:]]
            if driver[1] not in cell.pins:
                raise EcoError(f"{cell.name} has no connected {driver[1]}, which the new netlist reads")
            return released.netlist.names[cell.pins[driver[1]]]
        return released.netlist.names[released.source_nets[key][0]]

    def new_register(self, cell, net=None):
        if cell.name not in self.added_registers:
            self.add_cell(cell.name, cell.master)
            outputs = {}
            base = register_base(cell.name)
            for pin, order, function in cell.master.outputs:
                if pin not in cell.pins:
                    continue
                name = base if order == [0, 1] and function((np.uint64(1), np.uint64(0)), 1, 0) == 1 else f"{base}_n"
                if name in self.taken_nets:
                    name = f"eco_net_{self.fresh()}"
                outputs[cell.pins[pin]] = self.declare_net(name)
                self.connects.append((cell.name, pin, name))
            self.added_registers[cell.name] = outputs
            self.memo.update(outputs)
        return self.added_registers[cell.name].get(net) if net is not None else None

    def gate(self, how, mine, other):
        master_name, pins = GATES[how]
        master = self.library.masters.get(master_name)
        if master is None:
            raise EcoError(f"the Liberty has no {master_name}")
        number = self.fresh()
        name = f"eco_{number}"
        self.add_cell(name, master)
        self.copied[master.name] += 1
        output = self.declare_net(f"eco_net_{number}")
        self.connects.append((name, master.outputs[0][0], output))
        self.connects.append((name, pins[0], mine))
        self.connects.append((name, pins[1], other))
        return output

    def inverter(self, net):
        names = sorted(name for name, master in self.library.masters.items()
                       if master.kind == "comb" and master.table and master.table == ([0], 0b01))
        if not names:
            raise EcoError("the Liberty has no inverter")
        master = self.library.masters["sg13g2_inv_1" if "sg13g2_inv_1" in names else names[0]]
        number = self.fresh()
        name = f"eco_{number}"
        self.add_cell(name, master)
        self.copied[master.name] += 1
        output = self.declare_net(f"eco_net_{number}")
        self.connects.append((name, master.outputs[0][0], output))
        self.connects.append((name, master.inputs()[0], net))
        return output

    def copy(self, cell, context):
        master = cell.master
        number = self.fresh()
        name = f"eco_{number}"
        self.add_cell(name, master)
        self.copied[master.name] += 1
        for place, (pin, order, function) in enumerate(master.outputs):
            if pin in cell.pins:
                net = self.declare_net(f"eco_net_{number}" if place == 0 else f"eco_net_{number}_{pin}")
                self.memo[cell.pins[pin]] = net
                self.connects.append((name, pin, net))
        for pin in master.inputs():
            if pin in cell.pins:
                self.connects.append((name, pin, self.memo[self.canonical(cell.pins[pin])]))

    def resolve(self, root, context):
        root = self.canonical(root)
        stack = [root]
        expanded = set()
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            if net not in self.direct_choice:
                self.direct_choice[net] = self.direct(net, context)
            if self.direct_choice[net] is not None:
                self.memo[net] = self.direct_choice[net]
                stack.pop()
                continue
            cell = self.new.driver_cell(net)
            if cell is None:
                raise EcoError(f"net {self.new.netlist.names[net]} of the new netlist feeds a change but has no "
                               f"driver")
            if cell.master.kind not in ("comb", "tie"):
                raise EcoError(f"{cell.name} ({cell.master.name}) of the new netlist can't be copied")
            if net in expanded:
                self.copy(cell, context)
                stack.pop()
                continue
            expanded.add(net)
            for pin in cell.master.inputs():
                if pin in cell.pins:
                    input_net = self.canonical(cell.pins[pin])
                    if input_net in expanded and input_net not in self.memo:
                        raise EcoError(f"combinational loop at {self.new.netlist.names[input_net]}")
                    if input_net not in self.memo:
                        stack.append(input_net)
        return self.memo[root]

    # the whole patch

    def build(self, changed, exact):
        rectifier = Rectifier(self, changed, exact)
        realizations = rectifier.run()
        self.rectifier = rectifier
        self.owned = rectifier.changing
        inverted = {}
        for pins, new_net, how, context, released_net in realizations:
            net = self.resolve(new_net, context)
            if how == "inverted":
                if net not in inverted:
                    inverted[net] = self.inverter(net)
                net = inverted[net]
            elif how != "direct":
                net = self.gate(how, self.released.netlist.names[released_net], net)
            for owner, pin in pins:
                self.connects.append(("PORT" if owner == "PORT" else owner.name, pin, net))
        for key, released_where, new_net, new_where in changed:
            if released_where is not None:
                continue
            cell = new_where[0]
            if cell.master.kind not in ("flop", "latch"):
                raise EcoError(f"the endpoint {key} of the new netlist has no partner, and only new registers "
                               f"can be added")
            self.new_register(cell)
        connected = set()
        while len(connected) < len(self.added_registers):
            for name in sorted(set(self.added_registers) - connected):
                connected.add(name)
                cell = self.new.registers[register_base(name)]
                for pin in cell.master.inputs():
                    if pin in cell.pins and pin not in cell.master.clock_pins:
                        self.connects.append((name, pin, self.resolve(cell.pins[pin], name)))

    def records(self, sweeps):
        lines = [f"net {name}" for name in self.nets]
        lines += [f"cell {name} {master}" for name, master in self.cells]
        lines += [f"connect {owner} {pin} {net}" for owner, pin, net in self.connects]
        lines += [f"sweep {name}" for name in sweeps]
        return lines


def pin_order(item):
    owner, pin = item
    return (owner if owner == "PORT" else owner.name, pin)


class Requirement:
    __slots__ = ("target", "care", "parent", "anchors", "exact")

    def __init__(self, target, care, parent, anchors, exact=None):
        self.target = target
        self.care = care
        self.parent = parent
        self.anchors = anchors
        self.exact = exact


class Rectifier:
    """Finds the released pins at which each change enters.

    A requirement is the value that a released net must take on the patterns where it matters (its care). It
    starts exact at each changed endpoint. It moves down through a net when every load of that net carries a
    requirement and the driving cell can meet it by a change of one input net alone, that net possibly seen
    through inverters and buffers. Where it moves no further, the pins that carry it go to a new net that
    matches it on its care. A net whose move down fails is tried again as a place to match, until no move
    fails."""

    def __init__(self, patcher, changed, exact):
        self.patcher = patcher
        self.exact = exact
        self.released = patcher.released
        self.new = patcher.new
        self.changed = changed
        self.released_values = patcher.released_values
        self.new_values = patcher.new_values
        self.words = self.released_values.shape[1]
        self.all = np.full(self.words, ALL_ONES)
        self.zeros = np.zeros(self.words, dtype=np.uint64)
        self.minimum_care = int(MINIMUM_CARE * self.words * 64)
        counts = one_counts(self.new_values)
        self.varies = (counts > 0) & (counts < self.words * 64)
        self.by_hash = defaultdict(list)
        for net in range(self.new.count):
            if patcher.new_informative[net]:
                self.by_hash[patcher.new_hash[net]].append(net)
        self.released_partner = {}
        self.new_partner = {}
        self.pools = {}
        self.unions = {}
        self.costs = {}
        self.blocked = set()

    # partners and pools

    def has_partner(self, net):
        if net not in self.released_partner:
            self.released_partner[net] = self.patcher.released_informative[net] and any(
                np.array_equal(self.released_values[net], self.new_values[other])
                for other in self.by_hash.get(self.patcher.released_hash[net], []))
        return self.released_partner[net]

    def new_has_partner(self, net):
        if net not in self.new_partner:
            self.new_partner[net] = self.patcher.new_informative[net] and any(
                np.array_equal(self.new_values[net], self.released_values[other])
                for other in self.patcher.candidates.get(self.patcher.new_hash[net], []))
        return self.new_partner[net]

    def pool(self, anchor):
        """New nets that may carry part of an endpoint's new function: its cone, down to nets that the released
        netlist has too."""
        if anchor not in self.pools:
            found = set()
            stack = [self.anchor_net[anchor]]
            while stack:
                net = stack.pop()
                if net in found:
                    continue
                found.add(net)
                if net in self.new.source_key or self.new_has_partner(net):
                    continue
                cell = self.new.driver_cell(net)
                if cell is not None and cell.master.kind == "comb":
                    stack += [cell.pins[pin] for pin in cell.master.inputs() if pin in cell.pins]
            self.pools[anchor] = found
        return self.pools[anchor]

    def union(self, anchors):
        if anchors not in self.unions:
            found = set()
            for anchor in anchors:
                found |= self.pool(anchor)
            self.unions[anchors] = np.array(sorted(found), dtype=np.int64)
        return self.unions[anchors]

    def cost(self, root):
        """The cells that a copy of the net's cone would take."""
        if root in self.costs:
            return self.costs[root]
        seen = set()
        stack = [root]
        count = 0
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.new.source_key or net in self.new.literal or self.new_has_partner(net):
                continue
            cell = self.new.driver_cell(net)
            if cell is None or cell.master.kind != "comb":
                continue
            if not cell.master.identity:
                count += 1
            stack += [cell.pins[pin] for pin in cell.master.inputs() if pin in cell.pins]
        self.costs[root] = count
        return count

    def match(self, target, care, anchors, exact):
        """The cheapest new net equal to the target on its care, or its complement, as (net, inverted)."""
        options = []
        for net in exact:
            if not ((self.new_values[net] ^ target) & care).any():
                options.append((self.cost(net), 0, net))
        ones = int(np.bitwise_count(target & care).sum())
        zeros = int(np.bitwise_count(~target & care).sum())
        if min(ones, zeros) >= MINIMUM_EVENTS and ones + zeros >= self.minimum_care:
            pool = self.union(anchors)
            values = self.new_values[pool]
            direct = pool[~((values ^ target) & care).any(axis=1)]
            inverse = pool[~((values ^ ~target) & care).any(axis=1)]
            options += [(self.cost(net), 0, int(net)) for net in direct if self.varies[net]]
            options += [(self.cost(net) + 1, 1, int(net)) for net in inverse if self.varies[net]]
        if not options:
            return None
        cost, inverted, net = min(options)
        return net, bool(inverted)

    def realization(self, net, target, care, anchors, exact, gate):
        """The cheapest way to meet a requirement at a net, as (new net, how): the new net itself or its
        complement, or, where gate is set, a new two-input gate of the released net and the new net."""
        found = self.match(target, care, anchors, exact)
        best = None if found is None else (self.cost(found[0]) + found[1], found[0], "inverted" if found[1] else "direct")
        if not gate or (best is not None and best[0] <= 1):
            return None if best is None else best[1:]
        ones = int(np.bitwise_count(target & care).sum())
        zeros = int(np.bitwise_count(~target & care).sum())
        if min(ones, zeros) < MINIMUM_EVENTS or ones + zeros < self.minimum_care:
            return None if best is None else best[1:]
        pool = self.union(anchors)
        values = self.new_values[pool]
        mine = self.released_values[net]
        for how, combined in (("and", mine & values), ("or", mine | values), ("and_not", mine & ~values),
                              ("or_not", mine | ~values)):
            fits = pool[~((combined ^ target) & care).any(axis=1)]
            for other in fits:
                if self.varies[other] and not np.array_equal(self.new_values[other], target):
                    option = (self.cost(int(other)) + 1, int(other), how)
                    if best is None or option[0] < best[0]:
                        best = option
        return None if best is None else best[1:]

    # moving requirements down

    def chain(self, net):
        """The net and the nets behind the inverters and buffers that drive it, with the nets passed and whether
        the way back inverts."""
        released = self.released
        found = [(net, [], False)]
        passed = []
        inverted = False
        for depth in range(CHAIN_DEPTH):
            cell = released.driver_cell(net)
            if cell is None or net in released.source_key or cell in released.clock_cells:
                break
            master = cell.master
            if master.kind != "comb" or not master.table or len(master.table[0]) != 1:
                break
            passed = passed + [net]
            inverted ^= master.table[1] == 0b01
            net = cell.pins.get(master.inputs()[0])
            if net is None or net in released.held or net in released.literal:
                break
            found.append((net, list(passed), inverted))
        return found

    def descend(self, net, cell, target, care, anchors, forced=None):
        released = self.released
        master = cell.master
        if master.kind != "comb" or not master.table or cell in released.clock_cells:
            return None
        if net in released.clock_nets or net in released.held:
            return None
        pins = master.inputs()
        order = master.table[0]
        function = master.outputs[0][2]
        pin_nets = [cell.pins.get(pins[index], released.zero) for index in order]
        values = [self.released_values[pin_net] for pin_net in pin_nets]
        output = self.released_values[net]
        need = (output ^ target) & care
        variables = {}
        parity = {}
        for place, pin_net in enumerate(pin_nets):
            for variable, passed, inverted in self.chain(pin_net):
                entry = variables.setdefault(variable, ([], set()))
                entry[0].append(place)
                entry[1].update(passed)
                parity[(variable, place)] = inverted
        options = []
        for variable, (places, passed) in variables.items():
            if variable == net or variable in released.held or variable in released.literal or \
                    variable in released.clock_nets or (forced is not None and variable != forced):
                continue
            flipped = list(values)
            for place in places:
                flipped[place] = ~values[place]
            sensitive = output ^ function(flipped, self.all, self.zeros)
            if (need & ~sensitive).any():
                continue
            requirement = (self.released_values[variable] ^ need, care & sensitive)
            options.append((self.has_partner(variable), len(passed), min(places), variable, places, passed,
                            requirement))
        if not options:
            return None
        priced = []
        for option in options:
            found = self.match(*option[6], anchors, [])
            if found is not None:
                priced.append((option[1], self.cost(found[0]) + found[1], option[2], option))
        fresh = [option for option in options if not option[0]]
        if priced:
            choice = min(priced, key=lambda item: item[:3])[3]
        elif fresh:
            choice = min(fresh, key=lambda option: (-int(np.bitwise_count(option[6][1]).sum()), option[1], option[2]))
        else:
            return None
        partner, depth, first, variable, places, passed, (variable_target, variable_care) = choice
        direct = [(cell, pins[order[place]]) for place in places if pin_nets[place] == variable]
        through = []
        for place in places:
            if pin_nets[place] != variable:
                pin_target = ~variable_target if parity[(variable, place)] else variable_target
                through.append((pin_nets[place], (cell, pins[order[place]]),
                                Requirement(pin_target, variable_care, net, anchors)))
        return variable, variable_target, variable_care, direct, through, passed

    def propagate(self):
        released = self.released
        requirements = defaultdict(list)
        covered = defaultdict(list)
        self.decisions = {}
        self.matches = {}
        self.passing = {}
        self.anchor_net = {}
        self.whole = []
        for key, released_where, new_net, new_where in self.changed:
            if released_where is None:
                continue
            if key in self.exact:
                self.whole.append(([released_where], new_net, "direct", self.context([key]), None))
                continue
            owner, pin = released_where
            net = released.netlist.port_net[pin] if owner == "PORT" else owner.pins.get(pin, released.zero)
            self.anchor_net[key] = new_net
            requirements[net].append(Requirement(self.new_values[new_net], self.all, None, frozenset([key]),
                                                 new_net))
            covered[net].append((owner, pin, None, None))

        def decide(net, cell):
            entries = requirements.pop(net, [])
            cover = covered.pop(net, [])
            own = {(owner, pin) for owner, pin, via, carried in cover if via in (None, net)}
            passing = [(owner, pin, via, carried) for owner, pin, via, carried in cover
                       if via not in (None, net, DEAD)]
            loads = {(load, pin) for load, pin in released.loads[net]} | \
                {("PORT", port) for port in released.port_loads[net]}
            owned = {(owner, pin) for owner, pin, via, carried in cover} == loads

            def bury():
                if cell is not None and cell.master.kind in ("comb", "tie") and cell not in released.clock_cells:
                    for input_pin in cell.master.inputs():
                        if input_pin in cell.pins:
                            covered[cell.pins[input_pin]].append((cell, input_pin, DEAD, None))

            if owned and not entries and not own and not passing:
                bury()
                return
            upstream = None
            if passing:
                transparent = cell is not None and cell not in released.clock_cells and \
                    cell.master.kind == "comb" and cell.master.table and len(cell.master.table[0]) == 1
                self.passing[net] = owned and transparent
                if not self.passing[net]:
                    owned = False
                    entries = entries + [carried for owner, pin, via, carried in passing]
                    own |= {(owner, pin) for owner, pin, via, carried in passing}
                else:
                    input_pin = cell.master.inputs()[0]
                    upstream = cell.pins[input_pin]
                    inverts = cell.master.table[1] == 0b01
                    for owner, pin, via, carried in passing:
                        target = ~carried.target if inverts else carried.target
                        covered[upstream].append((cell, input_pin, via, Requirement(target, carried.care,
                                                                                    carried.parent, carried.anchors)))
                    if not entries:
                        return
            own = sorted(own, key=pin_order)
            target = np.zeros(self.words, dtype=np.uint64)
            care = np.zeros(self.words, dtype=np.uint64)
            anchors = set()
            exact = []
            conflict = False
            for entry in entries:
                if ((target ^ entry.target) & care & entry.care).any():
                    conflict = True
                target = (target & ~entry.care) | (entry.target & entry.care)
                care |= entry.care
                anchors |= entry.anchors
                if entry.exact is not None:
                    exact.append(entry.exact)
            anchors = frozenset(anchors)
            parents = {entry.parent for entry in entries if entry.parent is not None}
            if conflict:
                self.decisions[net] = ("split", entries, own, parents)
                return
            if not ((self.released_values[net] ^ target) & care).any():
                self.decisions[net] = ("keep", parents)
                return
            if owned and cell is not None and net not in self.blocked and not self.patcher.endpoints_only:
                step = self.descend(net, cell, target, care, anchors, upstream)
                if step is not None:
                    variable, variable_target, variable_care, direct, through, passed = step
                    requirements[variable].append(Requirement(variable_target, variable_care, net, anchors))
                    covered[variable] += [(owner, pin, None, None) for owner, pin in direct]
                    for through_net, (owner, pin), carried in through:
                        covered[through_net].append((owner, pin, variable, carried))
                    self.decisions[net] = ("descend", variable, passed, target, care, anchors, exact, own, parents)
                    return
            self.decisions[net] = ("realize", target, care, anchors, exact, own, parents)
            self.matches[net] = self.realization(net, target, care, anchors, exact,
                                                 not passing and net not in released.clock_nets)
            if owned and not passing and self.matches[net] is not None and self.matches[net][1] in PLAIN:
                bury()

        for cell in reversed(released.order):
            for pin, order, function in cell.master.outputs:
                net = cell.pins.get(pin)
                if net is not None and (net in requirements or net in covered):
                    decide(net, cell)
        for net in sorted(set(requirements) | set(covered)):
            decide(net, None)

    def settle(self):
        """Marks each decision good or not, from the inputs up, and returns the nets whose move down failed but
        that can be matched themselves, which are matched instead from then on."""
        released = self.released

        def position(net):
            cell = released.driver_cell(net)
            return released.position.get(cell, -1) if cell is not None else -1

        self.good = {}
        retry = set()
        for net in sorted(self.decisions, key=position):
            decision = self.decisions[net]
            kind = decision[0]
            if kind == "keep":
                self.good[net] = True
            elif kind == "split":
                self.good[net] = all(entry.parent is None for entry in decision[1])
            elif kind == "realize":
                self.good[net] = self.matches[net] is not None
            else:
                variable, passed, target, care, anchors, exact = decision[1:7]
                if self.good.get(variable) and all(self.passing.get(through) or self.good.get(through)
                                                   for through in passed):
                    self.good[net] = True
                    continue
                found = self.realization(net, target, care, anchors, exact, True)
                if found is not None:
                    retry.add(net)
                self.good[net] = found is not None
        return retry

    def run(self):
        for attempt in range(64):
            self.propagate()
            again = self.settle() - self.blocked
            if not again:
                break
            self.blocked |= again
        else:
            raise EcoError("the search for where the changes enter did not settle")
        failed = sorted(self.released.netlist.names[net] for net, good in self.good.items() if not good)
        if failed:
            raise EcoError(f"no new net meets the requirement on {', '.join(failed[:5])}")
        self.changing = set()
        realizations = []
        self.moved = 0
        for net, decision in self.decisions.items():
            if decision[0] == "descend":
                self.changing.add(net)
                self.changing.update(decision[2])
        for net in sorted(self.decisions, key=lambda net: self.released.netlist.names[net]):
            decision = self.decisions[net]
            if decision[0] == "realize":
                new_net, how = self.matches[net]
                realizations.append((decision[5], new_net, how, self.context(decision[3]), net))
            elif decision[0] == "split":
                for owner, pin in decision[2]:
                    key = self.endpoint_of(owner, pin)
                    realizations.append(([(owner, pin)], self.anchor_net[key], "direct", self.context([key]), None))
        realizations += self.whole
        self.moved = sum(len(realization[0]) for realization in realizations)
        self.gates = sum(1 for realization in realizations if realization[2] not in PLAIN)
        self.taken_over = len(self.changing)
        return realizations

    def endpoint_of(self, owner, pin):
        for key, released_where, new_net, new_where in self.changed:
            if released_where == (owner, pin):
                return key
        raise EcoError(f"two requirements meet on {endpoint_label((owner, pin))}, which is no endpoint")

    @staticmethod
    def context(anchors):
        key = min(anchors)
        return key.split(":", 1)[1].rsplit("/", 1)[0]


# applying a patch

def apply_patch(released_netlist, lines, library):
    netlist = released_netlist.copy()
    for number, line in enumerate(lines, 1):
        fields = line.split(" ")
        where = f"patch line {number}"
        if fields[0] == "net" and len(fields) == 2:
            if fields[1] in netlist.index:
                raise EcoError(f"{where}: the net {fields[1]} exists already")
            netlist.net(fields[1])
        elif fields[0] == "cell" and len(fields) == 3:
            if fields[1] in netlist.cells:
                raise EcoError(f"{where}: the cell {fields[1]} exists already")
            netlist.cells[fields[1]] = Cell(fields[1], library.master(fields[2]), {}, True)
        elif fields[0] == "connect" and len(fields) == 4:
            owner, pin, net = fields[1:]
            if net not in netlist.index:
                raise EcoError(f"{where}: no net {net}")
            if owner == "PORT":
                if netlist.port_direction.get(pin) != "output":
                    raise EcoError(f"{where}: no output port {pin}")
                netlist.port_net[pin] = netlist.index[net]
                continue
            cell = netlist.cells.get(owner)
            if cell is None:
                raise EcoError(f"{where}: no cell {owner}")
            if pin not in cell.master.direction:
                raise EcoError(f"{where}: {cell.master.name} has no pin {pin}")
            cell.pins[pin] = netlist.index[net]
        elif fields[0] == "sweep" and len(fields) == 2:
            if fields[1] not in netlist.cells:
                raise EcoError(f"{where}: no cell {fields[1]} to sweep")
            del netlist.cells[fields[1]]
        else:
            raise EcoError(f"{where}: cannot read '{line}'")
    return netlist


def sweep(released, patched, connects):
    """Released logic cells left driving nothing, repeatedly, from the nets that the patch took loads from."""
    loads = [len(patched.loads[net]) + len(patched.port_loads[net]) for net in range(patched.count)]
    work = []
    for owner, pin, net in connects:
        if owner == "PORT":
            work.append(released.netlist.port_net[pin])
        elif owner in released.netlist.cells and pin in released.netlist.cells[owner].pins:
            work.append(released.netlist.cells[owner].pins[pin])
    swept = []
    gone = set()
    while work:
        net = work.pop()
        if loads[net] > 0:
            continue
        cell = patched.driver_cell(net)
        if cell is None or cell.new or cell.name in gone:
            continue
        master = cell.master
        if master.kind not in ("comb", "tie") or released.driver_cell(net) in released.clock_cells:
            continue
        outputs = [cell.pins[pin] for pin, order, function in master.outputs if pin in cell.pins]
        if any(loads[output] > 0 for output in outputs):
            continue
        gone.add(cell.name)
        swept.append(cell.name)
        for pin in master.inputs():
            if pin in cell.pins:
                loads[cell.pins[pin]] -= 1
                work.append(cell.pins[pin])
    return swept


def check_structure(patched, released):
    for net in range(patched.count):
        if patched.driver[net] is not None or net in (patched.zero, patched.one):
            continue
        if not (patched.loads[net] or patched.port_loads[net]):
            continue
        if net >= released.count or released.driver[net] is not None:
            raise EcoError(f"after the patch, net {patched.netlist.names[net]} has loads but no driver")


def verify(released, new, lines, library, options, seed):
    """Simulates the patched released netlist against the new one with fresh patterns at every endpoint, and
    again with sets mostly aimed at rare conditions at each endpoint that the patch reaches. Returns the
    endpoints that differ and the patterns that show it."""
    patched_netlist = apply_patch(released.netlist, lines, library)
    patched = Design(patched_netlist, options.hold, options.inserted)
    check_structure(patched, released)
    missing = [key for key in new.endpoints if key not in patched.endpoints]
    if missing:
        raise EcoError(f"after the patch, {len(missing)} endpoints of the new netlist are missing, such as "
                       f"{endpoint_label(new.endpoints[missing[0]][1])}")
    patterns = Patterns([patched, new], seed, options.patterns, options.aimed)
    keys = sorted(new.endpoints)
    differ, examples = differences(patterns, patched, new, keys)

    touched = set()
    for line in lines:
        fields = line.split(" ")
        name = fields[1] if fields[0] in ("cell", "connect") else None
        cell = patched_netlist.cells.get(name) if name else None
        if cell is not None:
            touched |= {net for pin, net in cell.pins.items() if cell.master.direction.get(pin) == "output"}
    tainted = tainted_nets(patched, touched)
    reached = [key for key in keys if key not in differ and patched.endpoints[key][0] in tainted]
    for number in range(1, DEEP_SETS + 1):
        deep = Patterns([patched, new], seed + 1000 * number, DEEP_RANDOM, DEEP_AIMED, patterns.conditions)
        found, found_examples = differences(deep, patched, new, [key for key in reached if key not in differ])
        differ += found
        examples += found_examples
    return len(keys), differ, patterns, len(reached), examples


# report

def grouped(labels):
    groups = Counter(re.sub(r"\[\d+\]", "[*]", label) for label in labels)
    return [f"{count:6d}  {label}" for label, count in sorted(groups.items())]


def endpoint_kinds(design, keys):
    kinds = Counter()
    for key in keys:
        net, (owner, pin) = design.endpoints[key]
        if owner == "PORT":
            kinds["output ports"] += 1
        elif owner.master.kind == "macro":
            kinds["SRAM inputs"] += 1
        elif owner.master.kind == "gate":
            kinds["clock gate enables"] += 1
        elif pin in owner.master.asynchronous_pins:
            kinds["register resets and sets"] += 1
        else:
            kinds["register data inputs"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Compare the released netlist with a new synthesized one by "
                                     "random simulation, and write the cells and connections that make the "
                                     "released netlist behave as the new one.")
    parser.add_argument("new", help="the new synthesized netlist")
    parser.add_argument("--released", default="build/tdc_part/final.v")
    parser.add_argument("--patch", help="patch to write (default: eco.patch beside the new netlist)")
    parser.add_argument("--report", help="report to write (default: eco_report.txt beside the new netlist)")
    parser.add_argument("--check", metavar="PATCH", help="verify this patch instead of writing one")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), STANDARD_CELLS))
    parser.add_argument("--sram-liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), SRAM_FOLDER))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns, a multiple of 64")
    parser.add_argument("--aimed", type=int, default=8192, help="patterns aimed at rare nets, a multiple of 64")
    parser.add_argument("--hold", nargs="*", default=["scan_en_i", "test_mode_i"], help="input ports held at 0")
    parser.add_argument("--inserted", nargs="*", default=["scan_out_o*"], help="output ports left uncompared")
    parser.add_argument("--endpoints-only", action="store_true", help="move endpoint pins only")
    options = parser.parse_args()
    if options.patterns < 8192 or options.patterns % 64 or options.aimed % 64:
        parser.error("--patterns must be 8192 or more, and both counts multiples of 64")
    folder = os.path.dirname(os.path.abspath(options.new))
    patch_path = options.patch or os.path.join(folder, "eco.patch")
    report_path = options.report or os.path.join(folder, "eco_report.txt")
    start = time.time()

    try:
        library = Library(options.liberty, options.sram_liberty)
        released = Design(read_verilog(options.released, library), options.hold, options.inserted)
        new = Design(read_verilog(options.new, library), options.hold, options.inserted)
        print(f"eco: read {len(released.netlist.cells)} released and {len(new.netlist.cells)} new cells "
              f"in {time.time() - start:.1f} s")

        if options.check:
            lines = [line.rstrip("\n") for line in open(options.check) if line.strip()]
            compared, differ, check, deep, examples = verify(released, new, lines, library, options, options.seed + 1)
            if differ:
                report_failure([endpoint_label(new.endpoints[key][1]) for key in differ], compared)
                return 1
            print(f"eco: PASS, {options.check} gives the new function at all {compared} endpoints "
                  f"({check.total()} patterns, seed {options.seed + 1}, {deep} endpoints also with aimed sets)")
            return 0

        patterns = Patterns([released, new], options.seed, options.patterns, options.aimed)
        print(f"eco: simulated {patterns.total()} patterns ({len(patterns.conditions)} rare conditions aimed at) "
              f"in {time.time() - start:.1f} s")
        hidden = hidden_changes(released, new, patterns, options.seed)
        if hidden:
            patterns.extend(hidden)
            print(f"eco: {len(hidden)} patterns from the cone checks show changes that the first patterns missed")

        exact = set()
        failed_groups = set()
        for round in range(1, COUNTEREXAMPLE_ROUNDS + 1):
            result = make_patch(released, new, patterns, library, options, exact)
            print(f"eco: round {round}, {len(result.changed)} of {len(new.endpoints)} endpoints changed, "
                  f"{sum(result.copied.values())} cells copied, {len(result.registers)} registers added, "
                  f"{len(result.swept)} cells swept in {time.time() - start:.1f} s")
            seed = options.seed + round
            compared, differ, check, deep, examples = verify(released, new, result.lines, library, options, seed)
            if not differ:
                break
            report_failure([endpoint_label(new.endpoints[key][1]) for key in differ], compared)
            if round == COUNTEREXAMPLE_ROUNDS:
                return 1
            patterns.extend(examples)
            # The first retry only adds the patterns that show the differences, so that the patch can mend
            # those endpoints in place. From the second on they take their new logic whole, and so does every
            # endpoint of a group that has failed before, since its neighbours are likely mended the same way.
            again = {endpoint_group(key) for key in differ} & failed_groups
            failed_groups |= {endpoint_group(key) for key in differ}
            if round > 1:
                exact |= set(differ) | {key for key, *rest in result.changed if endpoint_group(key) in again}
            print(f"eco: {len(examples)} patterns that show the differences join the next round, and "
                  f"{len(exact)} endpoints take their new logic whole")

        with open(patch_path, "w") as stream:
            stream.write("\n".join(result.lines) + "\n")
        write_report(report_path, options, released, new, patterns, check, seed, deep, round, result, compared,
                     time.time() - start)
        print(f"eco: PASS, verified at all {compared} endpoints with {check.total()} fresh patterns (seed {seed}) "
              f"and {deep} endpoints with aimed sets; wrote {patch_path} ({len(result.lines)} records) and "
              f"{report_path} in {time.time() - start:.1f} s")
        return 0
    except EcoError as error:
        print(f"eco: ERROR, {error}")
        return 2


def make_patch(released, new, patterns, library, options, exact):
    result = SimpleNamespace()
    patcher = Patcher(released, new, patterns.values, patterns.informative, library, options.endpoints_only)
    result.changed, result.unchanged, result.absent = patcher.compare_endpoints()
    result.hidden = hidden_endpoints(released, new, result.changed)
    result.changed += result.hidden
    result.unchanged -= len(result.hidden)
    exact = exact | {item[0] for item in result.hidden}
    patcher.build(result.changed, exact)
    result.rectifier = patcher.rectifier
    result.signature_matches = patcher.signature_matches
    connects = {}
    for owner, pin, net in patcher.connects:
        connects.pop((owner, pin), None)
        connects[(owner, pin)] = net
    nets, cells = patcher.nets, patcher.cells
    connected = Design(apply_patch(released.netlist, records(nets, cells, connects, []), library), options.hold,
                       options.inserted)
    result.swept = sweep(released, connected, [(owner, pin, net) for (owner, pin), net in connects.items()])
    result.lines = records(nets, cells, connects, result.swept)
    result.registers = sorted(patcher.added_registers)
    result.copied = patcher.copied
    result.nets, result.cells, result.connects = nets, cells, connects
    return result


def hidden_endpoints(released, new, changed):
    """Endpoints that the patterns show unchanged, although their new logic reads a new register. Random
    patterns miss a difference that needs many quiet terms at once (an enable ORed into a wide clock gate
    enable), so these take their new logic whole."""
    added = {net for net, key, function in new.sources
             if key.startswith("reg:") and key[4:] not in released.registers}
    tainted = set(added)
    for function, inputs, output in new.steps:
        if any(net in tainted for net in inputs):
            tainted.add(output)
    known = {item[0] for item in changed}
    hidden = []
    for key in sorted(new.endpoints):
        new_net, new_where = new.endpoints[key]
        if key in known or key not in released.endpoints or new_net not in tainted:
            continue
        hidden.append((key, released.endpoints[key][1], new_net, new_where))
    return hidden


def records(nets, cells, connects, sweeps):
    lines = [f"net {name}" for name in nets]
    lines += [f"cell {name} {master}" for name, master in cells]
    lines += [f"connect {owner} {pin} {net}" for (owner, pin), net in connects.items()]
    lines += [f"sweep {name}" for name in sweeps]
    return lines


def hidden_changes(released, new, patterns, seed):
    """Patterns that show a change at endpoints that compared equal but whose new cone holds logic that the
    released netlist lacks, found with a second set that is mostly aimed at rare conditions."""
    released_values, new_values = patterns.values
    known = {hash(row.tobytes()) for row in released_values}
    seeds = {net for net in range(new.count) if hash(new_values[net].tobytes()) not in known}
    seeds |= {net for net, (key, function) in new.source_key.items() if key not in released.source_nets}
    tainted = tainted_nets(new, seeds)
    keys = [key for key in sorted(new.endpoints) if key in released.endpoints and new.endpoints[key][0] in tainted
            and np.array_equal(released_values[released.endpoints[key][0]], new_values[new.endpoints[key][0]])]
    deep = Patterns([released, new], seed, DEEP_RANDOM, DEEP_AIMED, patterns.conditions)
    return differences(deep, released, new, keys)[1]


def differences(patterns, first, second, keys):
    """The endpoints that differ between the two designs of a pattern set, and up to 256 patterns that show it."""
    first_values, second_values = patterns.values
    differ = []
    words = np.zeros(first_values.shape[1], dtype=np.uint64)
    for key in keys:
        difference = first_values[first.endpoints[key][0]] ^ second_values[second.endpoints[key][0]]
        if difference.any():
            differ.append(key)
            words |= difference
    found = np.flatnonzero(np.unpackbits(words.view(np.uint8), bitorder="little"))[:256]
    bits = np.unpackbits(patterns.table.view(np.uint8), axis=1, bitorder="little")[:, found]
    examples = [{key: bool(bits[row, column]) for key, row in patterns.rows.items()} for column in range(len(found))]
    return differ, examples


def endpoint_group(key):
    return re.sub(r"\[\d+\]", "[*]", key)


def report_failure(differ, compared):
    print(f"eco: FAIL, {len(differ)} of {compared} endpoints differ from the new netlist after the patch")
    for label in differ[:50]:
        print(f"  {label}")
    if len(differ) > 50:
        print(f"  and {len(differ) - 50} more")


def write_report(path, options, released, new, patterns, check, seed, deep, rounds, result, compared, seconds):
    new_keys = sorted(new.endpoints)
    kinds = endpoint_kinds(new, new_keys)
    changed_kinds = endpoint_kinds(new, [key for key, *rest in result.changed])
    added = sum(1 for key, released_where, *rest in result.changed if released_where is None)
    rectifier = result.rectifier
    lines = ["ECO patch report", "",
             f"released netlist  {options.released}",
             f"new netlist       {options.new}",
             f"patterns          {patterns.random_count} random, {patterns.aimed_count} aimed at "
             f"{len(patterns.conditions)} rare conditions (seed {options.seed}), {patterns.extra_count} from "
             f"cone checks and earlier rounds",
             f"verification      {check.total()} fresh patterns (seed {seed}) at all {compared} endpoints, "
             f"{deep} endpoints that the patch reaches also with {DEEP_SETS} sets of {DEEP_RANDOM + DEEP_AIMED} "
             f"patterns mostly aimed at rare conditions, no difference",
             f"rounds            {rounds}",
             f"held at 0         {' '.join(options.hold)}, every scan enable and clock gate test pin",
             f"not compared      {' '.join(new.inserted) or 'none'}",
             f"run time          {seconds:.0f} s", "",
             "Endpoints", "",
             f"{'kind':28s}{'compared':>10s}{'changed':>10s}"]
    for kind in sorted(kinds):
        lines.append(f"{kind:28s}{kinds[kind]:10d}{changed_kinds.get(kind, 0):10d}")
    lines.append(f"{'all':28s}{len(new_keys):10d}{len(result.changed):10d}")
    lines += ["", f"{result.unchanged} endpoints are unchanged, {len(result.changed) - added} changed and {added} "
              f"belong to new registers. {len(result.absent)} released endpoints have no partner in the new "
              f"netlist.", "",
              f"The requirements of the changed endpoints moved down through {rectifier.taken_over} released "
              f"nets, which keep their cells, and were met at {rectifier.moved} pins, {rectifier.gates} of them "
              f"through a new gate that joins the released net to a new one.", "",
              "Changed endpoints, by register or port", ""]
    lines += grouped(endpoint_label(new_where) for key, released_where, new_net, new_where in result.changed)
    if result.absent:
        lines += ["", "Released endpoints without a partner", ""]
        lines += grouped(endpoint_label(released.endpoints[key][1]) for key in result.absent)
    lines += ["", "Cells copied, by master", ""]
    for master, count in sorted(result.copied.items()):
        lines.append(f"{count:6d}  {master}")
    lines.append(f"{sum(result.copied.values()):6d}  all")
    lines += ["", f"Registers added: {len(result.registers)}. Their clock pins are left for the layout.", ""]
    lines += grouped(result.registers)
    lines += ["", f"Nets matched by signature: {result.signature_matches} of the new nets that the patch reads "
              f"were resolved to a released net of the same signature.", "",
              f"Cells swept: {len(result.swept)}", ""]
    for master, count in sorted(Counter(released.netlist.cells[name].master.name for name in result.swept).items()):
        lines.append(f"{count:6d}  {master}")
    lines += ["", f"Patch records: {len(result.nets)} nets, {len(result.cells)} cells, {len(result.connects)} "
              f"connections, {len(result.swept)} sweeps."]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Functional ECO patch by net signatures

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy as np

CONSTANTS = {"1'b0": 0, "1'b1": 1}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Refused(Exception):
    pass


def say(message):
    print(f"eco_patch: {message}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error}")


# Liberty

LIBERTY_BRACE = re.compile(r"[{}]")
LIBERTY_HEADER = re.compile(r"(\w+)\s*\(([^()]*)\)\s*$")
LIBERTY_ATTRIBUTE = re.compile(
    r"\b(direction|function|state_function|next_state|clocked_on|clear|preset|clock|bus_type|bit_from|bit_to"
    r"|clock_gate_out_pin|clock_gate_enable_pin|clock_gate_clock_pin|clock_gate_test_pin"
    r"|clock_gating_integrated_cell)\s*:\s*(\"[^\"]*\"|[^;\n]*?)\s*;")
LIBERTY_GROUPS = {"file", "library", "type", "cell", "pin", "bus", "ff", "latch", "ff_bank", "latch_bank",
                  "statetable", "test_cell"}


class Group:

    def __init__(self, kind, argument, start):
        self.kind = kind
        self.argument = argument
        self.attributes = {}
        self.children = []
        self.start = start


def parse_liberty(path):
    # Read attributes only in the groups that matter, because the timing tables make up most of the text
    text = read_text(path)
    root = Group("file", path, 0)
    stack = [root]

    def read_attributes(group, end):
        if group.kind in LIBERTY_GROUPS:
            for match in LIBERTY_ATTRIBUTE.finditer(text, group.start, end):
                group.attributes[match.group(1)] = match.group(2).strip().strip('"')

    for match in LIBERTY_BRACE.finditer(text):
        position = match.start()
        parent = stack[-1]
        if match.group() == "{":
            window = text[max(parent.start, position - 2000):position]
            header = LIBERTY_HEADER.search(window)
            if not header:
                raise Refused(f"{path}: cannot read the group header before offset {position}")
            read_attributes(parent, position - len(window) + header.start())
            group = Group(header.group(1), header.group(2).strip().strip('"'), position + 1)
            if parent.kind in LIBERTY_GROUPS:
                parent.children.append(group)
            stack.append(group)
        else:
            if len(stack) == 1:
                raise Refused(f"{path}: unbalanced braces")
            read_attributes(parent, position)
            stack.pop()
            stack[-1].start = position + 1
    if len(stack) != 1:
        raise Refused(f"{path}: {len(stack) - 1} groups left open")
    return root


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'()*&+|^]))")


def compile_function(text, names, where):
    # Parse a Liberty function into a tree for its numpy and SMT forms
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise Refused(f"{where}: cannot read function '{text}'")
        position = match.end()
        if match.group(1):
            if match.group(1) not in names:
                raise Refused(f"{where}: function '{text}' names {match.group(1)}, which is no pin")
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        else:
            tokens.append(("op", match.group(3)))
    tokens.append(("end", None))
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def parse_list(kind, operators, parse_next):
        terms = [parse_next()]
        while peek() in operators:
            take()
            terms.append(parse_next())
        return terms[0] if len(terms) == 1 else (kind, terms)

    def parse_or():
        return parse_list("or", (("op", "+"), ("op", "|")), parse_xor)

    def parse_xor():
        return parse_list("xor", (("op", "^"),), parse_and)

    def parse_and():
        terms = [parse_factor()]
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
                terms.append(parse_factor())
            elif peek()[0] in ("name", "const") or peek() in (("op", "!"), ("op", "(")):
                terms.append(parse_factor())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_factor():
        kind, value = take()
        if kind == "op" and value == "!":
            result = ("not", parse_factor())
        elif kind == "op" and value == "(":
            result = parse_or()
            if take() != ("op", ")"):
                raise Refused(f"{where}: unbalanced function '{text}'")
        elif kind == "name":
            result = ("pin", value)
        elif kind == "const":
            result = ("const", int(value))
        else:
            raise Refused(f"{where}: cannot read function '{text}'")
        while peek() == ("op", "'"):
            take()
            result = ("not", result)
        return result

    tree = parse_or()
    if peek()[0] != "end":
        raise Refused(f"{where}: trailing text in function '{text}'")
    function = eval("lambda P, Z: " + numpy_source(tree))
    function.tree = tree
    return function


def numpy_source(tree):
    kind, value = tree
    if kind == "pin":
        return f"P[{value!r}]"
    if kind == "const":
        return "Z" if value == 0 else "(~Z)"
    if kind == "not":
        return "(~" + numpy_source(value) + ")"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(numpy_source(term) for term in value) + ")"


def smt_source(tree, pins):
    kind, value = tree
    if kind == "pin":
        return pins[value]
    if kind == "const":
        return "true" if value else "false"
    if kind == "not":
        return "(not " + smt_source(value, pins) + ")"
    return "(" + kind + " " + " ".join(smt_source(term, pins) for term in value) + ")"


class Master:

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.direction = {}
        self.functions = {}
        self.buses = {}
        self.clock_pins = set()
        self.state = None
        self.next_state = None
        self.inverted = False
        self.sink_pins = []
        self.scan_pins = ()
        self.gate = {}
        self.constant = None
        self.buffer = False
        self.reason = ""

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


def build_master(cell, types, scan_pins, path):
    master = Master(cell.argument)
    where = f"{path}: {cell.argument}"
    pin_groups = {}
    for child in cell.children:
        if child.kind == "pin":
            for pin in child.argument.split(","):
                pin_groups[pin.strip().strip('"')] = child.attributes
        elif child.kind == "bus":
            bus_type = child.attributes.get("bus_type")
            if bus_type not in types:
                raise Refused(f"{where}: bus {child.argument} has an unknown type {bus_type}")
            first, last = types[bus_type]
            step = -1 if first > last else 1
            bits = [f"{child.argument}[{index}]" for index in range(first, last + step, step)]
            master.buses[child.argument] = bits
            for bit in bits:
                pin_groups[bit] = child.attributes
    for pin, attributes in pin_groups.items():
        direction = attributes.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise Refused(f"{where}: pin {pin} has direction {direction}")
        master.direction[pin] = direction
        if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
            master.clock_pins.add(pin)
    kinds = {child.kind for child in cell.children}
    if kinds & {"latch", "ff_bank", "latch_bank"}:
        master.kind = "unsupported"
        master.reason = "it is a latch or a bank"
        return master

    # Classify the cell
    if "clock_gating_integrated_cell" in cell.attributes:
        master.kind = "gate"
        for pin, attributes in pin_groups.items():
            for role in ("out", "enable", "clock", "test"):
                if attributes.get(f"clock_gate_{role}_pin") == "true":
                    master.gate[role] = pin
        if "out" not in master.gate or "clock" not in master.gate or "enable" not in master.gate:
            raise Refused(f"{where}: clock gate without its out, clock and enable pins")
        return master
    flops = [child for child in cell.children if child.kind == "ff"]
    if flops:
        flop = flops[0]
        state = [name.strip() for name in flop.argument.split(",")]
        clock = flop.attributes.get("clocked_on", "").strip()
        if len(state) != 2 or clock not in master.direction:
            master.kind = "unsupported"
            master.reason = f"its ff group is clocked on '{clock}'"
            return master
        master.kind = "flop"
        master.state = tuple(state)
        master.clock_pins = {clock}
        master.next_state = compile_function(flop.attributes.get("next_state", ""), set(master.inputs), where)
        for pin in master.outputs:
            text = pin_groups[pin].get("function")
            if text is None:
                raise Refused(f"{where}: flop output {pin} has no function")
            master.functions[pin] = compile_function(text, set(state), where)
        if "D" not in master.direction:
            raise Refused(f"{where}: flop without a D pin")
        master.sink_pins = ["D"]
        for control in ("clear", "preset"):
            if control in flop.attributes:
                master.sink_pins += [pin for pin in master.inputs if re.search(rf"\b{pin}\b", flop.attributes[control])
                                     and pin not in master.sink_pins]
        if all(pin in master.direction for pin in scan_pins):
            master.scan_pins = tuple(scan_pins)

        # Find whether the state holds D or its complement, for every value of the other inputs but a low scan enable
        others = [pin for pin in master.inputs if pin != "D" and pin not in master.clock_pins]
        if len(others) > 12:
            raise Refused(f"{where}: too many flop inputs to check")
        rows = np.arange(2 ** (len(others) + 1), dtype=np.uint64)
        pins = {pin: np.zeros(len(rows), dtype=np.uint64) for pin in master.clock_pins}
        pins["D"] = rows & np.uint64(1)
        for number, pin in enumerate(others, start=1):
            pins[pin] = (rows >> np.uint64(number)) & np.uint64(1)
        if master.scan_pins:
            pins[master.scan_pins[0]] = np.zeros(len(rows), dtype=np.uint64)
        state = master.next_state(pins, np.zeros(len(rows), dtype=np.uint64)) & np.uint64(1)
        if np.array_equal(state, pins["D"]):
            master.inverted = False
        elif np.array_equal(state, pins["D"] ^ np.uint64(1)):
            master.inverted = True
        else:
            raise Refused(f"{where}: next state is neither D nor its complement with the scan enable low")
        return master
    if "statetable" in kinds:
        master.kind = "unsupported"
        master.reason = "it has a state table"
        return master
    outputs = master.outputs
    if outputs and all("function" in pin_groups[pin] for pin in outputs):
        master.kind = "comb"
        for pin in outputs:
            text = pin_groups[pin]["function"].strip()
            master.functions[pin] = compile_function(text, set(master.inputs), where)
            if text in ("0", "1") and len(outputs) == 1:
                master.constant = int(text)
        master.buffer = is_buffer(master)
        return master
    master.kind = "macro"
    return master


def read_library(paths, scan_pins):
    masters = {}
    for path in paths:
        root = parse_liberty(path)
        libraries = [child for child in root.children if child.kind == "library"]
        if len(libraries) != 1:
            raise Refused(f"{path}: expected one library group")
        types = {}
        for child in libraries[0].children:
            if child.kind == "type":
                try:
                    types[child.argument] = (int(child.attributes["bit_from"]), int(child.attributes["bit_to"]))
                except (KeyError, ValueError):
                    raise Refused(f"{path}: type {child.argument} without bit_from and bit_to")
        for child in libraries[0].children:
            if child.kind != "cell":
                continue
            try:
                masters[child.argument] = build_master(child, types, scan_pins, path)
            except Refused as error:
                # A cell that cannot be read is refused only where a netlist uses it
                master = Master(child.argument)
                master.kind = "unsupported"
                master.reason = str(error)
                masters[child.argument] = master
    say(f"{len(masters)} cells read from {len(paths)} libraries")
    return masters


# Verilog

VERILOG_TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<punct>[()\[\]{}.,;:=#])"
    r"|(?P<other>.)",
    re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Cell:

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:

    def __init__(self, path):
        self.path = path
        self.top = None
        self.port_order = []
        self.ports = {}
        self.buses = {}
        self.scalars = set()
        self.cells = {}
        self.assigns = []

    def bus_bit(self, key):
        match = re.fullmatch(r"(.*)\[(-?\d+)\]", key)
        if match and match.group(1) in self.buses and key not in self.scalars:
            return match.group(1), int(match.group(2))
        return None

    def bits_of(self, name):
        if name in self.buses:
            first, last = self.buses[name]
            step = -1 if first > last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]

    def port_bits(self):
        result = {}
        for name in self.port_order:
            direction = self.ports[name]
            for bit in self.bits_of(name):
                result[bit] = direction
        return result

    def declare(self, name, width, where):
        if name in self.buses or name in self.scalars:
            if self.buses.get(name) != width:
                raise Refused(f"{where}: {name} declared twice with other widths")
            return
        if width is None:
            match = re.fullmatch(r"(.*)\[(-?\d+)\]", name)
            if match and match.group(1) in self.buses:
                low, high = sorted(self.buses[match.group(1)])
                if low <= int(match.group(2)) <= high:
                    raise Refused(f"{where}: the name {name} is both a bus bit and a net")
            self.scalars.add(name)
            return
        low, high = sorted(width)
        if any(f"{name}[{index}]" in self.scalars for index in range(low, high + 1)):
            raise Refused(f"{where}: a bit of bus {name} is also a net")
        self.buses[name] = width


def tokenize(path, text):
    tokens = []
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "skip":
            line += value.count("\n")
            continue
        if kind == "other":
            raise Refused(f"{path}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, line))
    tokens.append(("end", "", line))
    return tokens


def parse_verilog(path, masters):
    text = read_text(path)
    tokens = tokenize(path, text)
    netlist = Netlist(path)
    position = [0]

    def peek(offset=0):
        return tokens[position[0] + offset]

    def take(expected=None):
        token = tokens[position[0]]
        if expected is not None and token[1] != expected:
            raise Refused(f"{path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        position[0] += 1
        return token

    def where():
        return f"{path}:{peek()[2]}"

    def take_name():
        token = take()
        if token[0] != "name":
            raise Refused(f"{path}:{token[2]}: expected a name, found '{token[1]}'")
        return token[1]

    def take_int():
        token = take()
        if token[0] != "number" or not token[1].isdigit():
            raise Refused(f"{path}:{token[2]}: expected a number, found '{token[1]}'")
        return int(token[1])

    def take_range():
        if peek()[1] != "[":
            return None
        take("[")
        first = take_int()
        take(":")
        last = take_int()
        take("]")
        return first, last

    def constant_bits(value, line):
        match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(.+)", value)
        if not match:
            raise Refused(f"{path}:{line}: plain numbers are not taken as nets ({value})")
        width = int(match.group(1)) if match.group(1) else 32
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise Refused(f"{path}:{line}: x and z constants are refused ({value})")
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
        return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]

    def expression():
        token = peek()
        if token[1] == "{":
            take("{")
            bits = []
            while True:
                if peek()[0] == "number" and peek(1)[1] == "{":
                    raise Refused(f"{where()}: replication is refused")
                bits += expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token[0] == "number":
            take()
            return constant_bits(token[1], token[2])
        name = take_name()
        if name not in netlist.buses and name not in netlist.scalars:
            raise Refused(f"{path}:{token[2]}: undeclared net {name}")
        if peek()[1] == "[":
            take("[")
            first = take_int()
            last = first
            if peek()[1] == ":":
                take(":")
                last = take_int()
            take("]")
            if name not in netlist.buses:
                raise Refused(f"{path}:{token[2]}: {name} is no bus")
            low, high = sorted(netlist.buses[name])
            step = -1 if first > last else 1
            indices = list(range(first, last + step, step))
            if any(index < low or index > high for index in indices):
                raise Refused(f"{path}:{token[2]}: {name}[{first}:{last}] is out of range")
            return [f"{name}[{index}]" for index in indices]
        return netlist.bits_of(name)

    # Module header
    take("module")
    netlist.top = take_name()
    if peek()[1] == "#":
        raise Refused(f"{where()}: parameters are refused")
    header = []
    if peek()[1] == "(":
        take("(")
        while peek()[1] != ")":
            if peek()[1] in ("input", "output", "inout"):
                raise Refused(f"{where()}: ANSI port declarations are refused")
            header.append(take_name())
            if peek()[1] == ",":
                take(",")
        take(")")
    take(";")
    netlist.port_order = header

    # Module items
    while True:
        token = peek()
        if token[1] == "endmodule":
            take()
            break
        if token[0] == "end":
            raise Refused(f"{path}: no endmodule")
        if token[1] in ("input", "output", "inout"):
            direction = take()[1]
            if peek()[1] in ("wire", "reg"):
                raise Refused(f"{where()}: typed port declarations are refused")
            width = take_range()
            while True:
                name = take_name()
                if name not in header:
                    raise Refused(f"{where()}: {name} is declared as a port but is not in the header")
                netlist.ports[name] = direction
                netlist.declare(name, width, where())
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
        elif token[1] == "wire":
            take()
            width = take_range()
            while True:
                name = take_name()
                netlist.declare(name, width, where())
                if peek()[1] == "=":
                    raise Refused(f"{where()}: net declaration assignments are refused")
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
        elif token[1] == "assign":
            take()
            line = peek()[2]
            target = expression()
            take("=")
            source = expression()
            take(";")
            if len(target) != len(source):
                raise Refused(f"{path}:{line}: assignment of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                if left in CONSTANTS:
                    raise Refused(f"{path}:{line}: assignment to a constant")
                netlist.assigns.append((left, right))
        elif token[1] in KEYWORDS or token[0] != "name":
            raise Refused(f"{where()}: '{token[1]}' is refused in a flat netlist")
        else:
            master_name = take_name()
            line = token[2]
            if peek()[1] == "#":
                raise Refused(f"{where()}: instance parameters are refused")
            name = take_name()
            if master_name not in masters:
                raise Refused(f"{path}:{line}: {name} is of {master_name}, which no library holds")
            master = masters[master_name]
            if name in netlist.cells:
                raise Refused(f"{path}:{line}: instance {name} appears twice")
            cell = Cell(name, master_name)
            take("(")
            while peek()[1] != ")":
                if peek()[1] != ".":
                    raise Refused(f"{where()}: connections by position are refused")
                take(".")
                pin = take_name()
                take("(")
                bits = [] if peek()[1] == ")" else expression()
                take(")")
                if pin in master.buses:
                    pin_bits = master.buses[pin]
                elif pin in master.direction:
                    pin_bits = [pin]
                else:
                    raise Refused(f"{path}:{line}: {master_name} has no pin {pin} ({name})")
                if bits and len(bits) != len(pin_bits):
                    raise Refused(f"{path}:{line}: {len(bits)} bits on pin {pin} of {name}, which has {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    cell.pins[pin_bit] = net
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.cells[name] = cell
    if peek()[0] != "end":
        raise Refused(f"{where()}: only one module is taken")
    missing = [name for name in header if name not in netlist.ports]
    if missing:
        raise Refused(f"{path}: ports without a direction: {', '.join(missing[:5])}")
    say(f"{path}: {len(netlist.cells)} cells, {len(netlist.assigns)} assignments")
    return netlist


def verilog_name(netlist, key):
    if key in CONSTANTS:
        return key
    bit = netlist.bus_bit(key)
    if bit:
        return f"{verilog_name(netlist, bit[0])}[{bit[1]}]"
    if SIMPLE_NAME.match(key) and key not in KEYWORDS:
        return key
    return "\\" + key + " "


def write_verilog(netlist, masters, path):
    lines = [f"module {verilog_name(netlist, netlist.top)} ("]
    lines.append(",\n".join("    " + verilog_name(netlist, name) for name in netlist.port_order) + ");")
    for name in netlist.port_order:
        width = netlist.buses.get(name)
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {netlist.ports[name]}{span} {verilog_name(netlist, name)};")
    for name in sorted(netlist.buses):
        if name not in netlist.ports:
            first, last = netlist.buses[name]
            lines.append(f"  wire [{first}:{last}] {verilog_name(netlist, name)};")
    for name in sorted(netlist.scalars):
        if name not in netlist.ports:
            lines.append(f"  wire {verilog_name(netlist, name)};")
    for left, right in netlist.assigns:
        lines.append(f"  assign {verilog_name(netlist, left)} = {verilog_name(netlist, right)};")
    for cell in netlist.cells.values():
        master = masters[cell.master]
        connections = []
        done = set()
        for pin in cell.pins:
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in master.buses:
                if base in done:
                    continue
                done.add(base)
                bits = master.buses[base]
                if any(bit not in cell.pins for bit in bits):
                    raise Refused(f"bus pin {base} of {cell.name} is partly connected")
                nets = ", ".join(verilog_name(netlist, cell.pins[bit]) for bit in bits)
                connections.append(f".{base}({{{nets}}})")
            else:
                connections.append(f".{pin}({verilog_name(netlist, cell.pins[pin])})")
        body = ",\n    ".join(connections)
        lines.append(f"  {cell.master} {verilog_name(netlist, cell.name)} (\n    {body}\n  );")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Connectivity and signatures

class Design:

    def __init__(self, netlist, masters, options, label):
        self.netlist = netlist
        self.masters = masters
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = netlist.port_bits()

        def drive(net, source):
            if net in CONSTANTS:
                raise Refused(f"{label}: {source} drives a constant")
            if net in self.driver:
                raise Refused(f"{label}: net {net} has two drivers, {self.driver[net]} and {source}")
            self.driver[net] = source

        for bit, direction in self.ports.items():
            if direction == "input":
                drive(bit, ("port", bit))
            elif direction == "inout":
                raise Refused(f"{label}: inout port {bit} is refused")
            else:
                self.loads[bit].append(("port", bit))
        for index, (left, right) in enumerate(netlist.assigns):
            drive(left, ("assign", index))
            self.loads[right].append(("assign", index))
        for cell in netlist.cells.values():
            master = masters[cell.master]
            if master.kind == "unsupported":
                raise Refused(f"{label}: {cell.name} is of {cell.master}, which is not taken because {master.reason}")
            for pin, net in cell.pins.items():
                if master.direction[pin] == "output":
                    drive(net, ("cell", cell.name, pin))
                else:
                    self.loads[net].append(("cell", cell.name, pin))

        # Check for undriven loads
        for net, loads in self.loads.items():
            if net not in self.driver and net not in CONSTANTS:
                raise Refused(f"{label}: net {net} has loads but no driver ({loads[0]})")

        self.find_clocks(options.clock_ports)
        self.find_points(options)
        self.order = self.sort_logic()

    def master_of(self, name):
        return self.masters[self.netlist.cells[name].master]

    def gate_registers(self):
        # Registers behind each clock gate, through the buffers of the tree
        behind = defaultdict(set)
        for cell in self.netlist.cells.values():
            master = self.masters[cell.master]
            if master.kind != "flop":
                continue
            net = cell.pins[next(iter(master.clock_pins))]
            while True:
                source = self.driver.get(net)
                if source is None or source[0] == "port":
                    break
                if source[0] == "assign":
                    net = self.netlist.assigns[source[1]][1]
                    continue
                driver = self.netlist.cells[source[1]]
                driver_master = self.masters[driver.master]
                if driver_master.kind == "gate":
                    behind[driver.name].add(register_base(cell.name))
                    break
                net = driver.pins[driver_master.inputs[0]]
        return behind

    def find_clocks(self, clock_ports):
        # Trace the clock tree back from the clock pins
        self.clock_nets = set()
        self.clock_cells = set()
        frontier = []
        for cell in self.netlist.cells.values():
            master = self.masters[cell.master]
            for pin in master.clock_pins:
                if pin in cell.pins:
                    frontier.append(cell.pins[pin])
        while frontier:
            net = frontier.pop()
            if net in self.clock_nets or net in CONSTANTS:
                continue
            self.clock_nets.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                continue
            if source[0] == "assign":
                frontier.append(self.netlist.assigns[source[1]][1])
                continue
            cell = self.netlist.cells[source[1]]
            master = self.masters[cell.master]
            if master.kind == "gate":
                self.clock_cells.add(cell.name)
                frontier.append(cell.pins[master.gate["clock"]])
            elif master.kind == "comb" and len(master.inputs) == 1 and len(master.outputs) == 1:
                self.clock_cells.add(cell.name)
                frontier.append(cell.pins[master.inputs[0]])
            else:
                raise Refused(f"{self.label}: clock net {net} is driven by {cell.name} ({cell.master})")
        for port in clock_ports:
            if port not in self.clock_nets:
                raise Refused(f"{self.label}: {port} reaches no clock pin")

        # Check that clock nets feed only clock pins
        for net in self.clock_nets:
            for load in self.loads.get(net, []):
                if load[0] != "cell":
                    raise Refused(f"{self.label}: clock net {net} feeds {load}")
                name, pin = load[1], load[2]
                master = self.master_of(name)
                if pin in master.clock_pins or name in self.clock_cells:
                    continue
                raise Refused(f"{self.label}: clock net {net} feeds the data pin {name}/{pin}")

    def find_points(self, options):
        # Collect cut points and sinks
        self.points = {}
        self.sinks = {}
        self.registers = {}
        self.held = {}
        for bit, direction in self.ports.items():
            if direction == "input" and bit not in self.clock_nets:
                self.points[bit] = ("port", bit)
            elif direction == "output" and bit not in options.scan_outputs:
                self.sinks[("port", bit)] = bit
        for name, value in options.hold.items():
            if name not in self.ports or self.ports[name] != "input":
                raise Refused(f"{self.label}: held input {name} is no input port")
            self.held[name] = value
        for cell in self.netlist.cells.values():
            master = self.masters[cell.master]
            if master.kind == "flop":
                base = register_base(cell.name)
                if base in self.registers:
                    raise Refused(f"{self.label}: registers {self.registers[base]} and {cell.name} share the name {base}")
                self.registers[base] = cell.name
                for pin in master.outputs:
                    if pin in cell.pins:
                        self.points[cell.pins[pin]] = ("register", base, pin)
                for pin in master.sink_pins:
                    if pin not in cell.pins:
                        raise Refused(f"{self.label}: {cell.name}/{pin} is unconnected")
                    self.sinks[("register", base, pin)] = cell.pins[pin]
            elif master.kind == "macro":
                for pin in master.outputs:
                    if pin in cell.pins:
                        self.points[cell.pins[pin]] = ("macro", cell.name, pin)
                for pin in master.inputs:
                    if pin in master.clock_pins:
                        continue
                    if pin not in cell.pins:
                        raise Refused(f"{self.label}: {cell.name}/{pin} is unconnected")
                    self.sinks[("macro", cell.name, pin)] = cell.pins[pin]
            elif master.kind == "gate":
                for pin in master.inputs:
                    if pin == master.gate["clock"]:
                        continue
                    if pin not in cell.pins:
                        raise Refused(f"{self.label}: {cell.name}/{pin} is unconnected")
                    self.sinks[("gate", cell.name, pin)] = cell.pins[pin]

    def sort_logic(self):
        # Order the logic from the cut points
        pending = {}
        users = defaultdict(list)
        items = []
        for index, (left, right) in enumerate(self.netlist.assigns):
            if left not in self.clock_nets:
                items.append(("assign", index, [right], [left]))
        for cell in self.netlist.cells.values():
            master = self.masters[cell.master]
            if master.kind != "comb" or cell.name in self.clock_cells:
                continue
            for pin in master.inputs:
                if pin not in cell.pins:
                    raise Refused(f"{self.label}: input {cell.name}/{pin} is unconnected")
            outputs = [cell.pins[pin] for pin in master.outputs if pin in cell.pins]
            items.append(("cell", cell.name, [cell.pins[pin] for pin in master.inputs], outputs))
        producer = {}
        for number, item in enumerate(items):
            for net in item[3]:
                producer[net] = number
        ready = []
        for number, item in enumerate(items):
            waits = {producer[net] for net in item[2] if net in producer}
            pending[number] = len(waits)
            for other in waits:
                users[other].append(number)
            if not waits:
                ready.append(number)
        order = []
        while ready:
            number = ready.pop()
            order.append(items[number])
            for user in users[number]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(items):
            stuck = [items[number][1] for number, count in pending.items() if count > 0]
            raise Refused(f"{self.label}: combinational loop through {len(stuck)} cells, such as {stuck[0]}")
        return order

    def simulate(self, stimulus):
        values = {}
        zero = stimulus.zero
        for net, point in self.points.items():
            if point[0] == "port":
                if point[1] in self.held:
                    values[net] = zero.copy() if self.held[point[1]] == 0 else ~zero
                else:
                    values[net] = stimulus.word(point)
            elif point[0] == "macro":
                values[net] = stimulus.word(point)
        for cell in self.netlist.cells.values():
            master = self.masters[cell.master]
            if master.kind != "flop":
                continue
            base = register_base(cell.name)
            state = stimulus.word(("register", base)) ^ (~zero if master.inverted else zero)
            variables = {master.state[0]: state, master.state[1]: ~state}
            for pin in master.outputs:
                if pin in cell.pins:
                    values[cell.pins[pin]] = master.functions[pin](variables, zero)
        for kind, name, inputs, outputs in self.order:
            if kind == "assign":
                values[outputs[0]] = word_of(values, inputs[0], zero)
                continue
            cell = self.netlist.cells[name]
            master = self.masters[cell.master]
            pins = {pin: word_of(values, cell.pins[pin], zero) for pin in master.inputs}
            for pin in master.outputs:
                if pin in cell.pins:
                    values[cell.pins[pin]] = master.functions[pin](pins, zero)

        # Check that every scan enable is low
        for cell in self.netlist.cells.values():
            master = self.masters[cell.master]
            if master.kind == "flop" and master.scan_pins:
                enable = master.scan_pins[0]
                if enable in cell.pins and word_of(values, cell.pins[enable], zero).any():
                    raise Refused(f"{self.label}: scan enable of {cell.name} is not low with the held inputs")
        return values


def word_of(values, net, zero):
    if net in CONSTANTS:
        return zero.copy() if CONSTANTS[net] == 0 else ~zero
    try:
        return values[net]
    except KeyError:
        raise Refused(f"net {net} is read before it has a value")


def register_base(name):
    # Synthesis appends $_<type>_ to a register's name, and the type changes with its enable or reset alone
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)


class Stimulus:
    # Random words for each cut point, drawn from the point's name, so both netlists see the same values

    def __init__(self, patterns, seed):
        self.words = patterns // 64
        self.seed = seed
        self.zero = np.zeros(self.words, dtype=np.uint64)
        self.cache = {}

    def word(self, key):
        if key not in self.cache:
            digest = hashlib.blake2b(repr(key).encode(), digest_size=8).digest()
            generator = np.random.default_rng([self.seed, int.from_bytes(digest, "little")])
            self.cache[key] = generator.integers(0, 2 ** 64, size=self.words, dtype=np.uint64, endpoint=False)
        return self.cache[key]


# Proofs

class Prover:
    # Prove nets of the two netlists equal, or complementary, with an SMT solver. An ECO net proven equal to a
    # frozen net stands for it in every later definition, so each proof stays local.

    def __init__(self, command, timeout, assume):
        try:
            self.process = subprocess.Popen([command, "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            stderr=subprocess.STDOUT, text=True, bufsize=1)
        except OSError as error:
            raise Refused(f"cannot start the prover {command}: {error}")
        self.command = command
        self.assume = assume
        self.symbols = {}
        self.variables = {}
        self.count = 0
        self.answers = Counter()
        self.send(f"(set-option :timeout {timeout})")

    def send(self, text):
        try:
            self.process.stdin.write(text + "\n")
        except OSError as error:
            raise Refused(f"the prover {self.command} stopped: {error}")

    def check(self):
        self.send("(check-sat)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise Refused(f"the prover {self.command} answered '{answer}'")
        self.answers[answer] += 1
        return answer

    def model(self):
        # Values of the declared variables in the last satisfiable check
        if not self.variables:
            return {}
        names = {name: key for key, name in self.variables.items()}
        self.send("(get-value (" + " ".join(names) + "))")
        self.process.stdin.flush()
        text = ""
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise Refused(f"the prover {self.command} stopped while giving a model")
            text += line
            if text.count("(") and text.count("(") == text.count(")"):
                break
        if text.lstrip().startswith("(error"):
            raise Refused(f"the prover {self.command} gave no model: {text.strip()}")
        return {names[name]: value == "true" for name, value in re.findall(r"\((v\d+) (true|false)\)", text)}

    def close(self):
        self.process.stdin.close()
        self.process.wait()

    def variable(self, key):
        if key not in self.variables:
            name = f"v{len(self.variables)}"
            self.send(f"(declare-const {name} Bool)")
            self.variables[key] = name
        return self.variables[key]

    def literal(self, side, net):
        if net in CONSTANTS:
            return "true" if CONSTANTS[net] else "false"
        return self.symbols[(side, net)]

    def point(self, design, net, point):
        if point[0] == "port":
            if point[1] in self.assume:
                return "true" if self.assume[point[1]] else "false"
            return self.variable(point)
        if point[0] == "macro":
            return self.variable(point)
        _, base, pin = point
        cell = design.netlist.cells[design.registers[base]]
        master = design.masters[cell.master]
        value = self.variable(("register", base))
        state = f"(not {value})" if master.inverted else value
        return smt_source(master.functions[pin].tree, {master.state[0]: state, master.state[1]: f"(not {state})"})

    def define(self, design, side, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in CONSTANTS or (side, current) in self.symbols:
                stack.pop()
                continue
            point = design.points.get(current)
            if point is not None:
                self.symbols[(side, current)] = self.point(design, current, point)
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None or source[0] == "port":
                raise Refused(f"{design.label} net {current} cannot be defined for a proof")
            if source[0] == "assign":
                right = design.netlist.assigns[source[1]][1]
                if right in CONSTANTS or (side, right) in self.symbols:
                    self.symbols[(side, current)] = self.literal(side, right)
                    stack.pop()
                else:
                    stack.append(right)
                continue
            cell = design.netlist.cells[source[1]]
            master = design.masters[cell.master]
            if master.kind != "comb":
                raise Refused(f"{design.label} net {current} is driven by {cell.name} ({cell.master}) inside logic")
            missing = [cell.pins[pin] for pin in master.inputs
                       if cell.pins[pin] not in CONSTANTS and (side, cell.pins[pin]) not in self.symbols]
            if missing:
                stack.extend(missing)
                continue
            pins = {pin: self.literal(side, cell.pins[pin]) for pin in master.inputs}
            for pin in master.outputs:
                if pin in cell.pins and (side, cell.pins[pin]) not in self.symbols:
                    name = f"n{self.count}"
                    self.count += 1
                    self.send(f"(define-fun {name} () Bool {smt_source(master.functions[pin].tree, pins)})")
                    self.symbols[(side, cell.pins[pin])] = name
            stack.pop()
        return self.literal(side, net)

    def constant(self, design, side, net, value):
        literal = self.define(design, side, net)
        self.send("(push 1)")
        self.send(f"(assert {literal})" if value == 0 else f"(assert (not {literal}))")
        answer = self.check()
        self.send("(pop 1)")
        return answer == "unsat"

    def equal(self, eco, eco_net, frozen, frozen_net, inverted):
        left = self.define(eco, "eco", eco_net)
        right = self.define(frozen, "frozen", frozen_net)
        self.send("(push 1)")
        self.send(f"(assert (= {left} {right}))" if inverted else f"(assert (not (= {left} {right})))")
        answer = self.check()
        self.send("(pop 1)")
        if answer != "unsat":
            return False
        if eco_net not in eco.points:
            self.symbols[("eco", eco_net)] = f"(not {right})" if inverted else right
        return True


def sweep_proofs(frozen, eco, frozen_values, eco_values, prover, tries, scope=None):
    # Prove each ECO net against the frozen nets of its signature, or only those in scope
    candidates = defaultdict(list)
    ranked = []
    for net, source in frozen.driver.items():
        if net in frozen.clock_nets or net not in frozen_values:
            continue
        if source[0] == "cell":
            rank = 1 if frozen.master_of(source[1]).buffer else 0
        else:
            rank = 2
        ranked.append((rank, net))
    ranked.sort()
    for _, net in ranked:
        candidates[frozen_values[net].tobytes()].append(net)
    proven = {}
    refused = 0
    for number, (_, _, _, outputs) in enumerate(eco.order, start=1):
        if number % 5000 == 0:
            say(f"proofs: {number} of {len(eco.order)} ECO cells, {len(proven)} nets proven so far")
        for net in outputs:
            if scope is not None and net not in scope:
                continue
            word = eco_values[net]
            if not word.any() or not (~word).any():
                continue
            tried = 0
            for inverted, key in ((False, word.tobytes()), (True, (~word).tobytes())):
                for frozen_net in candidates.get(key, []):
                    if tried >= tries or net in proven:
                        break
                    tried += 1
                    if prover.equal(eco, net, frozen, frozen_net, inverted):
                        proven[net] = (frozen_net, inverted)
                    else:
                        refused += 1
    say(f"proofs: {len(proven)} ECO nets proven equal to frozen nets, {refused} candidates refused "
        f"({dict(prover.answers)})")
    return proven


# Patch construction

class Patch:

    def __init__(self, frozen, eco, proven, options):
        self.frozen = frozen
        self.eco = eco
        self.proven = proven
        self.options = options
        self.masters = frozen.masters
        self.memo = {}
        self.added = []
        self.added_names = set()
        self.connects = []
        self.registers = []
        self.inverters = {}
        self.pending = []
        self.new_registers = {}
        self.net_count = 0
        self.cell_count = 0
        self.reused = set()
        self.taken = set(frozen.driver) | set(frozen.loads) | set(frozen.netlist.cells)
        self.stats = Counter()
        self.extra_pins = {}
        self.recycled = []
        self.inverter_cells = set()
        self.guarded = set()
        self.rectifier = None

    def new_net(self):
        while True:
            self.net_count += 1
            name = f"eco_net_{self.net_count}"
            if name not in self.taken:
                self.taken.add(name)
                return name

    def new_cell_name(self):
        while True:
            self.cell_count += 1
            name = f"eco_cell_{self.cell_count}"
            if name not in self.taken:
                self.taken.add(name)
                return name

    def add_cell(self, name, master, pins):
        self.added.append({"name": name, "master": master, "pins": pins})
        self.added_names.add(name)

    def lookup(self, net):
        if net in CONSTANTS:
            return net
        source = self.eco.driver.get(net)
        if source is None:
            raise Refused(f"ECO net {net} has no driver")
        if source[0] == "assign":
            return None
        point = self.eco.points.get(net)
        if point and point[0] == "register":
            return self.register_output(point)
        if point and point[0] == "macro":
            return self.frozen_pin(point[1], point[2])
        if point and point[0] == "port":
            if point[1] not in self.frozen.ports:
                raise Refused(f"input {point[1]} of the ECO netlist is no frozen port")
            self.reused.add(point[1])
            self.stats["point"] += 1
            return point[1]
        if net in self.eco.clock_nets:
            raise Refused(f"ECO clock net {net} feeds logic")
        master = self.eco.master_of(source[1])
        if master.constant is not None:
            return f"1'b{master.constant}"
        if net in self.proven:
            found, inverted = self.proven[net]
            self.reused.add(found)
            if inverted:
                self.stats["inverse"] += 1
                return self.inverter(found)
            self.stats["proven"] += 1
            return found
        return None

    def inverter(self, net):
        if net not in self.inverters:
            output = self.new_net()
            name = self.new_cell_name()
            self.add_cell(name, self.options.inverter, {"A": net, "Y": output})
            self.inverters[net] = output
            self.inverter_cells.add(name)
        return self.inverters[net]

    def frozen_pin(self, name, pin):
        cell = self.frozen.netlist.cells.get(name)
        if cell is None:
            raise Refused(f"{name} of the ECO netlist is not in the frozen netlist")
        if pin in cell.pins:
            self.reused.add(cell.pins[pin])
            self.stats["point"] += 1
            return cell.pins[pin]
        if (name, pin) not in self.extra_pins:
            net = self.new_net()
            self.extra_pins[(name, pin)] = net
            self.connects.append({"inst": name, "pin": pin, "net": net})
        return self.extra_pins[(name, pin)]

    def register_output(self, point):
        _, base, pin = point
        if base in self.frozen.registers:
            return self.frozen_pin(self.frozen.registers[base], pin)
        if base not in self.new_registers:
            self.create_register(base)
        pins = self.new_registers[base]["pins"]
        if pin not in pins:
            raise Refused(f"new register {base} has no output {pin} in its scan master")
        return pins[pin]

    def create_register(self, base):
        name = self.eco.registers[base]
        if name in self.taken:
            raise Refused(f"new register {name} takes a name that the frozen netlist uses")
        cell = self.eco.netlist.cells[name]
        master = self.eco.masters[cell.master]
        twin = scan_twin(cell.master, self.masters, self.options)
        twin_master = self.masters[twin]
        enable = twin_master.scan_pins[0]
        pins = {}
        for pin in master.outputs:
            if pin in cell.pins:
                pins[pin] = self.new_net()
        clock_net, gate = self.trace_clock(cell)
        pins[next(iter(twin_master.clock_pins))] = clock_net
        pins["D"] = None
        pins[enable] = self.options.scan_enable
        entry = {"name": name, "master": twin, "pins": pins}
        self.added.append(entry)
        self.added_names.add(name)
        self.taken.add(name)
        self.new_registers[base] = entry
        self.registers.append({"name": name, "clock": cell.pins[next(iter(master.clock_pins))], "gated_by": gate})
        self.pending.append(("new register", base))

    def trace_clock(self, cell):
        # Trace a new register's clock to its root
        master = self.eco.masters[cell.master]
        net = cell.pins[next(iter(master.clock_pins))]
        while True:
            source = self.eco.driver.get(net)
            if source is None:
                raise Refused(f"clock of {cell.name} has no driver")
            if source[0] == "port":
                if source[1] not in self.frozen.ports:
                    raise Refused(f"clock port {source[1]} is not in the frozen netlist")
                return source[1], ""
            if source[0] == "assign":
                net = self.eco.netlist.assigns[source[1]][1]
                continue
            driver = self.eco.netlist.cells[source[1]]
            driver_master = self.eco.masters[driver.master]
            if driver_master.kind == "gate":
                frozen_gate = self.frozen.netlist.cells.get(self.eco.gate_names.get(driver.name, driver.name))
                if frozen_gate is None or self.masters[frozen_gate.master].kind != "gate":
                    raise Refused(f"clock gate {driver.name} of {cell.name} is not in the frozen netlist")
                output = self.masters[frozen_gate.master].gate["out"]
                return frozen_gate.pins[output], frozen_gate.name
            if not driver_master.buffer:
                raise Refused(f"clock of {cell.name} passes through {driver.name} ({driver.master})")
            net = driver.pins[driver_master.inputs[0]]

    def realize(self, root):
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.memo:
                continue
            if not expanded:
                found = self.lookup(net)
                if found is None and self.options.express and self.rectifier is not None and \
                        self.eco.driver[net][0] == "cell":
                    found = self.rectifier.express(net)
                if found is not None:
                    self.memo[net] = found
                    continue
                source = self.eco.driver[net]
                stack.append((net, True))
                if source[0] == "assign":
                    stack.append((self.eco.netlist.assigns[source[1]][1], False))
                    continue
                cell = self.eco.netlist.cells[source[1]]
                master = self.eco.masters[cell.master]
                if master.kind != "comb":
                    raise Refused(f"ECO net {net} is driven by {cell.name} ({cell.master}), which is no logic cell")
                for pin in master.inputs:
                    if cell.pins[pin] not in self.memo:
                        stack.append((cell.pins[pin], False))
                continue
            source = self.eco.driver[net]
            if source[0] == "assign":
                self.memo[net] = self.memo[self.eco.netlist.assigns[source[1]][1]]
                continue
            cell = self.eco.netlist.cells[source[1]]
            master = self.eco.masters[cell.master]
            pins = {pin: self.memo[cell.pins[pin]] for pin in master.inputs}
            for pin in master.outputs:
                if pin in cell.pins:
                    output = self.new_net()
                    pins[pin] = output
                    self.memo.setdefault(cell.pins[pin], output)
            self.add_cell(self.new_cell_name(), cell.master, pins)
            self.stats["copied"] += 1
        return self.memo[root]


def is_buffer(master):
    if master.kind != "comb" or len(master.inputs) != 1 or len(master.outputs) != 1:
        return False
    zero = np.zeros(1, dtype=np.uint64)
    function = master.functions[master.outputs[0]]
    pin = master.inputs[0]
    return int(function({pin: zero}, zero)[0]) == 0 and int(function({pin: ~zero}, zero)[0]) == 2 ** 64 - 1


def scan_twin(name, masters, options):
    if name in options.twins:
        twin = options.twins[name]
    else:
        twin = re.sub(r"^DFFHQN(x\d+)_", r"SDFH\1_", name)
    master = masters.get(twin)
    if master is None or master.kind != "flop" or not master.scan_pins:
        raise Refused(f"no scan twin for {name} (tried {twin}); name one with --twin")
    original = masters[name]
    if master.inverted != original.inverted or master.state != original.state or \
            set(original.outputs) - set(master.outputs):
        raise Refused(f"{twin} does not hold D like {name}")
    zero = np.zeros(1, dtype=np.uint64)
    for pin in original.outputs:
        for state in (zero, ~zero):
            variables = {original.state[0]: state, original.state[1]: ~state}
            if original.functions[pin](variables, zero)[0] != master.functions[pin](variables, zero)[0]:
                raise Refused(f"output {pin} of {twin} differs from that of {name}")
    return twin


def sweep(netlist, masters, protected):
    # Sweep unloaded frozen logic
    loads = Counter()
    for cell in netlist.cells.values():
        master = masters[cell.master]
        for pin, net in cell.pins.items():
            if master.direction[pin] == "input":
                loads[net] += 1
    for bit, direction in netlist.port_bits().items():
        if direction == "output":
            loads[bit] += 1
    for _, right in netlist.assigns:
        loads[right] += 1
    drivers = {}
    for cell in netlist.cells.values():
        master = masters[cell.master]
        for pin, net in cell.pins.items():
            if master.direction[pin] == "output":
                drivers[net] = cell.name
    removed = []
    candidates = list(netlist.cells)
    while candidates:
        following = []
        for name in candidates:
            cell = netlist.cells.get(name)
            if cell is None or name in protected:
                continue
            master = masters[cell.master]
            if master.kind != "comb":
                continue
            if any(loads[net] for pin, net in cell.pins.items() if master.direction[pin] == "output"):
                continue
            del netlist.cells[name]
            removed.append(name)
            for pin, net in cell.pins.items():
                if master.direction[pin] == "input":
                    loads[net] -= 1
                    if net in drivers:
                        following.append(drivers[net])
        candidates = following
    return removed


def load_designs(options):
    masters = read_library(options.lib, options.scan_pins)
    frozen_netlist = parse_verilog(options.frozen, masters)
    eco_netlist = parse_verilog(options.eco, masters)

    # A register that an earlier metal-only change put on a spare flip-flop takes its register's name
    options.aliases = {}
    for entry in options.alias:
        frozen_name, _, eco_name = entry.partition("=")
        if frozen_name not in frozen_netlist.cells or not eco_name or eco_name in frozen_netlist.cells:
            raise Refused(f"alias {entry} names no frozen cell or an ECO name that the frozen netlist holds")
        cell = frozen_netlist.cells.pop(frozen_name)
        cell.name = eco_name
        frozen_netlist.cells[eco_name] = cell
        options.aliases[eco_name] = frozen_name

    # Leave the kept cells, such as spares, out of the comparison, so that the patch neither uses nor removes them
    # A kept cell that others read, such as a scan lock-up latch, stands in the comparison as a buffer from its D
    kept = [name for name in frozen_netlist.cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in options.keep)]

    # Spares that an earlier change took are logic like any other, so only those that nothing reads are kept
    # Ties count as idle where only idle spares read them.
    grown = bool(options.keep_idle)
    while grown:
        loads = set(net for net, direction in frozen_netlist.port_bits().items() if direction == "output")
        for cell in frozen_netlist.cells.values():
            if cell.name not in kept:
                loads.update(net for pin, net in cell.pins.items() if masters[cell.master].direction[pin] == "input")
        grown = False
        for name, cell in frozen_netlist.cells.items():
            if name in kept or not any(fnmatch.fnmatchcase(name, pattern) for pattern in options.keep_idle):
                continue
            outputs = [net for pin, net in cell.pins.items() if masters[cell.master].direction[pin] == "output"]
            if not any(net in loads for net in outputs):
                kept.append(name)
                grown = True
    read = set()
    for cell in frozen_netlist.cells.values():
        if cell.name not in kept:
            read.update(net for pin, net in cell.pins.items() if masters[cell.master].direction[pin] == "input")
    read.update(net for net, direction in frozen_netlist.port_bits().items() if direction == "output")
    for name in kept:
        cell = frozen_netlist.cells.pop(name)
        outputs = [net for pin, net in cell.pins.items() if masters[cell.master].direction[pin] == "output"]
        if any(net in read for net in outputs):
            if len(outputs) != 1 or "D" not in cell.pins:
                raise Refused(f"kept cell {name} is read but is no one-output cell with a D pin")
            stand_in = Cell(name, options.buffer)
            stand_in.pins = {"A": cell.pins["D"], "Y": outputs[0]}
            frozen_netlist.cells[name] = stand_in

    # Leave out the buffers, clock buffers among them, whose loads were all kept cells
    if kept:
        dead = 1
        while dead:
            read = Counter(net for cell in frozen_netlist.cells.values() for pin, net in cell.pins.items()
                           if masters[cell.master].direction[pin] == "input")
            read.update(net for net, direction in frozen_netlist.port_bits().items() if direction == "output")
            read.update(right for _, right in frozen_netlist.assigns)
            idle = [cell.name for cell in frozen_netlist.cells.values()
                    if len(cell.pins) == 2 and re.match(r"(BUF|CKINV|INV|HB)", cell.master)
                    and not any(read[net] for pin, net in cell.pins.items()
                                if masters[cell.master].direction[pin] == "output")]
            for name in idle:
                del frozen_netlist.cells[name]
            dead = len(idle)
            kept += idle
    if options.keep or options.keep_idle:
        say(f"kept out of the comparison: {len(kept)} frozen cells matching {' '.join(options.keep + options.keep_idle)}")
    if frozen_netlist.top != eco_netlist.top:
        raise Refused(f"tops differ: {frozen_netlist.top} and {eco_netlist.top}")
    for name in options.scan_out:
        if name not in frozen_netlist.ports:
            raise Refused(f"scan output {name} is no port")
        options.scan_outputs.update(frozen_netlist.bits_of(name))
    frozen_ports = frozen_netlist.port_bits()
    eco_ports = eco_netlist.port_bits()
    if frozen_ports != eco_ports:
        differing = sorted(set(frozen_ports.items()) ^ set(eco_ports.items()))
        raise Refused(f"ports differ, such as {differing[:3]}")
    frozen = Design(frozen_netlist, masters, options, "frozen")
    eco = Design(eco_netlist, masters, options, "ECO")
    if frozen.ports.get(options.scan_enable) != "input":
        raise Refused(f"scan enable {options.scan_enable} is no input port of the frozen netlist")
    pair_clock_gates(frozen, eco)
    say(f"frozen: {len(frozen.registers)} registers, {len(frozen.sinks)} sinks, {len(frozen.order)} logic cells; "
        f"ECO: {len(eco.registers)} registers, {len(eco.sinks)} sinks, {len(eco.order)} logic cells")
    return masters, frozen, eco


def pair_clock_gates(frozen, eco):
    # Synthesis may number the gates of a new run in another order, so each ECO gate takes the name of the
    # frozen gate that clocks the same registers, and its enable is compared with that gate's
    frozen_behind = frozen.gate_registers()
    frozen_sets = {frozenset(bases): name for name, bases in frozen_behind.items()}
    renamed = {}
    eco_behind = eco.gate_registers()

    # A gate that clocks only other gates, such as one that the RTL places, keeps its name
    for cell in eco.netlist.cells.values():
        if eco.masters[cell.master].kind == "gate" and cell.name not in eco_behind:
            frozen_cell = frozen.netlist.cells.get(cell.name)
            if frozen_cell is None or frozen.masters[frozen_cell.master].kind != "gate" or cell.name in frozen_behind:
                raise Refused(f"ECO clock gate {cell.name} clocks no register and has no twin in the frozen netlist")
            renamed[cell.name] = cell.name
    for name, bases in eco_behind.items():
        kept = frozenset(base for base in bases if base in frozen.registers)
        if kept != frozenset(bases):
            raise Refused(f"ECO clock gate {name} clocks registers that the frozen netlist lacks")
        if kept not in frozen_sets:
            raise Refused(f"ECO clock gate {name} clocks no set of registers that a frozen gate clocks")
        renamed[name] = frozen_sets[kept]
    if len(set(renamed.values())) != len(renamed):
        raise Refused("two ECO clock gates pair with one frozen gate")
    eco.sinks = {(("gate", renamed[key[1]], key[2]) if key[0] == "gate" else key): net
                 for key, net in eco.sinks.items()}
    eco.gate_names = renamed
    moved = sum(1 for name, frozen_name in renamed.items() if name != frozen_name)
    say(f"{len(renamed)} clock gates paired by their registers, {moved} of them under another name")


class PatternStimulus:
    # Patterns from the prover's counterexamples, one a bit, repeated to fill the word; a point that no
    # counterexample names takes the random stimulus' value

    def __init__(self, models, fallback):
        self.words = 1
        self.zero = np.zeros(1, dtype=np.uint64)
        self.models = models
        self.fallback = fallback

    def word(self, key):
        value = 0
        for bit in range(64):
            model = self.models[bit % len(self.models)]
            if key in model:
                chosen = model[key]
            else:
                chosen = bool((int(self.fallback.word(key)[0]) >> bit) & 1)
            value |= int(chosen) << bit
        return np.array([value], dtype=np.uint64)


class Rectifier:
    # Change a sink at the sink: keep its frozen net X and combine it with a product P of a few literals,
    # frozen nets or new register outputs, when the ECO function F is X | P or X & ~P. A rare change, such as a
    # new register's read value, hides from random patterns, so the prover's counterexamples join them: a
    # product that a proof refuses adds its counterexample, and the search runs again. The nets that already
    # feed the register's bus are searched first, then all. Each product is proven before it is taken. The literals are chosen greedily, each one that removes the most wrong patterns and,
    # among equals, the frozen net nearest the registers, so that the new gates sit behind early nets and the
    # frozen cone keeps its depth.

    def __init__(self, patch, frozen_values, eco_values, prover, options, stimulus):
        self.patch = patch
        self.stimulus = stimulus
        self.prover = prover
        self.options = options
        frozen = patch.frozen
        level = {net: 0 for net in frozen.points}
        for kind, _, inputs, outputs in frozen.order:
            depth = 1 + max((level.get(net, 0) for net in inputs), default=0)
            for net in outputs:
                level[net] = depth
        self.level = level
        # Arrival in ps where the start layout's timing is given, else 60 ps a logic level
        self.arrival = {net: 60.0 * depth for net, depth in level.items()}
        if options.timing:
            with open(options.timing) as stream:
                for line in stream:
                    words = line.split()
                    if len(words) == 5 and not line.startswith("#") and words[1] != "-":
                        self.arrival[re.sub(r"\\(.)", r"\1", words[0])] = float(words[1])
        self.frozen_values = frozen_values
        self.eco_values = eco_values
        self.products = {}
        self.frozen_nets = sorted((net for net in frozen.driver if net in frozen_values and net not in frozen.clock_nets),
                                  key=lambda net: (level.get(net, 0), net))
        self.new_outputs = sorted(net for net, point in patch.eco.points.items()
                                  if point[0] == "register" and point[1] not in frozen.registers)
        for master in (options.and_or, options.nor, options.nand, options.inverter):
            if master not in patch.masters:
                raise Refused(f"rectification master {master} is not in the libraries")

    def values(self, models):
        # Values of both netlists on the random patterns and on the counterexamples
        if not models:
            return self.frozen_values, self.eco_values
        stimulus = PatternStimulus(models, self.stimulus)
        frozen = self.patch.frozen.simulate(stimulus)
        eco = self.patch.eco.simulate(stimulus)
        join = lambda base, more: {net: np.concatenate([word, more[net]]) for net, word in base.items() if net in more}
        return join(self.frozen_values, frozen), join(self.eco_values, eco)

    def differs(self, left, right):
        # None when proven equal, else a counterexample as {point: value}, empty when the prover gave none
        self.prover.send("(push 1)")
        self.prover.send(f"(assert (not (= {left} {right})))")
        answer = self.prover.check()
        model = self.prover.model() if answer == "sat" else {}
        self.prover.send("(pop 1)")
        return None if answer == "unsat" else model

    def expression(self, frozen_net, operator, term):
        x = self.prover.define(self.patch.frozen, "frozen", frozen_net)
        parts = []
        for side, net, inverted in term:
            text = self.prover.define(self.patch.frozen if side == "frozen" else self.patch.eco, side, net)
            parts.append(f"(not {text})" if inverted else text)
        product = parts[0] if len(parts) == 1 else "(and " + " ".join(parts) + ")"
        return f"(or {x} {product})" if operator == "or" else f"(and {x} (not {product}))"

    def product(self, rows, names, target, care):
        # Greedy product of literals, each 1 wherever the target is 1 on the care set, until no wrong pattern is left
        ones = target & care
        covering = ~((~rows) & ones).any(axis=1)
        chosen = []
        current = care.copy()
        for _ in range(self.options.rectify_literals):
            wrong = current & ~target
            if not wrong.any():
                break
            removed = np.unpackbits((wrong & ~rows[covering]).view(np.uint8), axis=1).sum(axis=1)
            if not len(removed) or removed.max() == 0:
                return None
            index = np.nonzero(covering)[0][int(np.argmax(removed))]
            chosen.append(names[index])
            current &= rows[index]
        if (current & ~target).any() or not chosen:
            return None
        return chosen

    def attempt(self, key, eco_net, frozen_net):
        if eco_net in CONSTANTS or frozen_net in CONSTANTS:
            return None
        eco = self.patch.eco
        frozen = self.patch.frozen
        left = self.prover.define(eco, "eco", eco_net)
        first = self.differs(left, self.prover.define(frozen, "frozen", frozen_net))
        if not first:
            return None
        models = [first]
        # Nets that already feed the register's bus first, then every net
        bus = re.sub(r"\[\d+\]", "[]", key[1])
        roots = [net for other, net in frozen.sinks.items()
                 if other[0] == "register" and re.sub(r"\[\d+\]", "[]", other[1]) == bus]
        feeding = fan_in(frozen, roots)
        for pool in ([net for net in self.frozen_nets if net in feeding], self.frozen_nets):
            found = self.search(key, eco_net, frozen_net, left, models, pool)
            if found is not None:
                return found
        say(f"no rectification found for {sink_group(key)} after {len(models)} counterexamples")
        return None

    def search(self, key, eco_net, frozen_net, left, models, pool):
        names = [("frozen", net, inverted) for inverted in (False, True) for net in pool] + \
                [("eco", net, inverted) for inverted in (False, True) for net in self.new_outputs]
        refused = set()
        for _ in range(self.options.rectify_rounds):
            frozen_values, eco_values = self.values(models)
            plain = np.stack([frozen_values[net] for net in pool] + [eco_values[net] for net in self.new_outputs])
            count = len(pool)
            rows = np.concatenate([plain[:count], ~plain[:count], plain[count:], ~plain[count:]])
            zero = np.zeros_like(plain[0])
            f = word_of(eco_values, eco_net, zero)
            x = word_of(frozen_values, frozen_net, zero)
            shapes = []
            if not (x & ~f).any():
                shapes.append(("or", f, ~x))
            if not (f & ~x).any():
                shapes.append(("and", ~f, x))
            new_model = None
            for operator, target, care in shapes:
                term = self.product(rows, names, target, care)
                if term is None or (operator, tuple(term)) in refused:
                    continue
                model = self.differs(left, self.expression(frozen_net, operator, term))
                if model is None:
                    return self.build(key, frozen_net, operator, term, len(models))
                refused.add((operator, tuple(term)))
                if model and new_model is None:
                    new_model = model
            if new_model is None:
                break
            models.append(new_model)
        return None

    def express(self, eco_net):
        # An ECO net inside new logic as a product of a few literals, or its complement, proven: the short tree
        # stands in for the ECO netlist's cells, which synthesis chained for area
        eco = self.patch.eco
        frozen = self.patch.frozen
        left = self.prover.define(eco, "eco", eco_net)
        names = [("frozen", net, inverted) for inverted in (False, True) for net in self.frozen_nets] + \
                [("eco", net, inverted) for inverted in (False, True) for net in self.new_outputs]
        for complement in (False, True):
            seed = self.differs(left, "true" if complement else "false")
            if not seed:
                continue
            models = [seed]
            refused = set()
            for _ in range(self.options.rectify_rounds):
                frozen_values, eco_values = self.values(models)
                plain = np.stack([frozen_values[net] for net in self.frozen_nets] +
                                 [eco_values[net] for net in self.new_outputs])
                count = len(self.frozen_nets)
                rows = np.concatenate([plain[:count], ~plain[:count], plain[count:], ~plain[count:]])
                f = word_of(eco_values, eco_net, np.zeros_like(plain[0]))
                target = ~f if complement else f
                term = self.product(rows, names, target, ~np.zeros_like(f))
                if term is None or tuple(term) in refused:
                    break
                parts = []
                for side, net, inverted in term:
                    text = self.prover.define(frozen if side == "frozen" else eco, side, net)
                    parts.append(f"(not {text})" if inverted else text)
                product = parts[0] if len(parts) == 1 else "(and " + " ".join(parts) + ")"
                model = self.differs(left, f"(not {product})" if complement else product)
                if model is None:
                    net, positive = self.and_of(term)
                    if positive == complement:
                        net = self.patch.inverter(net)
                    self.patch.stats["expressed"] += 1
                    say(f"expressed ECO net {eco_net} as {'~' if complement else ''}({len(term)} literals) "
                        f"after {len(models)} counterexamples")
                    return net
                refused.add(tuple(term))
                if not model:
                    break
                models.append(model)
        return None

    def held(self, side, net, inverted):
        # A literal as a patch net and the polarity that the net holds: True when the net is the literal
        patch = self.patch
        if side == "eco":
            found = patch.register_output(patch.eco.points[net])
        else:
            patch.reused.add(net)
            found = net
        return found, not inverted

    def and_of(self, term):
        # The product of the literals as a net and its polarity, from NAND2, NOR2 and inverters, joining early
        # items first, so that the latest literal passes the fewest gates; a product built once serves again
        patch = self.patch
        if tuple(term) in self.products:
            return self.products[tuple(term)]
        items = []
        for number, literal in enumerate(term):
            net, positive = self.held(*literal)
            depth = self.arrival.get(literal[1], 0.0) if literal[0] == "frozen" else 0.0
            items.append((depth, number, net, positive))
        count = len(items)
        while len(items) > 1:
            # Join two of one polarity, NAND2 for two that hold their literals and NOR2 for two that hold their
            # complements, the pair that is ready first; invert the earliest item only when no pair matches
            pairs = [(max(a[0], b[0]), i, j) for i, a in enumerate(items) for j, b in enumerate(items)
                     if i < j and a[3] == b[3]]
            if not pairs:
                items.sort()
                depth, number, net, positive = items[0]
                items[0] = (depth + 40.0, number, patch.inverter(net), not positive)
                continue
            _, i, j = min(pairs)
            (depth, _, net, positive), (other_depth, _, other, _) = items[i], items[j]
            items = [item for index, item in enumerate(items) if index not in (i, j)]
            output = patch.new_net()
            patch.add_cell(patch.new_cell_name(), self.options.nand if positive else self.options.nor,
                           {"A": net, "B": other, "Y": output})
            items.append((max(depth, other_depth) + 60.0, count, output, not positive))
            count += 1
        self.products[tuple(term)] = (items[0][2], items[0][3])
        return items[0][2], items[0][3]

    def ahead_of_buffers(self, net):
        # The net ahead of a chain of buffers that feeds only the sink, such as hold buffers: the new gate adds
        # the delay that the chain gave, so the chain is left unloaded in place. With --keep-chains the chain
        # stays in the path, for a sink whose hold margin the new gate alone would not give.
        frozen = self.patch.frozen
        skipped = 0
        while not self.options.keep_chains:
            source = frozen.driver.get(net)
            if source is None or source[0] != "cell" or len(frozen.loads.get(net, [])) != 1:
                break
            cell = frozen.netlist.cells[source[1]]
            if not frozen.masters[cell.master].buffer or cell.name in frozen.clock_cells:
                break
            net = cell.pins[frozen.masters[cell.master].inputs[0]]
            skipped += 1
        return net, skipped

    def build(self, key, frozen_net, operator, term, examples):
        patch = self.patch
        output = patch.new_net()
        frozen_net, skipped = self.ahead_of_buffers(frozen_net)
        if operator == "and" and len(term) == 2:
            # X & ~(a & b) as AO22(X, ~a, X, ~b): no product is built, and a late literal passes one gate
            complements = []
            for side, literal, inverted in term:
                held, positive = self.held(side, literal, inverted)
                complements.append(patch.inverter(held) if positive else held)
            patch.add_cell(patch.new_cell_name(), self.options.and_or,
                           {"A1": frozen_net, "A2": complements[0], "B1": frozen_net, "B2": complements[1], "Y": output})
            return self.built(key, frozen_net, operator, term, examples, skipped, output)
        net, positive = self.and_of(term)
        if operator == "or" and positive:
            # X | P as AO22(X, X, P, P)
            patch.add_cell(patch.new_cell_name(), self.options.and_or,
                           {"A1": frozen_net, "A2": frozen_net, "B1": net, "B2": net, "Y": output})
        elif operator == "or":
            # X | P as NAND2(~X, ~P), where the product comes as ~P
            patch.add_cell(patch.new_cell_name(), self.options.nand,
                           {"A": patch.inverter(frozen_net), "B": net, "Y": output})
        else:
            # X & ~P as AO22(X, ~P, X, ~P)
            inverse = patch.inverter(net) if positive else net
            patch.add_cell(patch.new_cell_name(), self.options.and_or,
                           {"A1": frozen_net, "A2": inverse, "B1": frozen_net, "B2": inverse, "Y": output})
        return self.built(key, frozen_net, operator, term, examples, skipped, output)

    def built(self, key, frozen_net, operator, term, examples, skipped, output):
        patch = self.patch
        # The frozen cone behind X carries the sink's old path: the mapping keeps new loads near it
        patch.guarded.update(fan_in(patch.frozen, [frozen_net]))
        patch.reused.add(frozen_net)
        patch.stats["rectified"] += 1
        shown = " & ".join(("~" if inverted else "") + net + (f" (level {self.level.get(net, 0)})" if side == "frozen" else "")
                           for side, net, inverted in term)
        say(f"rectified {sink_group(key)} at the sink, after {examples} counterexamples: "
            f"{frozen_net} {'| ' if operator == 'or' else '& ~'}({shown})"
            + (f", taken ahead of {skipped} buffers" if skipped else ""))
        return output


def fan_in(design, roots):
    # Nets in the fan-in of the roots, up to the cut points, these included
    frontier = list(roots)
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen or net in CONSTANTS:
            continue
        seen.add(net)
        if net in design.points:
            continue
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            continue
        if source[0] == "assign":
            frontier.append(design.netlist.assigns[source[1]][1])
            continue
        cell = design.netlist.cells[source[1]]
        if design.masters[cell.master].kind == "comb":
            frontier += [cell.pins[pin] for pin in design.masters[cell.master].inputs]
    return seen


def in_only(key, options):
    name = key[1] if key[0] in ("register", "port") else f"{key[1]}/{key[2]}"
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in options.only)


def cone_in_scope(eco, frozen, options):
    # ECO nets in the fan-in of the sinks that --only names and of the new registers, up to the cut points
    return fan_in(eco, [net for key, net in eco.sinks.items() if key not in frozen.sinks or in_only(key, options)])


def build_patch(masters, frozen, eco, stimulus, prover, options):
    frozen_values = frozen.simulate(stimulus)
    eco_values = eco.simulate(stimulus)
    say(f"simulated {stimulus.words * 64} patterns in both netlists")
    scope = cone_in_scope(eco, frozen, options) if options.only else None
    if scope is not None:
        say(f"proofs kept to the {len(scope)} ECO nets that feed sinks in {' '.join(options.only)} and new registers")
    proven = sweep_proofs(frozen, eco, frozen_values, eco_values, prover, options.tries, scope)

    # Prove the scan enables low
    enables = set()
    for design in (frozen, eco):
        for cell in design.netlist.cells.values():
            master = masters[cell.master]
            if master.kind == "flop" and master.scan_pins and master.scan_pins[0] in cell.pins:
                enables.add((design.label, cell.pins[master.scan_pins[0]]))
    for label, net in sorted(enables):
        design = frozen if label == "frozen" else eco
        if not prover.constant(design, "frozen" if design is frozen else "eco", net, 0):
            raise Refused(f"{label} scan enable net {net} is not proven low under the assumptions")
    say(f"{len(enables)} scan enable nets proven low")

    # Compare the sinks by signature, then by proof
    changed = []
    unproven = 0
    for key, net in eco.sinks.items():
        frozen_net = frozen.sinks.get(key)
        if frozen_net is None:
            changed.append((key, net, None))
        elif scope is not None and not in_only(key, options):
            # Out of scope: compared by signature alone, and left to the equivalence check
            if not np.array_equal(word_of(eco_values, net, stimulus.zero),
                                  word_of(frozen_values, frozen_net, stimulus.zero)):
                changed.append((key, net, frozen_net))
        elif not np.array_equal(word_of(eco_values, net, stimulus.zero),
                                word_of(frozen_values, frozen_net, stimulus.zero)):
            changed.append((key, net, frozen_net))
        elif proven.get(net) != (frozen_net, False) and not prover.equal(eco, net, frozen, frozen_net, False):
            changed.append((key, net, frozen_net))
            unproven += 1
    say(f"{unproven} sinks of equal signature changed by proof")

    # Leave alone the changed sinks that the patch is not meant to touch, such as registers that a new synthesis
    # put behind other clock gates; the equivalence check of the patched netlist still judges them
    if options.only:
        left = [key for key, _, frozen_net in changed if frozen_net is not None and not in_only(key, options)]
        changed = [entry for entry in changed if entry[0] not in set(left)]
        say(f"changed sinks left as they are, outside {' '.join(options.only)}: {len(left)}")
        for group, count in sorted(Counter(sink_group(key) for key in left).items()):
            say(f"  {count:6d}  {group}")
    dropped = [key for key in frozen.sinks if key not in eco.sinks]
    if options.only:
        dropped = [key for key in dropped if key[0] == "register"]
    gone = [base for base in frozen.registers if base not in eco.registers]
    if [key for key in dropped if key[0] != "register" or key[1] not in gone]:
        raise Refused(f"sinks of the frozen netlist missing from the ECO netlist: {dropped[:3]}")
    patch = Patch(frozen, eco, proven, options)
    rectifier = Rectifier(patch, frozen_values, eco_values, prover, options, stimulus) if options.rectify else None
    patch.rectifier = rectifier

    # Rebuild each changed sink
    for key, net, frozen_net in changed:
        if frozen_net is None and key[0] == "register":
            if key[1] not in patch.new_registers:
                patch.create_register(key[1])
            continue
        if frozen_net is None:
            raise Refused(f"new sink {key} is neither a register nor a pin of a frozen instance")
        target = None
        if options.rectify and key[0] == "register":
            target = rectifier.attempt(key, net, frozen_net)
        if target is None:
            target = patch.realize(net)
        if key[0] == "port":
            reroute_port(patch, key[1], target)
        else:
            name = frozen.registers[key[1]] if key[0] == "register" else key[1]
            patch.connects.append({"inst": name, "pin": key[2], "net": target})
    while patch.pending:
        _, base = patch.pending.pop()
        eco_cell = eco.netlist.cells[eco.registers[base]]
        for pin in eco.masters[eco_cell.master].sink_pins:
            target = patch.realize(eco_cell.pins[pin])
            patch.new_registers[base]["pins"][pin] = target

    cut = {key: frozen_net for key, _, frozen_net in changed if frozen_net is not None}
    recycle(patch, live_nets(frozen, cut))

    # Apply in memory and sweep
    patched = copy_netlist(frozen.netlist)
    document = {"names": "plain", "remove": [], "add": patch.added, "connect": patch.connects,
                "registers": patch.registers}
    if patch.guarded:
        document["guarded"] = sorted(patch.guarded)
    apply_patch(patched, masters, document, check=False)
    removed = sweep(patched, masters, patch.added_names)
    removed += remove_registers(patched, masters, [frozen.registers[base] for base in gone], options)
    trim_outputs(patched, masters, patch)
    document["remove"] = sorted(removed)
    return document, patch, changed, len(dropped)


def sink_group(key):
    if key[0] == "register":
        return "register " + re.sub(r"\[\d+\]", "[]", key[1]) + "/" + key[2]
    if key[0] == "port":
        return "output " + re.sub(r"\[\d+\]", "[]", key[1])
    return f"{key[0]} {key[1]}/" + re.sub(r"\[\d+\]", "[]", key[2])


def live_nets(design, cut):
    # Find the nets still read once the changed sinks are cut
    cut_pins = set()
    for key in cut:
        if key[0] == "register":
            cut_pins.add((design.registers[key[1]], key[2]))
        elif key[0] in ("macro", "gate"):
            cut_pins.add((key[1], key[2]))
        else:
            cut_pins.add(("port", key[1]))
    live = set()
    frontier = []
    for net, loads in design.loads.items():
        for load in loads:
            if load[0] == "port":
                if ("port", load[1]) not in cut_pins:
                    frontier.append(net)
            elif load[0] == "cell":
                master = design.master_of(load[1])
                if master.kind != "comb" and (load[1], load[2]) not in cut_pins:
                    frontier.append(net)
    while frontier:
        net = frontier.pop()
        if net in live:
            continue
        live.add(net)
        source = design.driver.get(net)
        if source and source[0] == "cell":
            cell = design.netlist.cells[source[1]]
            master = design.masters[cell.master]
            if master.kind == "comb":
                frontier += [cell.pins[pin] for pin in master.inputs]
        elif source and source[0] == "assign":
            frontier.append(design.netlist.assigns[source[1]][1])
    return live


def function_class(master):
    trees = tuple((pin, repr(master.functions[pin].tree)) for pin in sorted(master.outputs))
    return tuple(sorted(master.inputs)), trees


class Wirings:
    # Ways to wire a frozen cell from the input nets of a new cell of the same function. Up to six pins and six
    # nets every map from pins to nets is tried, so the frozen cell may tie pins that the new one keeps apart, and
    # the reverse. A larger cell only takes the pin orders that keep its function.

    def __init__(self):
        self.tables = {}
        self.orders = {}

    def all_maps(self, master, count):
        key = (function_class(master), count)
        if key not in self.tables:
            inputs = sorted(master.inputs)
            maps = np.array(list(itertools.product(range(count), repeat=len(inputs))), dtype=np.int64)
            self.tables[key] = (maps, self.evaluate(master, inputs, maps, count))
        return self.tables[key]

    def evaluate(self, master, inputs, maps, count):
        # Build truth tables over the nets
        rows = np.arange(2 ** count, dtype=np.uint8)
        columns = np.stack([(rows >> number) & 1 for number in range(count)])
        pins = {pin: columns[maps[:, number]] for number, pin in enumerate(inputs)}
        zero = np.zeros((len(maps), len(rows)), dtype=np.uint8)
        tables = [np.packbits(master.functions[output](pins, zero) & 1, axis=1, bitorder="little")
                  for output in sorted(master.outputs)]
        return np.concatenate(tables, axis=1)

    def keeping(self, master):
        key = function_class(master)
        if key not in self.orders:
            inputs = sorted(master.inputs)
            orders = [tuple(range(len(inputs)))]
            if len(inputs) <= 8:
                maps = np.array(list(itertools.permutations(range(len(inputs)))), dtype=np.int64)
                tables = self.evaluate(master, inputs, maps, len(inputs))
                same = np.all(tables == tables[0], axis=1)
                orders = [tuple(order) for order in maps[same]]
            self.orders[key] = orders
        return self.orders[key]

    def maps(self, master, nets):
        # List the wirings that keep the new cell's function
        inputs = sorted(master.inputs)
        distinct = list(dict.fromkeys(nets[pin] for pin in inputs))
        own = np.array([[distinct.index(nets[pin]) for pin in inputs]], dtype=np.int64)
        if len(inputs) <= 6 and len(distinct) <= 6 and not any(net in CONSTANTS for net in distinct):
            maps, tables = self.all_maps(master, len(distinct))
            target = self.evaluate(master, inputs, own, len(distinct))
            return inputs, distinct, maps[np.all(tables == target, axis=1)]
        orders = self.keeping(master)
        return inputs, distinct, np.array([[own[0][order[pin]] for pin in range(len(inputs))] for order in orders])


def recycle(patch, live):
    # A new logic cell can take the place of a frozen cell of the same function that the patch frees and that
    # already reads one of its nets, so that the frozen cell stays and only its other pins move. No cell is taken
    # from the cones of the frozen nets that the patch reads, because those nets must keep their function.
    frozen = patch.frozen
    masters = patch.masters
    pinned = set()
    frontier = [net for entry in patch.added for net in entry["pins"].values() if net is not None]
    frontier += [entry["net"] for entry in patch.connects]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen or net in CONSTANTS:
            continue
        seen.add(net)
        source = frozen.driver.get(net)
        if source and source[0] == "cell":
            cell = frozen.netlist.cells[source[1]]
            if masters[cell.master].kind == "comb":
                pinned.add(cell.name)
                frontier += [cell.pins[pin] for pin in masters[cell.master].inputs]

    # Index the free frozen cells by function and input net
    index = defaultdict(set)
    for cell in frozen.netlist.cells.values():
        master = masters[cell.master]
        if master.kind != "comb" or not master.inputs or cell.name in pinned or cell.name in frozen.clock_cells:
            continue
        outputs = [cell.pins[pin] for pin in master.outputs if pin in cell.pins]
        if not outputs or any(net in live or net in frozen.ports for net in outputs):
            continue
        for pin in master.inputs:
            index[(function_class(master), cell.pins[pin])].add(cell.name)

    # Take the best frozen cell for each new one, in the order the patch built them
    wirings = Wirings()
    rename = {}
    used = set()
    kept = []
    for entry in patch.added:
        master = masters[entry["master"]]
        if master.kind != "comb" or not master.inputs:
            kept.append(entry)
            continue
        nets = {pin: rename.get(entry["pins"][pin], entry["pins"][pin]) for pin in master.inputs}
        key = function_class(master)
        candidates = set()
        for net in set(nets.values()):
            found = index.get((key, net), set())
            if len(found) <= 64:
                candidates |= found
        candidates -= used
        best = None
        if candidates:
            inputs, distinct, maps = wirings.maps(master, nets)
            for name in sorted(candidates):
                cell = frozen.netlist.cells[name]
                match = np.array([[cell.pins[pin] == net for net in distinct] for pin in inputs])
                scores = match[np.arange(len(inputs)), maps].sum(axis=1)
                choice = int(np.argmax(scores))
                if scores[choice] and (best is None or scores[choice] > best[0]):
                    best = (int(scores[choice]), name, {pin: distinct[maps[choice][number]]
                                                        for number, pin in enumerate(inputs)})
        if best is None:
            entry["pins"].update(nets)
            kept.append(entry)
            continue
        _, name, wiring = best
        used.add(name)
        cell = frozen.netlist.cells[name]
        for pin, net in wiring.items():
            if cell.pins[pin] != net:
                patch.connects.append({"inst": name, "pin": pin, "net": net})
        for pin in master.outputs:
            if pin not in entry["pins"]:
                continue
            if pin in cell.pins:
                rename[entry["pins"][pin]] = cell.pins[pin]
            else:
                patch.connects.append({"inst": name, "pin": pin, "net": entry["pins"][pin]})
        patch.added_names.discard(entry["name"])
        patch.recycled.append(name)

    # Point the rest of the patch at the nets of the cells that were taken
    for entry in kept:
        for pin, net in entry["pins"].items():
            entry["pins"][pin] = rename.get(net, net)
    connects = []
    for entry in patch.connects:
        net = rename.get(entry["net"], entry["net"])
        cell = frozen.netlist.cells[entry["inst"]]
        if cell.pins.get(entry["pin"]) != net:
            connects.append({"inst": entry["inst"], "pin": entry["pin"], "net": net})
    patch.added = kept
    patch.connects = connects
    say(f"recycled {len(patch.recycled)} frozen cells that the patch frees, in place of new cells")


def reroute_port(patch, port, target):
    # Drive the port from a buffer of its own. The old driver moves to a spare net and is swept if unused.
    frozen = patch.frozen
    source = frozen.driver.get(port)
    if source is None or source[0] != "cell":
        raise Refused(f"output {port} is not driven by a cell")
    others = [load for load in frozen.loads.get(port, []) if load != ("port", port)]
    if others:
        raise Refused(f"output {port} also feeds {others[0]}, which the patch cannot split")
    spare = patch.new_net()
    patch.connects.append({"inst": source[1], "pin": source[2], "net": spare})
    patch.add_cell(patch.new_cell_name(), patch.options.buffer, {"A": target, "Y": port})


def remove_registers(netlist, masters, names, options):
    # Close the scan chain over each removed register
    removed = []
    for name in names:
        cell = netlist.cells[name]
        master = masters[cell.master]
        if not master.scan_pins:
            raise Refused(f"frozen register {name} is not in the ECO netlist and has no scan pins")
        scan_input = cell.pins.get(master.scan_pins[1])
        outputs = {cell.pins[pin] for pin in master.outputs if pin in cell.pins}
        for other in netlist.cells.values():
            other_master = masters[other.master]
            for pin, net in other.pins.items():
                if net in outputs and other_master.direction[pin] == "input":
                    if other_master.scan_pins and pin == other_master.scan_pins[1] and scan_input is not None:
                        other.pins[pin] = scan_input
                    else:
                        raise Refused(f"frozen register {name} is gone from the ECO netlist but still feeds {other.name}")
        del netlist.cells[name]
        removed.append(name)
    return removed


def trim_outputs(netlist, masters, patch):
    # Drop unloaded outputs of new cells
    loads = Counter()
    for cell in netlist.cells.values():
        master = masters[cell.master]
        for pin, net in cell.pins.items():
            if master.direction[pin] == "input":
                loads[net] += 1
    for bit, direction in netlist.port_bits().items():
        if direction == "output":
            loads[bit] += 1
    for _, right in netlist.assigns:
        loads[right] += 1
    for entry in patch.added:
        master = masters[entry["master"]]
        for pin in list(entry["pins"]):
            net = entry["pins"][pin]
            if master.direction[pin] == "output" and not loads[net] and master.kind == "comb":
                del entry["pins"][pin]
                cell = netlist.cells.get(entry["name"])
                if cell is not None:
                    cell.pins.pop(pin, None)
        if master.kind == "comb" and not any(master.direction[pin] == "output" for pin in entry["pins"]):
            raise Refused(f"new cell {entry['name']} drives nothing")


def copy_netlist(netlist):
    copy = Netlist(netlist.path)
    copy.top = netlist.top
    copy.port_order = list(netlist.port_order)
    copy.ports = dict(netlist.ports)
    copy.buses = dict(netlist.buses)
    copy.scalars = set(netlist.scalars)
    copy.assigns = list(netlist.assigns)
    for name, cell in netlist.cells.items():
        twin = Cell(name, cell.master)
        twin.pins = dict(cell.pins)
        copy.cells[name] = twin
    return copy


# Applying a patch

def from_odb(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def to_odb(netlist, name):
    if name in CONSTANTS or netlist.bus_bit(name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def apply_patch(netlist, masters, document, check=True):
    unknown = set(document) - {"names", "remove", "add", "connect", "registers", "guarded"}
    if unknown:
        raise Refused(f"patch has unknown keys {sorted(unknown)}")
    form = document.get("names", "plain")
    if form not in ("plain", "odb"):
        raise Refused(f"patch names are '{form}', not plain or odb")
    plain = (lambda name: name) if form == "plain" else from_odb
    for name in document.get("remove", []):
        if plain(name) not in netlist.cells:
            raise Refused(f"removed instance {name} is not in the netlist")
        del netlist.cells[plain(name)]

    def use_net(net):
        if net is None or net in CONSTANTS:
            return
        net = plain(net)
        if net not in netlist.scalars and not netlist.bus_bit(net) and net not in netlist.buses:
            netlist.declare(net, None, "patch")

    for entry in document.get("add", []):
        name, master_name = plain(entry["name"]), entry["master"]
        if name in netlist.cells:
            raise Refused(f"added instance {name} already exists")
        master = masters.get(master_name)
        if master is None:
            raise Refused(f"added instance {name} is of {master_name}, which no library holds")
        cell = Cell(name, master_name)
        for pin, net in entry["pins"].items():
            if pin not in master.direction:
                raise Refused(f"{master_name} has no pin {pin} ({name})")
            if net is None:
                continue
            use_net(net)
            cell.pins[pin] = plain(net)
        netlist.cells[name] = cell
    moved = set()
    for entry in document.get("connect", []):
        name, pin, net = plain(entry["inst"]), entry["pin"], entry["net"]
        if (name, pin) in moved:
            raise Refused(f"connect names {name}/{pin} twice")
        moved.add((name, pin))
        cell = netlist.cells.get(name)
        if cell is None:
            raise Refused(f"connect names {name}, which is not in the netlist")
        if pin not in masters[cell.master].direction:
            raise Refused(f"{cell.master} has no pin {pin} ({name})")
        use_net(net)
        cell.pins[pin] = plain(net)
    if check:
        for entry in document.get("registers", []):
            cell = netlist.cells.get(plain(entry["name"]))
            if cell is None or masters[cell.master].kind != "flop":
                raise Refused(f"listed register {entry['name']} is not an added flop")
            if entry.get("gated_by"):
                gate = netlist.cells.get(plain(entry["gated_by"]))
                if gate is None or masters[gate.master].kind != "gate":
                    raise Refused(f"register {entry['name']} is gated by {entry['gated_by']}, which is no clock gate")

    # Drop unused net declarations
    used = set()
    for cell in netlist.cells.values():
        used.update(cell.pins.values())
    for left, right in netlist.assigns:
        used.update((left, right))
    netlist.scalars = {name for name in netlist.scalars if name in used or name in netlist.ports}
    return netlist


def check_patched(patched, masters, eco, options, stimulus):
    # Compare the sinks on other patterns
    patched_design = Design(patched, masters, options, "patched")
    patched_values = patched_design.simulate(stimulus)
    eco_values = eco.simulate(stimulus)
    wrong = []
    for key, net in eco.sinks.items():
        other = patched_design.sinks.get(key)
        if other is None:
            wrong.append((key, "missing"))
        elif not np.array_equal(word_of(eco_values, net, stimulus.zero),
                                word_of(patched_values, other, stimulus.zero)):
            wrong.append((key, "differs"))
    for key in patched_design.sinks:
        if key not in eco.sinks:
            wrong.append((key, "not in the ECO netlist"))
    unstitched = [name for name, cell in patched.cells.items()
                  if masters[cell.master].kind == "flop" and masters[cell.master].scan_pins
                  and masters[cell.master].scan_pins[1] not in cell.pins]
    return wrong, unstitched


# Commands

def parse_hold(items):
    hold = {}
    for item in items:
        match = re.fullmatch(r"([\w\[\]]+)=([01])", item)
        if not match:
            raise Refused(f"cannot read the constant {item}, give NAME=0 or NAME=1")
        hold[match.group(1)] = int(match.group(2))
    return hold


def common_options(options):
    options.hold = parse_hold(options.hold)
    options.assume = parse_hold(getattr(options, "assume", []))
    options.scan_pins = tuple(options.scan_pins.split(","))
    if len(options.scan_pins) != 2:
        raise Refused("--scan-pins takes ENABLE,INPUT")
    options.scan_outputs = set()
    options.twins = {}
    for item in getattr(options, "twin", None) or []:
        left, _, right = item.partition("=")
        options.twins[left] = right
    if options.patterns % 64 or options.patterns < 256:
        raise Refused("--patterns must be a multiple of 64 and at least 256")


def command_diff(options):
    common_options(options)
    masters, frozen, eco = load_designs(options)
    prover = Prover(options.prover, options.timeout, options.assume)
    try:
        document, patch, changed, dropped = build_patch(masters, frozen, eco, Stimulus(options.patterns, options.seed),
                                                        prover, options)
    finally:
        prover.close()

    # Check the patch on new patterns
    patched = apply_patch(copy_netlist(frozen.netlist), masters, document)
    wrong, unstitched = check_patched(patched, masters, eco, options, Stimulus(options.patterns, options.seed + 1))
    say(f"check on new patterns: {len(eco.sinks) - len(wrong)} of {len(eco.sinks)} ECO sinks equal")
    if options.only:
        def in_scope(key):
            name = key[1] if key[0] in ("register", "port") else f"{key[1]}/{key[2]}"
            return key not in frozen.sinks or any(fnmatch.fnmatchcase(name, pattern) for pattern in options.only)
        outside = [item for item in wrong if not in_scope(item[0])]
        wrong = [item for item in wrong if in_scope(item[0])]
        say(f"sinks outside {' '.join(options.only)} that differ, left to the equivalence check: {len(outside)}; "
            f"inside that differ: {len(wrong)}")

    # Report the figures
    new_sinks = sum(1 for item in changed if item[2] is None)
    say(f"sinks changed: {len(changed) - new_sinks}, new: {new_sinks}, only in the frozen netlist: {dropped}")
    groups = Counter(sink_group(key) for key, _, _ in changed)
    for group, count in sorted(groups.items()):
        say(f"  {count:5d}  {group}")
    registers = len(patch.new_registers)
    logic = len(document["add"]) - registers
    frozen_cells = len(frozen.netlist.cells)
    inverters = sum(1 for entry in document["add"] if entry["name"] in patch.inverter_cells)
    say(f"cells added: {len(document['add'])} ({registers} registers, {logic} logic cells, "
        f"{inverters} of them inverters on reused nets)")
    say(f"cells removed: {len(document['remove'])}, kept: {frozen_cells - len(document['remove'])} of {frozen_cells}")
    say(f"frozen nets reused: {len(patch.reused)} (taken {patch.stats['proven']} times as proven equal, "
        f"{patch.stats['inverse']} times through an inverter, {patch.stats['point']} times as register, macro and "
        f"port outputs); {patch.stats['copied']} cells copied from the ECO netlist")
    say(f"frozen cells kept in place with other inputs (recycled): {len(patch.recycled)}")
    say(f"frozen pins reconnected: {len(document['connect'])}, new scan inputs left for stitching: {len(unstitched)}")
    removed = Counter(re.sub(r"_ASAP7.*", "", frozen.netlist.cells[name].master) for name in document["remove"])
    if removed:
        say("removed by master: " + ", ".join(f"{master} {count}" for master, count in removed.most_common(8)))
    added = Counter(entry["master"] for entry in document["add"])
    for master, count in added.most_common(12):
        say(f"  {count:5d}  {master}")
    if options.aliases:
        document["remove"] = sorted(options.aliases.get(name, name) for name in document["remove"])
        for entry in document["connect"]:
            entry["inst"] = options.aliases.get(entry["inst"], entry["inst"])
    if options.names == "odb":
        document = odb_names(document, frozen.netlist)
    with open(options.output, "w") as stream:
        json.dump(document, stream, indent=1)
        stream.write("\n")
    say(f"patch written to {options.output}")
    if options.removed_toml:
        write_removed_toml(document, options.removed_toml)
        say(f"removed cells written as a sign-off exception to {options.removed_toml}")
    if options.tcl:
        write_tcl(document, options.tcl)
        say(f"patch written as a Tcl dict to {options.tcl}")
    if wrong:
        for key, reason in wrong[:20]:
            say(f"check failed: sink {key} {reason}")
        say(f"{len(wrong)} sinks of the patched netlist disagree with the ECO netlist")
        return 1
    return 0


def tcl_word(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        raise Refused(f"the name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(document, path):
    with open(path, "w") as stream:
        for key, value in document.items():
            stream.write(f"{key} {tcl_word(value)}\n")


def write_removed_toml(document, path):
    names = ", ".join(f'"{name}"' for name in document["remove"])
    with open(path, "w") as stream:
        stream.write("# Frozen cells that the netlist change removes, written by scripts/eco_patch.py; do not edit\n")
        stream.write("[frozen]\n")
        stream.write(f"except = [{names}]\n")
        stream.write('reason = "the ECO removes these cells: logic of the changed registers that drives nothing once '
                     'the new logic is in, with its hold and repair buffers"\n')


def odb_names(document, netlist):
    def rename(name):
        return None if name is None else to_odb(netlist, name)

    result = {"names": "odb", "remove": [rename(name) for name in document["remove"]], "add": [], "connect": [],
              "registers": []}
    for entry in document["add"]:
        result["add"].append({"name": rename(entry["name"]), "master": entry["master"],
                              "pins": {pin: rename(net) for pin, net in entry["pins"].items()}})
    for entry in document["connect"]:
        result["connect"].append({"inst": rename(entry["inst"]), "pin": entry["pin"], "net": rename(entry["net"])})
    for entry in document["registers"]:
        result["registers"].append({"name": rename(entry["name"]), "clock": entry["clock"],
                                    "gated_by": rename(entry["gated_by"]) if entry["gated_by"] else ""})
    return result


def command_apply(options):
    common_options(options)
    masters = read_library(options.lib, options.scan_pins)
    netlist = parse_verilog(options.netlist, masters)
    for name in options.scan_out:
        if name not in netlist.ports:
            raise Refused(f"scan output {name} is no port of {options.netlist}")
        options.scan_outputs.update(netlist.bits_of(name))
    try:
        with open(options.patch) as stream:
            document = json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        raise Refused(f"cannot read the patch {options.patch}: {error}")
    before = len(netlist.cells)
    try:
        apply_patch(netlist, masters, document)
    except (KeyError, TypeError, AttributeError) as error:
        raise Refused(f"the patch {options.patch} is malformed: {error!r}")
    say(f"applied {options.patch}: {len(document.get('remove', []))} removed, {len(document.get('add', []))} added, "
        f"{len(document.get('connect', []))} pins reconnected, {before} cells before and {len(netlist.cells)} after")

    # Check the patched netlist
    patched = Design(netlist, masters, options, "patched")
    status = 0
    if options.eco:
        eco = Design(parse_verilog(options.eco, masters), masters, options, "ECO")
        pair_clock_gates(patched, eco)
        wrong, unstitched = check_patched(netlist, masters, eco, options, Stimulus(options.patterns, options.seed))
        say(f"{len(eco.sinks) - len(wrong)} of {len(eco.sinks)} ECO sinks equal on {options.patterns} patterns, "
            f"{len(unstitched)} scan inputs unconnected")
        for key, reason in wrong[:20]:
            say(f"check failed: sink {key} {reason}")
        if wrong:
            status = 1
    # A checker compares a scan input with no source even with the enable held, so tie the open ones for it
    if options.tie_scan_inputs is not None:
        constant = f"1'b{options.tie_scan_inputs}"
        tied = 0
        for cell in netlist.cells.values():
            master = masters[cell.master]
            if master.kind == "flop" and master.scan_pins and master.scan_pins[1] not in cell.pins:
                cell.pins[master.scan_pins[1]] = constant
                tied += 1
        say(f"{tied} open scan inputs tied to {constant}")
    write_verilog(netlist, masters, options.output)
    say(f"patched netlist written to {options.output}")
    return status


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch of a routed netlist by net signatures")
    commands = parser.add_subparsers(dest="command", required=True)

    def shared(command):
        command.add_argument("--lib", action="append", required=True, help="Liberty file, .lib or .lib.gz")
        command.add_argument("--hold", action="append", default=[], help="input held at a constant in the simulation, NAME=0|1")
        command.add_argument("--clock", dest="clock_ports", action="append", default=[], help="clock input")
        command.add_argument("--scan-out", action="append", default=[], help="scan output, left out of the sinks")
        command.add_argument("--scan-pins", default="SE,SI", help="scan enable and scan input pins of the flops")
        command.add_argument("--patterns", type=int, default=8192, help="random patterns, a multiple of 64")
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("-o", "--output", required=True)

    diff = commands.add_parser("diff", help="build the patch")
    shared(diff)
    diff.add_argument("--frozen", required=True, help="routed netlist of the frozen design")
    diff.add_argument("--eco", required=True, help="synthesized netlist of the ECO design")
    diff.add_argument("--scan-enable", required=True, help="input port for the scan enable of new registers")
    diff.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="inverter on a net proven complementary")
    diff.add_argument("--buffer", default="BUFx2_ASAP7_75t_R", help="buffer for an output port that changes")
    diff.add_argument("--twin", action="append", help="scan twin of a flop, FLOP=SCANFLOP")
    diff.add_argument("--assume", action="append", default=[], help="input held at a constant in the proofs")
    diff.add_argument("--keep", action="append", default=[], help="frozen cells that the patch leaves alone, a glob")
    diff.add_argument("--keep-chains", action="store_true",
                      help="with --rectify, keep a register's buffer chain, such as hold buffers, in its new input")
    diff.add_argument("--alias", action="append", default=[],
                      help="frozen cell that stands for an ECO register of another name, FROZEN=ECO")
    diff.add_argument("--keep-idle", action="append", default=[],
                      help="frozen cells that the patch leaves alone where nothing reads them, a glob")
    diff.add_argument("--only", action="append", default=[],
                      help="changed sinks to patch, a glob on register, port or INSTANCE/PIN names; new registers always")
    diff.add_argument("--rectify", action="store_true",
                      help="change a register's input at the register, as its frozen net OR or AND one term, where "
                           "a proof allows")
    diff.add_argument("--express", action="store_true",
                      help="with --rectify, build each new net that is a product of a few literals as a short tree")
    diff.add_argument("--timing", help="arrival and slack of every frozen net, one 'net arrival slack' a line")
    diff.add_argument("--rectify-rounds", type=int, default=24, help="counterexamples gathered for each sink")
    diff.add_argument("--rectify-literals", type=int, default=6, help="literals of the product at most")
    diff.add_argument("--and-or", default="AO22x1_ASAP7_75t_R", help="AND-OR cell of the rectification")
    diff.add_argument("--nor", default="NOR2xp33_ASAP7_75t_R", help="NOR2 cell of the rectification")
    diff.add_argument("--nand", default="NAND2xp33_ASAP7_75t_R", help="NAND2 cell of the rectification")
    diff.add_argument("--prover", default="z3", help="SMT solver that reads SMT-LIB from its input (z3 -in)")
    diff.add_argument("--timeout", type=int, default=5000, help="milliseconds for each proof")
    diff.add_argument("--tries", type=int, default=2, help="candidates tried for each ECO net")
    diff.add_argument("--tcl", help="also write the patch as a Tcl dict, for a layout tool that reads no JSON")
    diff.add_argument("--removed-toml", help="also write the removed cells as the [frozen] exception of a sign-off configuration")
    diff.add_argument("--names", choices=("plain", "odb"), default="plain",
                      help="names as the netlist shows them without escapes, or with brackets escaped as in odb")

    apply = commands.add_parser("apply", help="apply a patch to a netlist")
    shared(apply)
    apply.add_argument("--netlist", required=True)
    apply.add_argument("--patch", required=True)
    apply.add_argument("--eco", help="ECO netlist to compare the sinks with")
    apply.add_argument("--tie-scan-inputs", type=int, choices=(0, 1),
                       help="tie the scan inputs that the patch leaves open, for a checker")

    options = parser.parse_args()
    try:
        if options.command == "diff":
            return command_diff(options)
        return command_apply(options)
    except Refused as error:
        say(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Power by class and enabled flip-flops

import argparse
import gzip
import json
import random
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIZE_BINS = [(1, 1, "1"), (2, 3, "2-3"), (4, 7, "4-7"), (8, 15, "8-15"), (16, 31, "16-31"), (32, None, "32+")]
CLOCK_PINS = {"CLK", "clk"}


def say(text=""):
    print(f"power: {text}" if text else "power:", flush=True)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.register = False
        self.gate = False
        self.next_state = None
        self.state_vars = None
        self.compiled = {}

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def tokens_of(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)


def compile_function(expression):
    # Compile a Liberty function into a Python expression on bit vectors
    tokens = tokens_of(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            take()
            text = inner
        elif token == "0":
            text = "0"
        elif token == "1":
            text = "M"
        else:
            text = f"v[{token!r}]"
        while peek() == "'":
            take()
            text = f"(M ^ {text})"
        return text

    def both():
        text = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {primary()})"
        return text

    def exclusive():
        text = both()
        while peek() == "^":
            take()
            text = f"({text} ^ {both()})"
        return text

    def either():
        text = exclusive()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {exclusive()})"
        return text

    return eval(f"lambda v, M: {either()}")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end])
    return cells


def parse_cell(name, text):
    cell = Cell(name)
    pin = None
    for line in text.splitlines():
        line = line.strip()
        group = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if group:
            pin = group.group(2)
            continue
        if line.startswith("ff") or line.startswith("latch"):
            found = re.match(r"(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
            if found:
                cell.register = True
                cell.state_vars = (found.group(2), found.group(3))
            continue
        if line.startswith("clock_gating_integrated_cell"):
            cell.gate = True
            continue
        found = re.match(r'(direction|function|next_state)\s*:\s*"?([^";]*)"?\s*;', line)
        if not found:
            continue
        key, value = found.groups()
        if key == "next_state":
            cell.next_state = value.strip()
        elif key == "direction" and pin is not None:
            cell.direction.setdefault(pin, value.strip())
        elif key == "function" and pin is not None:
            cell.function.setdefault(pin, value.strip())
    for pin, expression in cell.function.items():
        if cell.direction.get(pin) == "output" and not cell.register and not cell.gate:
            cell.compiled[pin] = compile_function(expression)
    return cell


def libraries_of(signoff):
    script = (signoff / "power" / "power.tcl").read_text()
    found = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
    if not found:
        raise SystemExit(f"power: no library list in {signoff}/power/power.tcl")
    return [Path(path) for path in re.findall(r'"([^"]+)"', found.group(1))]


# Netlist

class Netlist:
    def __init__(self, path):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.widths = {}
        self.parse(Path(path).read_text())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text
        head = re.search(r"\bmodule\s+(\S+)\s*\(", body)
        self.name = head.group(1)
        body = body[body.index(";", head.end()) + 1:]
        body = body[:body.rindex("endmodule")]
        for statement in self.statements(body):
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire"):
                self.declare(word, statement)
            elif word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.alias[self.clean(left)] = self.clean(right)
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        # Escaped names end at white space, so a semicolon inside one never ends a statement
        statement = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement.append(body[index:end])
                index = end
                continue
            if char == ";":
                text = "".join(statement).strip()
                if text:
                    yield text
                statement = []
            else:
                statement.append(char)
            index += 1

    @staticmethod
    def clean(name):
        name = name.strip()
        return name[1:].strip() if name.startswith("\\") else name

    def declare(self, word, statement):
        found = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        high, low = found.group(2), found.group(3)
        for name in found.group(4).split(","):
            name = self.clean(name)
            if not name:
                continue
            bits = [name]
            if high is not None:
                self.widths[name] = (int(high), int(low))
                step = 1 if int(low) >= int(high) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            if word != "wire":
                for bit in bits:
                    self.ports[bit] = word

    def expand(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            nets = []
            for part in re.split(r",(?![^{]*\})", text[1:-1]):
                nets.extend(self.expand(part))
            return nets
        if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", text):
            return [f"const:{text}"]
        name = self.clean(text)
        ranged = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = 1 if low >= high else -1
            return [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = 1 if low >= high else -1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def instance(self, statement):
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise SystemExit(f"power: cannot read statement '{statement[:80]}'")
        master, name, body = found.group(1), self.clean(found.group(2)), found.group(3)
        pins = {}
        index = 0
        while True:
            start = body.find(".", index)
            if start < 0:
                break
            opening = body.index("(", start)
            pin = body[start + 1:opening].strip()
            depth = 0
            end = opening
            while True:
                char = body[end]
                if char == "\\":
                    while not body[end].isspace():
                        end += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.expand(body[opening + 1:end])
            index = end + 1
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


class Graph:
    """Drivers and loads of every net, by pin direction from Liberty or the block's ports"""

    def __init__(self, netlist, cells, blocks):
        self.netlist = netlist
        self.cells = cells
        self.blocks = blocks
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        for name, (master, pins) in netlist.instances.items():
            resolved = {}
            for pin, nets in pins.items():
                way = self.direction(master, pin)
                for bit, net in enumerate(nets):
                    net = netlist.resolve(net)
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    resolved[key] = net
                    if way == "output":
                        self.driver[net] = (name, key)
                    elif way == "input":
                        self.loads[net].append((name, key))
            self.pins[name] = resolved
        for port, way in netlist.ports.items():
            net = netlist.resolve(port)
            if way == "input":
                self.driver.setdefault(net, ("<port>", port))
            else:
                self.loads[net].append(("<port>", port))

    def direction(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].get(pin, "input")
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"power: no Liberty cell for {master}")
        way = cell.direction.get(pin) or cell.direction.get(re.sub(r"\[\d+\]$", "", pin))
        return way or "input"

    def master(self, name):
        return self.netlist.instances[name][0]

    def kind(self, name):
        master = self.master(name)
        if master in self.blocks:
            return "block"
        cell = self.cells[master]
        if cell.gate:
            return "gate"
        if cell.register:
            return "register"
        if not cell.compiled:
            return "macro" if cell.outputs() else "other"
        return "logic"

    def single_input(self, name):
        # Buffers and inverters: one input, one output
        if self.kind(name) != "logic":
            return None
        cell = self.cells[self.master(name)]
        inputs = cell.inputs()
        if len(inputs) == 1 and len(cell.compiled) == 1:
            return inputs[0]
        return None


# Clock tree

def clock_tree(graph):
    """Buffers, inverters and gates between the clock ports and the clock pins, and each sink's root"""
    tree = set()
    root_of_net = {}

    def root(net):
        trail = []
        gates = []
        while True:
            if net in root_of_net:
                found = root_of_net[net]
                break
            trail.append(net)
            name, pin = graph.driver.get(net, (None, None))
            if name is None:
                found = f"undriven {net}"
                break
            if name == "<port>":
                found = pin
                break
            kind = graph.kind(name)
            follow = graph.single_input(name) if kind == "logic" else ("CLK" if kind == "gate" else None)
            if follow is None:
                found = f"{graph.master(name)} {name}"
                break
            tree.add(name)
            if kind == "gate":
                gates.append(len(trail))
            net = graph.pins[name][follow]
        for index, net in enumerate(trail):
            gated = any(index < position for position in gates) and not found.endswith(" gated")
            root_of_net[net] = f"{found} gated" if gated else found
        return root_of_net[trail[0]] if trail else found

    sinks = {}
    for name, pins in graph.pins.items():
        for pin, net in pins.items():
            if pin in CLOCK_PINS and graph.direction(graph.master(name), pin) == "input":
                sinks[name] = root(net)
    return tree, sinks


# Power by class

def power_rows(signoff):
    rows = []
    with open(signoff / "power" / "instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows.append((fields["instance"], fields["cell"], float(fields["internal_w"]),
                         float(fields["switching_w"]), float(fields["leakage_w"]), float(fields["total_w"])))
    return rows


CLASSES = ["memories", "registers", "clock tree", "combinational", "hold buffers"]


def classify_power(rows, graph, tree, macro_cells):
    table = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    blocks = []
    for name, master, internal, switching, leakage, total in rows:
        if master in graph.blocks:
            blocks.append((name, master, total))
            continue
        if master in macro_cells:
            group = "memories"
        elif name in tree:
            group = "clock tree"
        elif name in graph.netlist.instances and graph.kind(name) in ("register", "gate"):
            group = "clock tree" if graph.kind(name) == "gate" else "registers"
        elif name.startswith("hold"):
            group = "hold buffers"
        else:
            group = "combinational"
        entry = table[group]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += total * 1e3
    return table, blocks


def print_power(level, table, extra_macro_mw, figures, blocks, slice_report):
    say(f"{level}: power on the workload by class (mW, leakage included in each class)")
    say(f"  {'class':<16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}")
    spine = 0.0
    leakage = 0.0
    for group in CLASSES:
        count, internal, switching, leak, total = table[group]
        if group == "memories":
            total += extra_macro_mw
        say(f"  {group:<16} {count:>7} {internal:>9.3f} {switching:>9.3f} {leak:>8.3f} {total:>8.3f}")
        spine += total
        leakage += leak
    if extra_macro_mw:
        say(f"  memories include {extra_macro_mw:.3f} mW that the limits add to the macros' Liberty power")
    say(f"  {'leakage':<16} {'':>7} {'':>9} {'':>9} {leakage:>8.3f}")
    name = "spine (top without its slices)" if blocks else "total"
    say(f"  {name:<16} {'':>7} {'':>9} {'':>9} {'':>8} {spine:>8.3f}")
    whole = spine
    if blocks:
        listed = sum(total for _, _, total in blocks) * 1e3
        slice_mw = slice_report["figures"]["power_mw"]
        say(f"  {len(blocks)} slices stand in instances.tsv at {listed:.3f} mW, so each counts at its own run's "
            f"{slice_mw:.3f} mW")
        whole = spine + len(blocks) * slice_mw
        say(f"  {'slices':<16} {len(blocks):>7} {'':>9} {'':>9} {'':>8} {len(blocks) * slice_mw:>8.3f}")
        say(f"  {'top with slices':<16} {'':>7} {'':>9} {'':>9} {'':>8} {whole:>8.3f}")

    # Compare with the report's own figures
    slices_mw = whole - spine
    pairs = [
        ("power_mw", whole),
        ("macro_power_mw", table["memories"][4] + extra_macro_mw + slices_mw),
        ("sequential_power_mw", table["registers"][4]),
        ("clock_power_mw", table["clock tree"][4]),
        ("combinational_power_mw", table["combinational"][4] + table["hold buffers"][4]),
        ("leakage_power_mw", leakage),
    ]
    say(f"{level}: against report.json")
    worst = 0.0
    for key, ours in pairs:
        theirs = figures[key]
        gap = ours - theirs
        worst = max(worst, abs(gap))
        say(f"  {key:<24} report {theirs:>9.4f}  here {ours:>9.4f}  difference {gap:+.5f}")
    say(f"  largest difference {worst:.5f} mW")
    return worst


def macro_adders(limits, cells_present):
    if limits is None or not limits.exists():
        return {}
    with open(limits, "rb") as handle:
        data = tomllib.load(handle)
    return {cell: mw for cell, mw in data.get("power", {}).get("macro_mw", {}).items() if cell in cells_present}


# Hold buffers by class

def hold_classes(graph, sinks):
    """Trace each hold buffer forward and back to its sequential ends"""
    def forward(net):
        ends = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in graph.loads.get(net, []):
                if name == "<port>":
                    ends.add(("port", pin))
                elif graph.kind(name) == "logic":
                    for output in graph.cells[graph.master(name)].compiled:
                        stack.append(graph.pins[name][output])
                else:
                    ends.add((name, pin))
        return ends

    def backward(net):
        starts = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            name, pin = graph.driver.get(net, (None, None))
            if name is None:
                continue
            if name == "<port>":
                starts.add(("port", pin))
            elif graph.kind(name) == "logic":
                for input_pin in graph.cells[graph.master(name)].inputs():
                    if input_pin in graph.pins[name]:
                        stack.append(graph.pins[name][input_pin])
            else:
                starts.add((name, pin))
        return starts

    def domain(name):
        if graph.master(name) in graph.blocks:
            return "clk"
        root = sinks.get(name, "")
        return root.removesuffix(" gated") if root else "none"

    counts = Counter()
    for name in sorted(graph.netlist.instances):
        if not name.startswith("hold"):
            continue
        cell = graph.cells[graph.master(name)]
        output = graph.pins[name][cell.outputs()[0]]
        source = graph.pins[name][cell.inputs()[0]]
        ends = forward(output)
        starts = backward(source)
        if any(pin == "SI" for _, pin in ends):
            group = "scan input"
        elif any(kind == "port" for kind, _ in ends | starts):
            group = "port path"
        else:
            launch = {domain(start) for start, _ in starts}
            capture = {domain(end) for end, _ in ends}
            if len(launch) == 1 and launch == capture:
                group = f"{next(iter(launch))} to {next(iter(launch))}"
            else:
                group = "between clocks"
        counts[group] += 1
    return counts


# Activity

def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


def net_high(net, graph, activity):
    """Fraction of the workload's time a net is high, from its driver's pin or one of its loads' pins"""
    name, pin = graph.driver.get(net, (None, None))
    keys = []
    if name == "<port>":
        keys.append(pin)
    elif name is not None:
        keys.append(f"{name}.{pin}")
    keys += [f"{load}.{pin}" for load, pin in graph.loads.get(net, []) if load != "<port>"]
    for key in keys:
        if key in activity:
            return activity[key][1]
    return None


# Enabled flip-flops

PATTERNS = 1024
DEPTH = 10


def register_parity(cell):
    # Whether the output pin holds the inverse of the registered D
    output = cell.outputs()[0]
    function = cell.function.get(output, "").strip("() ")
    state = cell.next_state.replace(" ", "") if cell.next_state else ""
    if state not in ("D", "!D") or function not in cell.state_vars:
        return None, None
    parity = (state == "!D") ^ (function == cell.state_vars[1])
    return output, parity


def enabled_flops(graph, activity):
    rng = random.Random(1)
    mask = (1 << PATTERNS) - 1
    results = {}
    options = {}
    for name in sorted(graph.netlist.instances):
        if graph.kind(name) != "register":
            continue
        cell = graph.cells[graph.master(name)]
        output, parity = register_parity(cell)
        if output is None or "D" not in graph.pins[name]:
            results[name] = None
            continue
        state = graph.pins[name][output]
        data = graph.pins[name]["D"]

        # Collect the D cone up to DEPTH levels, in evaluation order
        order = []
        depth_of = {}
        leaves = set()
        cone = {}

        def visit(net, depth):
            if net in cone or net in leaves:
                return
            driver, pin = graph.driver.get(net, (None, None))
            if driver is None or driver == "<port>" or graph.kind(driver) != "logic" or depth >= DEPTH:
                leaves.add(net)
                depth_of[net] = depth
                return
            master = graph.cells[graph.master(driver)]
            cone[net] = (driver, pin, master)
            depth_of[net] = depth
            for input_pin in master.inputs():
                visit(graph.pins[driver][input_pin], depth + 1)
            order.append(net)

        visit(data, 0)
        if state not in leaves:
            results[name] = ("plain", None)
            continue

        values = {net: rng.getrandbits(PATTERNS) for net in sorted(leaves)}
        for net in leaves:
            if net.startswith("const:"):
                values[net] = mask if net.endswith("1") else 0

        def evaluate(forced):
            current = dict(values)
            current.update(forced)
            for net in order:
                if net in forced:
                    continue
                driver, pin, master = cone[net]
                inputs = {input_pin: current[graph.pins[driver][input_pin]] for input_pin in master.inputs()}
                current[net] = master.compiled[pin](inputs, mask)
            return current

        natural = evaluate({})
        held_value = natural[state] ^ (mask if parity else 0)
        hold = mask ^ (natural[data] ^ held_value)

        def holds(forced):
            current = evaluate(forced)
            return current[data] == current[state] ^ (mask if parity else 0)

        # Single select nets: wherever the net sits at one value, D must equal the held state
        candidates = []
        for net in list(cone) + sorted(leaves):
            if net in (data, state) or net.startswith("const:"):
                continue
            for level in (0, 1):
                at = natural[net] if level else mask ^ natural[net]
                if at and at & ~hold & mask == 0 and holds({net: mask if level else 0}):
                    candidates.append((net, level))
        if candidates:
            options[name] = ("single", candidates, depth_of)
            continue

        # Pairs, for a load that a synchronous clear overrides
        singles = [(net, level) for net in list(cone) + sorted(leaves) if net not in (data, state)
                   and not net.startswith("const:") for level in (0, 1)]
        pairs = []
        for first in range(len(singles)):
            net_a, level_a = singles[first]
            at_a = natural[net_a] if level_a else mask ^ natural[net_a]
            if not at_a:
                continue
            for second in range(first + 1, len(singles)):
                net_b, level_b = singles[second]
                if net_b == net_a:
                    continue
                at = at_a & (natural[net_b] if level_b else mask ^ natural[net_b])
                if bin(at).count("1") >= 8 and at & ~hold & mask == 0:
                    if holds({net_a: mask if level_a else 0, net_b: mask if level_b else 0}):
                        pairs.append(tuple(sorted(((net_a, level_a), (net_b, level_b)))))
        if pairs:
            options[name] = ("pair", pairs, depth_of)
        else:
            results[name] = ("plain", None)

    # Choose each register's select once every register's choices are known
    popular = Counter()
    for way, choices, _ in options.values():
        for choice in set(choices):
            popular[choice] += 1
    for name, (way, choices, depth_of) in options.items():
        if way == "single":
            results[name] = ("enabled", pick(choices, graph, activity, depth_of, popular))
        else:
            results[name] = ("enabled", pick_pair(choices, graph, activity, depth_of, popular))
    return results


def idle_share(net, level, graph, activity):
    high = net_high(net, graph, activity)
    if high is None:
        return None
    return high if level else 1.0 - high


def pick(candidates, graph, activity, depth_of, popular):
    # The weakest condition that holds the register gates the most: take the net idle longest,
    # then the one that holds most registers, then the one farthest from the register, so that
    # buffered copies share a group
    best = None
    for net, level in candidates:
        idle = idle_share(net, level, graph, activity)
        key = (round(idle, 6) if idle is not None else -1.0, popular[(net, level)], depth_of.get(net, 0), net)
        if best is None or key > best[0]:
            best = (key, ((net, level),))
    return best[1] if best else None


def pick_pair(pairs, graph, activity, depth_of, popular):
    # A pair may also name a data net that happens to hold this one register, such as a bit it is
    # compared with, so the pair that holds the most registers wins over the idle share
    best = None
    for pair in pairs:
        idles = [idle_share(net, level, graph, activity) for net, level in pair]
        idle = idles[0] * idles[1] if None not in idles else -1.0
        key = (popular[pair], round(idle, 6), sum(depth_of.get(net, 0) for net, _ in pair), tuple(sorted(pair)))
        if best is None or key > best[0]:
            best = (key, tuple(sorted(pair)))
    return best[1] if best else None


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(own registers)"


def kind_of(name):
    found = re.search(r"\$(_\w+_)$", name)
    return found.group(1) if found else "other"


def size_bin(size):
    for low, high, label in SIZE_BINS:
        if size >= low and (high is None or size <= high):
            return label
    return SIZE_BINS[-1][2]


def print_flops(level, graph, results, activity, sinks, power):
    flops = [name for name, result in results.items()]
    say(f"{level}: {len(flops)} flip-flops in the synthesized netlist")

    say(f"{level}: flip-flops by cell")
    for master, count in sorted(Counter(graph.master(name) for name in flops).items()):
        say(f"  {master:<28} {count:>6}")

    say(f"{level}: flip-flops by synthesis kind, and how many load through an enable here")
    by_kind = defaultdict(lambda: [0, 0])
    for name, result in results.items():
        by_kind[kind_of(name)][0] += 1
        by_kind[kind_of(name)][1] += result is not None and result[0] == "enabled"
    for kind, (count, enabled) in sorted(by_kind.items()):
        say(f"  {kind:<16} {count:>6} {enabled:>6}")

    # Groups by their select nets
    groups = defaultdict(list)
    for name, result in results.items():
        if result and result[0] == "enabled":
            groups[result[1]].append(name)

    def active(key):
        idles = [idle_share(net, level_, graph, activity) for net, level_ in key]
        if None in idles:
            return None
        product = 1.0
        for idle in idles:
            product *= idle
        return 1.0 - product

    pairs = sum(1 for key in groups if len(key) == 2)
    unknown = sum(len(members) for key, members in groups.items() if active(key) is None)
    say(f"{level}: {sum(len(m) for m in groups.values())} enabled flip-flops in {len(groups)} groups; "
        f"{pairs} groups are held by two nets (a load and a clear), {unknown} flip-flops have no activity")

    say(f"{level}: by unit (activity = share of the workload's time the enable loads new data, "
        "weighted by flip-flops)")
    say(f"  {'unit':<18} {'flops':>6} {'gated':>6} {'enabled':>8} {'ungated':>8} {'groups':>7} {'activity':>9}")
    units = sorted({unit_of(name) for name in flops})
    totals = [0, 0, 0, 0, 0.0, 0, 0]
    for unit in units:
        members = [name for name in flops if unit_of(name) == unit]
        gated = sum(1 for name in members if sinks.get(name, "").endswith(" gated"))
        unit_groups = {key: [m for m in names if unit_of(m) == unit] for key, names in groups.items()}
        unit_groups = {key: names for key, names in unit_groups.items() if names}
        enabled = sum(len(names) for names in unit_groups.values())
        weighted = [(active(key), len(names)) for key, names in unit_groups.items() if active(key) is not None]
        weight = sum(count for _, count in weighted)
        mean = sum(share * count for share, count in weighted) / weight if weight else None
        free = sum(1 for names in unit_groups.values() for name in names
                   if not sinks.get(name, "").endswith(" gated"))
        totals[6] += free
        say(f"  {unit:<18} {len(members):>6} {gated:>6} {enabled:>8} {free:>8} {len(unit_groups):>7} "
            f"{(f'{mean:.4f}' if mean is not None else '-'):>9}")
        totals[0] += len(members)
        totals[1] += gated
        totals[2] += enabled
        totals[3] += len(unit_groups)
        totals[4] += sum(share * count for share, count in weighted)
        totals[5] += weight
    mean = totals[4] / totals[5] if totals[5] else None
    say(f"  {'all':<18} {totals[0]:>6} {totals[1]:>6} {totals[2]:>8} {totals[6]:>8} {len(groups):>7} "
        f"{(f'{mean:.4f}' if mean is not None else '-'):>9}")
    say("  (gated: behind a clock gate already; ungated: enabled and clocked every cycle; "
        "a group spanning units counts in each)")

    # Power of the registers that an enable holds, from the final layout's instances
    enabled_names = {name for names in groups.values() for name in names}
    drawn = sum(power.get(name, 0.0) for name in enabled_names) * 1e3
    free_drawn = sum(power.get(name, 0.0) for name in enabled_names
                     if not sinks.get(name, "").endswith(" gated")) * 1e3
    everything = sum(power.get(name, 0.0) for name in flops) * 1e3
    found = sum(1 for name in flops if name in power)
    say(f"{level}: the enabled flip-flops draw {drawn:.3f} mW ({free_drawn:.3f} mW ungated) of the "
        f"{everything:.3f} mW of all flip-flops ({found} of {len(flops)} found in instances.tsv)")
    unmatched = sorted(name for name, result in results.items()
                       if "DFFE" in kind_of(name) and not (result and result[0] == "enabled"))
    say(f"{level}: {len(unmatched)} flip-flops that synthesis named as enabled hold through no select of "
        f"one or two nets within {DEPTH} levels: " + ", ".join(unmatched[:6]) + (" ..." if len(unmatched) > 6 else ""))

    say(f"{level}: groups by size")
    say(f"  {'size':<8} {'groups':>7} {'flops':>7} {'activity':>9}")
    enabled_total = sum(len(m) for m in groups.values())
    for low, high, label in SIZE_BINS:
        chosen = [key for key, names in groups.items() if size_bin(len(names)) == label]
        count = sum(len(groups[key]) for key in chosen)
        weighted = [(active(key), len(groups[key])) for key in chosen if active(key) is not None]
        weight = sum(c for _, c in weighted)
        mean = sum(a * c for a, c in weighted) / weight if weight else None
        say(f"  {label:<8} {len(chosen):>7} {count:>7} {(f'{mean:.4f}' if mean is not None else '-'):>9}")
    for floor in (4, 8, 16):
        inside = sum(len(names) for names in groups.values() if len(names) >= floor)
        share = inside / enabled_total if enabled_total else 0.0
        say(f"  groups of at least {floor:>2} bits hold {inside} enabled flip-flops ({100 * share:.1f}%)")

    say(f"{level}: largest groups")
    for key, names in sorted(groups.items(), key=lambda item: -len(item[1]))[:12]:
        share = active(key)
        nets = " + ".join(f"{net}={'1' if level_ == 0 else '0'}" for net, level_ in key)
        units_here = ",".join(sorted({unit_of(n) for n in names}))
        say(f"  {len(names):>4}  {units_here:<14} loads when {nets:<40} "
            f"activity {(f'{share:.4f}' if share is not None else '-')}")


# Clock gates

def behind_gate(graph, gate):
    """Registers, tree cells, gates and other clock loads reached from one gate's GCLK, up to the next gate"""
    registers = []
    buffers = []
    gates = []
    others = []
    stack = [graph.pins[gate]["GCLK"]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in graph.loads.get(net, []):
            if name == "<port>":
                others.append(f"port {pin}")
                continue
            kind = graph.kind(name)
            if kind == "register" and pin in CLOCK_PINS:
                registers.append(name)
            elif kind == "gate" and pin == "CLK":
                gates.append(name)
            elif kind == "logic" and graph.single_input(name) == pin:
                buffers.append(name)
                output = graph.cells[graph.master(name)].outputs()[0]
                stack.append(graph.pins[name][output])
            else:
                others.append(f"{graph.master(name)} {name}.{pin}")
    return sorted(registers), buffers, gates, others


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_high(name, pin, graph, activity):
    key = f"{name}.{pin}"
    if key in activity:
        return activity[key][1]
    return net_high(graph.pins[name][pin], graph, activity)


def print_gates(level, graph, tree, activity, power):
    gates = sorted((name for name, (master, _) in graph.netlist.instances.items() if master.startswith("ICG")),
                   key=natural_key)
    if not gates:
        return
    rows = []
    behind_buffers = set()
    children = {}
    stray = []
    for gate in gates:
        registers, buffers, inner, others = behind_gate(graph, gate)
        behind_buffers.update(buffers)
        children[gate] = inner
        stray += [(gate, other) for other in others]
        if "." in gate:
            unit = unit_of(gate)
        elif registers:
            unit = Counter(unit_of(name) for name in registers).most_common(1)[0][0]
        else:
            unit = "(none)"
        enable = pin_high(gate, "ENA", graph, activity)
        scan = pin_high(gate, "SE", graph, activity)
        drawn = power.get(gate, 0.0) * 1e3
        tree_drawn = sum(power.get(name, 0.0) for name in buffers) * 1e3
        rows.append((gate, graph.master(gate), unit, len(registers), len(buffers), enable, scan, drawn, tree_drawn,
                     len(inner)))

    flops = sum(row[3] for row in rows)
    say(f"{level}: {len(gates)} clock gates over {flops} flip-flops (final netlist; enable = share of the "
        "workload's time ENA is high)")
    width = max(36, max(len(gate) for gate in gates))
    say(f"  {'gate':<{width}} {'cell':<22} {'unit':<16} {'flops':>6} {'gates':>5} {'tree':>5} {'enable':>8} "
        f"{'gate uW':>8} {'tree uW':>8}")
    for gate, master, unit, count, buffers, enable, _, drawn, tree_drawn, inner in rows:
        share = f"{enable:.4f}" if enable is not None else "-"
        say(f"  {gate:<{width}} {master:<22} {unit:<16} {count:>6} {inner:>5} {buffers:>5} {share:>8} "
            f"{1e3 * drawn:>8.2f} {1e3 * tree_drawn:>8.2f}")
    say("  (gates and tree: gates and clock buffers or inverters between this gate and its flip-flops)")

    # Summary by unit, weighted by the flip-flops behind each gate
    say(f"{level}: clock gates by unit (enable weighted by flip-flops; power in mW)")
    say(f"  {'unit':<18} {'gates':>6} {'flops':>6} {'enable':>8} {'gates mW':>9} {'tree mW':>9}")

    def summary(label, chosen):
        weighted = [(row[5], row[3]) for row in chosen if row[5] is not None]
        weight = sum(count for _, count in weighted)
        mean = sum(share * count for share, count in weighted) / weight if weight else None
        share = f"{mean:.4f}" if mean is not None else "-"
        say(f"  {label:<18} {len(chosen):>6} {sum(row[3] for row in chosen):>6} {share:>8} "
            f"{sum(row[7] for row in chosen):>9.4f} {sum(row[8] for row in chosen):>9.4f}")

    for unit in sorted({row[2] for row in rows}):
        summary(unit, [row for row in rows if row[2] == unit])
    summary("all", rows)

    # Tree behind the gates against the free tree
    free = [name for name in tree if graph.kind(name) != "gate" and name not in behind_buffers]
    free_drawn = sum(power.get(name, 0.0) for name in free) * 1e3
    say(f"{level}: clock tree cells behind gates {len(behind_buffers)} "
        f"({sum(power.get(name, 0.0) for name in behind_buffers) * 1e3:.4f} mW), free tree {len(free)} "
        f"({free_drawn:.4f} mW)")

    # Gates behind gates pass the clock only while both enables are high
    flops_of = {row[0]: row[3] for row in rows}
    for gate in gates:
        if children[gate]:
            say(f"{level}: {gate} clocks {len(children[gate])} further gates and their "
                f"{sum(flops_of[inner] for inner in children[gate])} flip-flops, and their enable shares above "
                "do not include its enable")
    unknown = [row[0] for row in rows if row[5] is None]
    scanning = [row[0] for row in rows if row[6]]
    say(f"{level}: {len(unknown)} gates without ENA activity, {len(scanning)} with SE high in the workload"
        + (": " + ", ".join((unknown + scanning)[:6]) if unknown or scanning else ""))
    if stray:
        say(f"{level}: {len(stray)} clock loads behind gates that are neither registers nor buffers: "
            + ", ".join(f"{gate} -> {other}" for gate, other in stray[:6]) + (" ..." if len(stray) > 6 else ""))


# Main

def blocks_of(slice_signoff):
    if slice_signoff is None:
        return {}
    netlist = Netlist(slice_signoff / "layout" / "final.v")
    ports = {}
    for port, way in netlist.ports.items():
        ports[port] = way
        ports[re.sub(r"\[\d+\]$", "", port)] = way
    return {netlist.name: ports}


def main():
    parser = argparse.ArgumentParser(description="Power by class and enabled flip-flops of one level")
    parser.add_argument("signoff", type=Path, help="sign-off folder of the level")
    parser.add_argument("--slice", type=Path, help="the slice's sign-off folder, for the top")
    parser.add_argument("--synth", type=Path, help="synthesized netlist (default: the build's)")
    parser.add_argument("--limits", type=Path, help="limits file with power.macro_mw (default: the level's)")
    parser.add_argument("--no-flops", action="store_true", help="skip the flip-flop analysis")
    parser.add_argument("--gates-only", action="store_true", help="print only the clock gates")
    options = parser.parse_args()

    signoff = options.signoff
    report = json.loads((signoff / "report.json").read_text())
    level = report["top"]
    say(f"{level}: sign-off folder {signoff}, verdict {report['verdict']}")
    slice_report = None
    if options.slice:
        slice_report = json.loads((options.slice / "report.json").read_text())

    # Netlists and cells
    blocks = blocks_of(options.slice)
    final = Netlist(signoff / "layout" / "final.v")
    synth_path = options.synth or signoff.parent.parent / level / "synth" / "synth.v"
    synth = None if options.no_flops or options.gates_only else Netlist(synth_path)
    wanted = {master for master, _ in final.instances.values()}
    if synth:
        wanted |= {master for master, _ in synth.instances.values()}
    wanted -= set(blocks)
    say(f"{level}: reading Liberty for {len(wanted)} cells")
    libraries = libraries_of(signoff)
    cells = read_liberty(libraries, wanted)
    missing = wanted - set(cells)
    if missing:
        raise SystemExit(f"power: no Liberty for {sorted(missing)[:5]}")
    macro_cells = {name for name, cell in cells.items()
                   if not cell.compiled and not cell.register and not cell.gate and cell.outputs()}

    graph = Graph(final, cells, blocks)
    tree, sinks = clock_tree(graph)
    rows = power_rows(signoff)
    power = {name: total for name, _, _, _, _, total in rows}
    activity_path = signoff / "activity" / "activity.tcl"
    activity = read_activity(activity_path) if activity_path.exists() else {}
    if options.gates_only:
        if not activity:
            say(f"{level}: no {activity_path}, so enable shares are unknown")
        print_gates(level, graph, tree, activity, power)
        return 0

    # Power by class
    roots = Counter(root for root in sinks.values())
    say(f"{level}: {len(tree)} cells on clock nets; clock pins by root: "
        + ", ".join(f"{root} {count}" for root, count in roots.most_common()))
    limits = options.limits or ROOT / "signoff" / f"{level}.limits.toml"
    present = Counter(master for _, master, *_ in rows)
    adders = macro_adders(limits, present)
    extra = sum(mw * present[cell] for cell, mw in adders.items())
    table, slices = classify_power(rows, graph, tree, macro_cells)
    print_power(level, table, extra, report["figures"], slices, slice_report)

    # Hold buffers
    counts = hold_classes(graph, sinks)
    say(f"{level}: hold buffers by the ends they reach (final netlist)")
    for group, count in counts.most_common():
        say(f"  {group:<36} {count:>6}")
    say(f"  {'total':<36} {sum(counts.values()):>6}")

    if not activity:
        say(f"{level}: no {activity_path}, so enable shares are unknown")
    print_gates(level, graph, tree, activity, power)

    if synth is None:
        return 0

    # Enabled flip-flops
    say(f"{level}: tracing flip-flops of {synth_path}")
    synth_graph = Graph(synth, cells, blocks)
    _, synth_sinks = clock_tree(synth_graph)
    results = enabled_flops(synth_graph, activity)
    print_flops(level, synth_graph, results, activity, synth_sinks, power)
    return 0


if __name__ == "__main__":
    sys.exit(main())

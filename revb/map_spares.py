#!/usr/bin/env python3
# Spare cells for a metal-only netlist change

import argparse
import json
import math
import random
import re
import sys

from collections import Counter, defaultdict

SPARE = re.compile(r"^(spare_\d+)_(\w+)$")
SCAN_PINS = ("SE", "SI")
OUTPUT_PINS = ("Y", "QN", "Q")

# Spares that stand in for another function, with their pins on the new cell's pins: an AOI22 or OAI22 with its
# inputs paired is a NAND2 or NOR2, and any of these with its inputs joined is an inverter. A stand-in costs a
# little more than the cell itself, for the load that its doubled inputs add.
_R = "_ASAP7_75t_R"
STAND_INS = {
    "NAND2xp33" + _R: [("AOI22xp33" + _R, {"A1": "A", "A2": "B", "B1": "A", "B2": "B", "Y": "Y"})],
    "NOR2xp33" + _R: [("OAI22xp33" + _R, {"A1": "A", "A2": "B", "B1": "A", "B2": "B", "Y": "Y"})],
    "INVxp33" + _R: [("NAND2xp33" + _R, {"A": "A", "B": "A", "Y": "Y"}), ("NOR2xp33" + _R, {"A": "A", "B": "A", "Y": "Y"}),
                     ("AOI22xp33" + _R, {"A1": "A", "A2": "A", "B1": "A", "B2": "A", "Y": "Y"}),
                     ("OAI22xp33" + _R, {"A1": "A", "A2": "A", "B1": "A", "B2": "A", "Y": "Y"})],
}
STAND_IN_COST = 2.0


def pin_map(master, spare_master):
    # The spare's pins on the new cell's pins, or None when the spare can't serve
    if spare_master == master:
        return {}
    for other, pins in STAND_INS.get(master, []):
        if other == spare_master:
            return pins
    return None


def say(message):
    print(f"map_spares: {message}", flush=True)


def plain(name):
    # DEF escapes brackets and other marks in names, the netlist writes them plain
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    # Components with their places, and the instance pins of every net
    places = {}
    masters = {}
    nets = defaultdict(list)
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if not text.startswith("- "):
                continue
            parts = text.split()
            if section == "COMPONENTS":
                name = plain(parts[1])
                masters[name] = parts[2]
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    places[name] = (int(match.group(2)), int(match.group(3)))
            else:
                net = plain(parts[1])
                body = text.split("+")[0]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
                    if inst != "PIN":
                        nets[net].append((plain(inst), pin))
    if not masters:
        raise SystemExit(f"map_spares: no components read from {path}")
    return places, masters, nets


def spare_groups(masters, nets):
    # Unused spares by master: every input on its group's tie net, and no load on any output
    on_net = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            on_net[inst][pin] = net
    free = defaultdict(list)
    for name, master in masters.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        tie = f"{match.group(1)}_low"
        pins = on_net.get(name, {})
        inputs = [net for pin, net in pins.items() if pin not in ("CLK", "Y", "QN", "Q")]
        outputs = [net for pin, net in pins.items() if pin in ("Y", "QN", "Q")]
        if all(net == tie for net in inputs) and all(len(nets[net]) <= 1 for net in outputs):
            free[master].append(name)
    return free, on_net


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def anchors(document, places, nets, chosen):
    # Where each new cell wants to stand: by the frozen pins and new flip-flops that its output reaches through
    # other new cells, so that the change's logic gathers by the registers it feeds and the start layout's
    # drivers carry the long wires; a new flip-flop by its chosen spare, once known
    readers = defaultdict(list)
    outputs = {}
    for cell in document["add"]:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                outputs[cell["name"]] = net
            elif net not in ("1'b0", "1'b1", "clk", "scan_en"):
                readers[net].append(cell["name"])
    moved = defaultdict(list)
    for change in document["connect"]:
        if change["inst"] in places:
            moved[change["net"]].append(places[change["inst"]])
    result = {}
    for cell in document["add"]:
        points = []
        seen = set()
        frontier = [cell["name"]]
        while frontier:
            name = frontier.pop()
            if name in seen:
                continue
            seen.add(name)
            if name != cell["name"] and name in registers_of_document:
                if name in chosen:
                    points.append(places[chosen[name]])
                continue
            net = outputs.get(name)
            points += moved.get(net, [])
            frontier += readers.get(net, [])
        if points:
            result[cell["name"]] = centroid(points)
    return result


def inside(name, spare):
    # Whether the spare lies in the box that the new cell may take its spare from
    box = flop_box if name in registers_of_document and flop_box else cell_box
    if not box:
        return True
    x_min, y_min, x_max, y_max = box
    x, y = spare_places[spare]
    return x_min <= x <= x_max and y_min <= y <= y_max


def assign(document, places, free):
    # Give each new cell the nearest free spare of its master, cells with the most fixed neighbours first, and
    # repeat once with the neighbours' spares known
    chosen = {}
    for _ in range(2):
        wanted = anchors(document, places, nets_of_document, chosen)
        if not wanted:
            raise SystemExit("map_spares: no new cell touches a placed cell")
        middle = (sum(p[0] for p in wanted.values()) / len(wanted), sum(p[1] for p in wanted.values()) / len(wanted))
        taken = set()
        chosen = {}
        order = sorted(document["add"], key=lambda cell: (cell["name"] not in wanted, cell["name"]))
        for cell in order:
            master = cell["master"]
            candidates = []
            for option in [master] + [other for other, _ in STAND_INS.get(master, [])]:
                candidates = [name for name in free.get(option, []) if name not in taken and inside(cell["name"], name)]
                if candidates:
                    break
            box = flop_box if cell["name"] in registers_of_document and flop_box else cell_box
            if box:
                x_min, y_min, x_max, y_max = box
                candidates = [name for name in candidates
                              if x_min <= places[name][0] <= x_max and y_min <= places[name][1] <= y_max]
            if not candidates:
                raise SystemExit(f"map_spares: no free spare of {master} is left for {cell['name']}")
            here = wanted.get(cell["name"], middle)
            best = min(candidates, key=lambda name: (distance(places[name], here), name))
            chosen[cell["name"]] = best
            taken.add(best)
    return timed_improve(document, places, free, chosen, masters_of_document, timing_of_document)


WEAK = re.compile(r"xp\d+_")


# Delay model of the mapping, slow corner, in ps: intrinsic delay and delay per um of the output net's half
# perimeter, by master; a frozen net's added branch costs its new pin, and every old path through it, by the um
DELAY = {"xp33": (35.0, 3.5), "XOR2xp5": (45.0, 2.5), "AO22x1": (40.0, 1.2), "BUFx2": (25.0, 0.8),
         "SDFHx1": (0.0, 1.2)}
BRANCH_PS_PER_UM = 0.6
LOAD_PS_PER_UM = 1.0
TARGET_PS = 100.0
ANNEALING_STEPS = 40000
ANNEALING_COOLING = 0.9997
WEAK_REACH_UM = 35.0


def model_of(master):
    for key, value in DELAY.items():
        if key in master:
            return value
    return (40.0, 2.0)


def read_timing(path):
    # net -> (arrival, slack, early arrival, hold slack) in ps, from the timing stage of the start layout; the
    # hold requirement of each register's D pin, the latest over the launching clocks, goes to hold_required
    timing = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "@" and len(words) == 3:
                hold_required[plain(words[1])] = float(words[2])
                continue
            if len(words) != 5:
                raise SystemExit(f"map_spares: cannot read the timing line '{line.strip()}' of {path}")
            if "-" not in words[1:]:
                timing[plain(words[0])] = tuple(float(word) for word in words[1:])
    if not timing:
        raise SystemExit(f"map_spares: no timed net in {path}")
    return timing


def timed_improve(document, places, free, chosen, masters, timing):
    # Spares chosen against a delay model: the change's new paths end at the frozen pins that it moves and at
    # its new flip-flops (required as the earliest of those pins), each wanting TARGET_PS of slack against the start layout's required time there, and
    # each frozen net that takes a new pin passes the load it adds on to its old paths. Moves and swaps lower
    # the summed shortfall until none helps.
    cells = {cell["name"]: cell for cell in document["add"]}
    registers = registers_of_document
    driver_of = {}
    readers = defaultdict(list)
    for cell in document["add"]:
        for pin, net in cell["pins"].items():
            if net in ("1'b0", "1'b1", "clk", "scan_en") or net is None:
                continue
            if pin in OUTPUT_PINS:
                driver_of[net] = cell["name"]
            elif not (cell["name"] in registers and pin in ("SE", "SI", "CLK")):
                readers[net].append(cell["name"])
    # A frozen net's new pin may tap any net of equal value on its buffer tree, as nearest_taps does
    trees = BufferTrees(masters, nets_of_document)
    unloaded = set(document["remove"])
    taps = {}
    for net in readers:
        if net in driver_of:
            continue
        taps[net] = [(other, [places[inst] for inst, _ in nets_of_document.get(other, []) if inst in places
                              and not SPARE.match(inst)])
                     for other in trees.equals(net) if trees.driver.get(other) not in unloaded and other in timing]
        if not taps[net] and net in timing:
            taps[net] = [(net, [places[inst] for inst, _ in nets_of_document.get(net, []) if inst in places])]
    pin_net = {(inst, pin): net for net, pins in nets_of_document.items() for inst, pin in pins}
    sinks = defaultdict(list)
    required = []
    for change in document["connect"]:
        old = pin_net.get((change["inst"], change["pin"]))
        if old in timing and change["inst"] in places:
            arrival, slack = timing[old][:2]
            sinks[change["net"]].append((places[change["inst"]], arrival + slack))
            required.append(arrival + slack)
    flop_nets = [net for net, pins in nets_of_document.items()
                 if any(pin in ("QN", "Q") and re.match(r"(SDF|DFF|ASYNC)", masters.get(inst, "")) for inst, pin in pins)]
    launches = sorted(timing[net][0] for net in flop_nets if net in timing)
    launch = launches[len(launches) // 2] if launches else 0.0
    flop_required = min(required) if required else None
    order = []
    placed = set()
    pending = list(cells)
    while pending:
        progress = False
        for name in list(pending):
            inputs = [net for pin, net in cells[name]["pins"].items() if pin not in OUTPUT_PINS and net in driver_of
                      and not (name in registers)]
            if all(driver_of[net] in placed or driver_of[net] in registers for net in inputs):
                order.append(name)
                placed.add(name)
                pending.remove(name)
                progress = True
        if not progress:
            order += pending
            break

    def cost(assignment):
        where = {name: places[assignment[name]] for name in cells}
        arrival = {}
        total = 0.0
        # Output net lengths
        length = {}
        for net, name in driver_of.items():
            points = [where[name]] + [where[reader] for reader in readers.get(net, [])] + [p for p, _ in sinks.get(net, [])]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            length[net] = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
        added = defaultdict(float)
        for name in order:
            cell = cells[name]
            own, per_um = model_of(cell["master"])
            output = next((net for pin, net in cell["pins"].items() if pin in OUTPUT_PINS), None)
            if name in registers:
                start = launch
            else:
                start = 0.0
                for pin, net in cell["pins"].items():
                    if pin in OUTPUT_PINS or net in ("1'b0", "1'b1", "clk", "scan_en") or net is None:
                        continue
                    if net in driver_of:
                        value = arrival.get(net, launch)
                    elif taps.get(net):
                        branch, tap = min((min((distance(where[name], p) for p in pins), default=0) / 1000.0, other)
                                          for other, pins in taps[net])
                        added[tap] += branch
                        value = timing[tap][0] + BRANCH_PS_PER_UM * branch
                    else:
                        value = launch
                    start = max(start, value)
            if output is not None:
                arrival[output] = start + own + per_um * length.get(output, 0.0)
                if WEAK.search(cell["master"]) and length.get(output, 0.0) > WEAK_REACH_UM:
                    total += 5.0 * (length[output] - WEAK_REACH_UM)
            if name in registers and flop_required is not None:
                d_net = cell["pins"].get("D")
                if d_net in arrival:
                    total += 10.0 * max(0.0, TARGET_PS - (flop_required - arrival[d_net]))
        for net, ends in sinks.items():
            for _, need in ends:
                total += 10.0 * max(0.0, TARGET_PS - (need - arrival.get(net, 0.0)))
        for net, branch in added.items():
            total += 10.0 * max(0.0, TARGET_PS - (timing[net][1] - LOAD_PS_PER_UM * branch))
        return total + 0.01 * sum(length.values()) + 0.01 * sum(added.values())

    spare_masters = {spare: master for master, names in free.items() for spare in names}
    options = {name: [spare for option in [cells[name]["master"]] + [m for m, _ in STAND_INS.get(cells[name]["master"], [])]
                      for spare in free.get(option, []) if inside(name, spare)] for name in cells}

    def penalty(assignment, names):
        return sum(STAND_IN_COST for n in names if spare_masters[assignment[n]] != cells[n]["master"])

    # Annealing with a fixed seed, so that a run repeats, to leave the local minima where a whole cone would have
    # to move at once; then the greedy moves below
    generator = random.Random(1)
    current = cost(chosen) + penalty(chosen, cells)
    best_seen = (current, dict(chosen))
    names = sorted(cells)
    temperature = max(current / 10.0, 1.0)
    for step in range(ANNEALING_STEPS):
        name = generator.choice(names)
        spare = generator.choice(options[name])
        if spare == chosen[name]:
            continue
        taken = {value: key for key, value in chosen.items()}
        other = taken.get(spare)
        trial = dict(chosen)
        trial[name] = spare
        if other is not None:
            if not inside(other, chosen[name]) or pin_map(cells[other]["master"], spare_masters[chosen[name]]) is None:
                continue
            trial[other] = chosen[name]
        value = cost(trial) + penalty(trial, cells)
        if value <= current or generator.random() < math.exp((current - value) / temperature):
            chosen.clear()
            chosen.update(trial)
            current = value
            if value < best_seen[0]:
                best_seen = (value, dict(trial))
        temperature = max(temperature * ANNEALING_COOLING, 0.01)
    chosen.clear()
    chosen.update(best_seen[1])
    current = best_seen[0]
    for _ in range(30):
        better = False
        for name in sorted(cells):
            master = cells[name]["master"]
            taken = {spare: other for other, spare in chosen.items()}
            best = (current, None)
            for spare in [spare for option in [master] + [m for m, _ in STAND_INS.get(master, [])]
                          for spare in free.get(option, [])]:
                if spare == chosen[name] or not inside(name, spare):
                    continue
                other = taken.get(spare)
                trial = dict(chosen)
                trial[name] = spare
                if other is not None:
                    if not inside(other, chosen[name]) or \
                            pin_map(cells[other]["master"], spare_masters[chosen[name]]) is None:
                        continue
                    trial[other] = chosen[name]
                value = cost(trial) + penalty(trial, cells)
                if value < best[0] - 0.5:
                    best = (value, trial)
            if best[1] is not None:
                chosen.clear()
                chosen.update(best[1])
                current = best[0]
                better = True
        if not better:
            break
    say(f"timing model: launch {launch:.0f} ps, new flip-flops' required time "
        f"{flop_required if flop_required is None else round(flop_required)} ps, cost {current:.1f}")
    return chosen


class BufferTrees:
    # Nets of equal value along the start layout's buffer trees, through buffers or pairs of inverters

    def __init__(self, masters, nets):
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = {}
        self.input_nets = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                if pin in OUTPUT_PINS:
                    self.driver[net] = inst
                    self.outputs[inst] = net
                else:
                    self.loads[net].append((inst, pin))
                if pin == "A":
                    self.input_nets[inst].append(net)
        self.cache = {}

    def stage(self, inst):
        master = self.masters.get(inst, "")
        if SPARE.match(inst):
            return None
        if re.match(r"(BUF|HB)", master):
            return "buffer"
        if re.match(r"INV", master):
            return "inverter"
        return None

    def equals(self, net):
        if net in self.cache:
            return self.cache[net]
        found = {net: 0}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            parity = found[current]
            steps = []
            source = self.driver.get(current)
            kind = self.stage(source) if source else None
            if kind:
                steps += [(other, parity ^ (kind == "inverter")) for other in self.input_nets.get(source, [])]
            for inst, pin in self.loads.get(current, []):
                kind = self.stage(inst)
                if kind and pin == "A" and inst in self.outputs:
                    steps.append((self.outputs[inst], parity ^ (kind == "inverter")))
            for other, other_parity in steps:
                if other not in found and len(found) < 200:
                    found[other] = other_parity
                    frontier.append(other)
        self.cache[net] = [other for other, parity in found.items() if parity == 0]
        return self.cache[net]


def nearest_taps(document, chosen, places, masters, nets):
    # A new pin on a net of the start layout may take any net of equal value along its buffer tree, through
    # buffers or pairs of inverters: take the one with a pin nearest to the spare, so that no long net, such as
    # a reset's, is drawn out to the spare. Returns the number of pins moved this way.
    trees = BufferTrees(masters, nets)
    driver = trees.driver
    equals = trees.equals
    # A net whose driver the change leaves unloaded, such as a hold buffer that a rectification goes round, is no tap
    unloaded = set(document["remove"])
    moved = 0
    for cell in document["add"]:
        spare = chosen[cell["name"]]
        here = places[spare]
        for pin, net in list(cell["pins"].items()):
            if pin in OUTPUT_PINS or net not in nets or net in ("clk", "scan_en"):
                continue
            if cell["name"] in registers_of_document and pin in ("CLK", "SE", "SI"):
                continue
            best = min([other for other in equals(net) if driver.get(other) not in unloaded],
                       key=lambda other: (min((distance(places[inst], here) for inst, _ in nets[other]
                                               if inst in places), default=float("inf")), other))
            if best != net:
                cell["pins"][pin] = best
                moved += 1
    return moved


# Hold at the fast corner, in ps: a new gate's least delay and its output wire's by the um of half perimeter,
# and the margin that a new path keeps over the hold requirement of the frozen pin it feeds; below it, spare
# buffers go in on its earliest input
FAST_GATE_PS = 11.0
FAST_BUFFER_PS = 10.0
FAST_PS_PER_UM = 0.8
HOLD_MARGIN_PS = 15.0
HOLD_BUFFERS_PER_PIN = 3
HOLD_BUFFER = "BUFx2" + _R


def hold_buffers(document, chosen, places, free, timing):
    # Pad the new paths that would reach a moved frozen pin too early with spare buffers. The earliest arrival of a
    # new net is its earliest input's plus a gate's least delay. A moved pin needs the earliest arrival that its
    # old net had less that net's hold slack, and at least the latest hold requirement of its register over the
    # launching clocks, since a new path may start in another clock's domain than the old one's earliest. Each
    # buffer takes the free spare nearest the cell it feeds. Returns the buffers added.
    cells = {cell["name"]: cell for cell in document["add"]}
    registers = registers_of_document
    driver_of = {net: cell["name"] for cell in document["add"] for pin, net in cell["pins"].items() if pin in OUTPUT_PINS}
    pin_net = {(inst, pin): net for net, pins in nets_of_document.items() for inst, pin in pins}
    flop_nets = [net for net, pins in nets_of_document.items()
                 if any(pin in ("QN", "Q") and re.match(r"(SDF|DFF)", masters_of_document.get(inst, "")) for inst, pin in pins)]
    launches = sorted(timing[net][2] for net in flop_nets if net in timing)
    launch = launches[len(launches) // 2] if launches else 0.0
    taken = set(chosen.values())
    added = []

    def entries(net, seen=()):
        # Earliest arrival of a net through each input where a path enters the new logic: {entry: (arrival, reader)}
        found = {}
        name = driver_of.get(net)
        if name is None or name in registers:
            return found
        delay = FAST_BUFFER_PS if cells[name]["master"] == HOLD_BUFFER else FAST_GATE_PS
        delay += FAST_PS_PER_UM * wire_length(net)
        for pin, other in cells[name]["pins"].items():
            if pin in OUTPUT_PINS or other in ("1'b0", "1'b1", "clk", "scan_en") or other is None or other in seen:
                continue
            if other in driver_of and driver_of[other] not in registers:
                branch = entries(other, seen + (net,))
            else:
                branch = {other: ((timing[other][2] if other in timing else launch), name)}
            for entry, (arrival, reader) in branch.items():
                if entry not in found or arrival + delay < found[entry][0]:
                    found[entry] = (arrival + delay, reader)
        return found

    sinks = defaultdict(list)
    for change in document["connect"]:
        if change["inst"] in places:
            sinks[change["net"]].append(places[change["inst"]])

    def wire_length(net):
        # Half perimeter in um of a new net: its driver, the new cells that read it and the frozen pins it takes
        points = [places[chosen[driver_of[net]]]] + sinks.get(net, [])
        points += [places[chosen[cell["name"]]] for cell in cells.values() if cell["name"] != driver_of[net]
                   and any(value == net for pin, value in cell["pins"].items() if pin not in OUTPUT_PINS)]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0

    trees = BufferTrees(masters_of_document, nets_of_document)
    for change in document["connect"]:
        old = pin_net.get((change["inst"], change["pin"]))
        if old not in timing:
            continue
        # The old net and its equals on the buffer tree keep their old requirement; any other input meets the
        # register's latest over the launching clocks
        own = timing[old][2] - timing[old][3] + HOLD_MARGIN_PS
        other = max(own, hold_required.get(change["inst"], float("-inf")) + HOLD_MARGIN_PS)
        same = set(trees.equals(old))
        for _ in range(HOLD_BUFFERS_PER_PIN):
            short = [(arrival - (own if entry in same else other), entry, reader, arrival)
                     for entry, (arrival, reader) in entries(change["net"]).items()]
            short = [item for item in short if item[0] < 0]
            if not short:
                break
            _, entry, reader, arrival = min(short)
            need = own if entry in same else other
            spares = [name for name in free.get(HOLD_BUFFER, []) if name not in taken and inside(reader, name)]
            if not spares:
                raise SystemExit(f"map_spares: no free {HOLD_BUFFER} is left to pad the hold of {change['inst']}")
            here = places[chosen[reader]]
            spare = min(spares, key=lambda name: (distance(places[name], here), name))
            # A start layout that an earlier change padded holds nets of these names already
            number = len(added) + 1
            while f"hold_buffer_{number}_y" in nets_of_document:
                number += 1
            name = f"hold_buffer_{number}"
            output = f"{name}_y"
            buffer = {"name": name, "master": HOLD_BUFFER, "pins": {"A": entry, "Y": output}}
            for pin, net in cells[reader]["pins"].items():
                if net == entry and pin not in OUTPUT_PINS:
                    cells[reader]["pins"][pin] = output
            document["add"].append(buffer)
            cells[name] = buffer
            driver_of[output] = name
            chosen[name] = spare
            taken.add(spare)
            added.append(name)
            say(f"hold: {change['inst']}/{change['pin']} reached at {arrival:.0f} ps against {need:.0f} ps; "
                f"{spare} pads {entry} into {reader}")
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="netlist change of scripts/eco_patch.py, plain names")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the start layout")
    parser.add_argument("--json", required=True, help="the mapping, written")
    parser.add_argument("--tcl", required=True, help="the mapping as a Tcl dict, written")
    parser.add_argument("--report", required=True, help="the mapping as a table, written")
    parser.add_argument("--flop-box", nargs=4, type=float, metavar=("X_MIN", "Y_MIN", "X_MAX", "Y_MAX"),
                        help="box in um that new flip-flops take their spares from")
    parser.add_argument("--exact-nets", action="store_true",
                        help="connect each new pin to the frozen net that the change names, not to a nearer net of "
                             "equal value on its buffer tree")
    parser.add_argument("--timing", required=True,
                        help="arrival and slack of every net of the start layout, from its timing stage")
    parser.add_argument("--cell-box", nargs=4, type=float, metavar=("X_MIN", "Y_MIN", "X_MAX", "Y_MAX"),
                        help="box in um that the other new cells take their spares from")
    options = parser.parse_args()

    with open(options.patch) as stream:
        document = json.load(stream)
    places, masters, nets = read_def(options.layout)
    global nets_of_document, registers_of_document, flop_box, cell_box, spare_places, timing_of_document, \
        masters_of_document
    spare_places = places
    masters_of_document = masters
    timing_of_document = read_timing(options.timing)
    nets_of_document = nets
    registers_of_document = {entry["name"] for entry in document["registers"]}
    if options.flop_box:
        flop_box = [value * 1000 for value in options.flop_box]
    if options.cell_box:
        cell_box = [value * 1000 for value in options.cell_box]
    free, on_net = spare_groups(masters, nets)
    say(f"{sum(len(names) for names in free.values())} free spares in {len({SPARE.match(n).group(1) for names in free.values() for n in names})} groups")

    # Refuse what a metal-only change can't do
    for cell in document["add"]:
        for pin, net in cell["pins"].items():
            if net == "1'b1":
                raise SystemExit(f"map_spares: {cell['name']}/{pin} wants a constant 1, and the spares tie low only")
    chosen = assign(document, places, free)
    taps = 0 if options.exact_nets else nearest_taps(document, chosen, places, masters, nets)
    padded = hold_buffers(document, chosen, places, free, timing_of_document)

    # Connections: every pin of a new cell but the spare's clock, and the frozen pins that move
    registers = {entry["name"] for entry in document["registers"]}
    connect = []
    rows = []
    for cell in sorted(document["add"], key=lambda cell: chosen[cell["name"]]):
        spare = chosen[cell["name"]]
        pins = pin_map(cell["master"], masters[spare]) or {pin: pin for pin in cell["pins"]}
        for pin, own in sorted(pins.items()):
            net = cell["pins"].get(own)
            if cell["name"] in registers and pin in ("CLK", "SE", "SI"):
                continue
            if net == "1'b0" or net is None:
                continue
            connect.append({"inst": spare, "pin": pin, "net": net})
        x, y = places[spare]
        function = "" if masters[spare] == cell["master"] else cell["master"].replace(_R, "")
        rows.append((spare, masters[spare], cell["name"], function, x / 1000, y / 1000))
    for change in document["connect"]:
        connect.append({"inst": change["inst"], "pin": change["pin"], "net": change["net"]})
    flops = [chosen[name] for name in sorted(registers)]
    mapping = {"connect": connect, "flops": flops, "left": sorted(document["remove"]),
               "spares": {new: spare for new, spare in sorted(chosen.items())}}
    with open(options.json, "w") as stream:
        json.dump(mapping, stream, indent=1)
        stream.write("\n")
    with open(options.tcl, "w") as stream:
        stream.write("connect {" + " ".join("{inst %s pin %s net %s}" % (tcl(c["inst"]), c["pin"], tcl(c["net"]))
                                          for c in connect) + "}\n")
        stream.write("flops {" + " ".join(tcl(name) for name in flops) + "}\n")

    # Report the mapping and what is left
    used = Counter(masters[chosen[cell["name"]]] for cell in document["add"])
    with open(options.report, "w") as stream:
        stream.write("# Spare cells taken by the netlist change, written by revb/map_spares.py; do not edit\n")
        stream.write("# 'serves as' names the function where a spare stands in for another cell\n")
        stream.write(f"{'spare':<18} {'master':<24} {'takes the place of':<44} {'serves as':<10} {'x um':>9} {'y um':>8}\n")
        for spare, master, name, function, x, y in rows:
            stream.write(f"{spare:<18} {master:<24} {name:<44} {function:<10} {x:9.3f} {y:8.3f}\n")
        stream.write("\n# spares used and left by master\n")
        for master in sorted(free):
            stream.write(f"{master:<24} used {used.get(master, 0):3d}  left {len(free[master]) - used.get(master, 0):4d}\n")
        stream.write(f"\n# cells that the change leaves unloaded in place, since none may be removed: {len(document['remove'])}\n")
        for name in sorted(document["remove"]):
            stream.write(f"{name}\n")
    say(f"{taps} new pins moved to a nearer net of equal value on its buffer tree, {len(padded)} spare buffers "
        f"pad hold")
    say(f"{len(chosen)} spares taken ({', '.join(f'{m} {c}' for m, c in used.most_common())}), "
        f"{len(connect)} pins to connect, {len(flops)} new flip-flops, {len(document['remove'])} cells left unloaded")
    return 0


def tcl(word):
    return "{" + word + "}"


nets_of_document = {}
registers_of_document = set()
flop_box = None
cell_box = None
spare_places = {}
timing_of_document = {}
hold_required = {}
masters_of_document = {}

if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cells and cell area of a flat netlist by unit

A register or memory belongs to the unit that its instance name starts with (u_history.close_step[0] to
u_history). Synthesis names logic cells by number, so a logic cell joins the unit of the first register, memory
or port that its output reaches, taking the first load of each net; logic that drives ports alone is 'ports',
and registers outside any unit are 'own'.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_liberty(paths):
    """Area and output pins of every cell"""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                name = found.group(1)
                cells[name] = {"area": 0.0, "outputs": set()}
                continue
            if name is None:
                continue
            found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if found and pin is None:
                cells[name]["area"] = float(found.group(1))
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and pin is not None:
                if found.group(1) == "output":
                    cells[name]["outputs"].add(pin)
                pin = None
    return cells


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else "own"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    text = open(args.netlist).read()
    instances = {}
    loads = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master not in cells:
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            sys.exit(f"unit_area: no Liberty cell {master} for {name}")
        pins = CONNECTION.findall(body)
        outputs = [net for pin, net in pins if pin in cells[master]["outputs"]]
        instances[name] = (master, outputs)
        for pin, net in pins:
            if pin not in cells[master]["outputs"] and net:
                loads[net].append(name)
    if not instances:
        sys.exit(f"unit_area: no cells in {args.netlist}")

    # A register, latch, clock gate or memory keeps its own unit; logic takes its first load's
    def is_anchor(master):
        return not re.match(r"(INV|BUF|NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|FA|HA|TIE)", master) \
            or master.startswith("ICG")
    units = {}
    for name, (master, _) in instances.items():
        if is_anchor(master):
            units[name] = unit_of(name)
    sys.setrecursionlimit(100000)

    def resolve(name, seen):
        if name in units:
            return units[name]
        seen.add(name)
        for net in instances[name][1]:
            for load in loads.get(net, []):
                if load in seen:
                    continue
                unit = resolve(load, seen)
                if unit != "ports":
                    units[name] = unit
                    return unit
        units[name] = "ports"
        return "ports"

    totals = defaultdict(lambda: [0, 0.0])
    for name, (master, _) in instances.items():
        unit = resolve(name, set())
        totals[unit][0] += 1
        totals[unit][1] += cells[master]["area"]
    print(f"{'unit':24s} {'cells':>8s} {'area um2':>10s}")
    for unit in sorted(totals, key=lambda key: -totals[key][1]):
        print(f"{unit:24s} {totals[unit][0]:8d} {totals[unit][1]:10.1f}")
    print(f"{'total':24s} {sum(v[0] for v in totals.values()):8d} {sum(v[1] for v in totals.values()):10.1f}")


if __name__ == "__main__":
    main()

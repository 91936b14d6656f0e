#!/usr/bin/env python3
# Scan chain trace of a placed netlist

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
MODULE = re.compile(r"^module\s+(\w+)(.*?)^endmodule", re.S | re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def bits(text):
    # Nets of a pin connection, most significant first
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def parse(path):
    modules = {}
    with open(path) as handle:
        source = handle.read()
    for name, body in MODULE.findall(source):
        cells = []
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in ("input", "output", "wire", "inout"):
                continue
            cells.append((cell, instance.strip(), {pin: bits(net) for pin, net in PIN.findall(pins)}))

        # An assignment joins a port to the net of another name that drives it, like a wire
        for target, source_net in ASSIGN.findall(body):
            cells.append(("assign", "assign_" + target, {"A": [source_net], "Y": [target]}))
        modules[name] = cells
    return modules


def kind(cell):
    if cell.startswith("SDF"):
        return "flop"
    if cell.startswith("DLL"):
        return "latch"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell == "assign":
        return "buffer"
    return "other"


class Chains:

    def __init__(self, cells):
        self.sinks = {}
        self.cells = cells
        self.outputs = None
        self.latches = set()
        for cell, instance, pins in cells:
            for pin, nets in pins.items():
                for index, net in enumerate(reversed(nets)):
                    self.sinks.setdefault(net, []).append((cell, instance, pin, index))

    def next_stop(self, net):
        # Follow buffers, inverters and lock-up latches from a net to the one scan input or scan output
        # that it reaches. A lock-up latch opens in the clock's low phase, so it adds no shift cycle.
        found = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                found.append(("port", None, int(match.group(1)), inversions))
            for cell, instance, pin, index in self.sinks.get(current, []):
                if kind(cell) == "flop" and pin == "SI":
                    found.append(("flop", instance, None, inversions))
                elif cell == "exc_slice" and pin == "scan_in":
                    found.append(("slice", instance, index, inversions))
                elif kind(cell) in ("buffer", "inverter") and pin == "A":
                    output = self.output_of(instance)
                    frontier.append((output, inversions + (kind(cell) == "inverter")))
                elif kind(cell) == "latch" and pin == "D":
                    self.latches.add(instance)
                    frontier.append((self.output_of(instance), inversions))
        return found

    def output_of(self, instance):
        if self.outputs is None:
            self.outputs = {}
            for cell, name, pins in self.cells:
                if kind(cell) == "flop":
                    self.outputs[name] = pins.get("QN", pins.get("Q", [None]))[0]
                elif kind(cell) in ("buffer", "inverter"):
                    self.outputs[name] = pins.get("Y", [None])[0]
                elif kind(cell) == "latch":
                    self.outputs[name] = pins["Q"][0]
                elif cell == "exc_slice":
                    self.outputs[name] = list(reversed(pins["scan_out"]))
        return self.outputs[instance]

    def trace(self, chain, slice_chains):
        # Returns the length of one chain, its own flops, its inversions and the slice instances it passes
        net = "scan_in[%d]" % chain
        flops = 0
        own = 0
        inversions = 0
        slices = []
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                raise SystemExit("chain %d: %d scan stops after net %s" % (chain, len(stops), net))
            what, instance, index, path_inversions = stops[0]
            inversions += path_inversions
            if what == "port":
                if index != chain:
                    raise SystemExit("chain %d ends at scan_out[%d]" % (chain, index))
                return flops, own, inversions, slices
            if what == "flop":
                flops += 1
                own += 1
                inversions += 1
                net = self.output_of(instance)
                if net is None:
                    raise SystemExit("chain %d: flop %s has no output" % (chain, instance))
            else:
                if slice_chains is None:
                    raise SystemExit("chain %d passes slice %s, and no slice netlist was given" % (chain, instance))
                slice_flops, slice_inversions = slice_chains[index]
                flops += slice_flops
                inversions += slice_inversions
                slices.append("%s[%d]" % (instance, index))
                net = self.output_of(instance)[index]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice-netlist", help="netlist of exc_slice, for a top whose chains pass the slices")
    parser.add_argument("--chains", type=int, default=4)
    args = parser.parse_args()

    slice_chains = None
    if args.slice_netlist:
        slice_module = parse(args.slice_netlist)["exc_slice"]
        slice_trace = Chains(slice_module)
        slice_chains = {}
        for chain in range(args.chains):
            flops, _, inversions, _ = slice_trace.trace(chain, None)
            slice_chains[chain] = (flops, inversions)

    modules = parse(args.netlist)
    if args.top not in modules:
        raise SystemExit("no module %s in %s" % (args.top, args.netlist))
    top = Chains(modules[args.top])
    # Unused spare flip-flops, whose scan input is still on their group's tie net, join no chain
    spares = sum(1 for cell, name, pins in modules[args.top] if kind(cell) == "flop" and name.startswith("spare_")
                 and re.fullmatch(r"spare_\d+_low", (pins.get("SI") or [""])[0]))
    flops_total = sum(1 for cell, _, _ in modules[args.top] if kind(cell) == "flop") - spares
    if spares:
        print("%d unused spare flip-flops of %s left out" % (spares, args.top), file=sys.stderr)
    on_chains = 0
    for chain in range(args.chains):
        latches_before = len(top.latches)
        flops, own, inversions, slices = top.trace(chain, slice_chains)
        on_chains += own
        # One line a chain: number, length, 1 when the output is the inverse of the input, slices passed,
        # lock-up latches passed
        print("chain %d length %d invert %d slices %d latches %d"
              % (chain, flops, inversions % 2, len(slices), len(top.latches) - latches_before))
    if on_chains != flops_total:
        print("flops %d of %d of %s are on the chains" % (on_chains, flops_total, args.top), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Spare cells for a metal-only netlist change

import argparse
import json
import re
import sys

from collections import Counter, defaultdict

SPARE = re.compile(r"^(spare_\d+)_(\w+)$")
SCAN_PINS = ("SE", "SI")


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


def anchors(document, places, nets, chosen):
    # Where each new cell wants to stand: the mean place of the cells on its nets, its chosen neighbours among them
    drivers = {}
    for cell in document["add"]:
        for pin, net in cell["pins"].items():
            drivers.setdefault(net, []).append(cell["name"])
    result = {}
    for cell in document["add"]:
        points = []
        for pin, net in cell["pins"].items():
            if net in ("1'b0", "1'b1", "clk", "scan_en"):
                continue
            for inst, _ in nets.get(net, []):
                if inst in places and not SPARE.match(inst):
                    points.append(places[inst])
            for other in drivers.get(net, []):
                if other != cell["name"] and other in chosen:
                    points.append(places[chosen[other]])
        for change in document["connect"]:
            if change["net"] in cell["pins"].values() and change["inst"] in places:
                points.append(places[change["inst"]])
        if points:
            result[cell["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    return result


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
            candidates = [name for name in free.get(master, []) if name not in taken]
            if cell["name"] in registers_of_document and flop_box:
                x_min, y_min, x_max, y_max = flop_box
                candidates = [name for name in candidates
                              if x_min <= places[name][0] <= x_max and y_min <= places[name][1] <= y_max]
            if not candidates:
                raise SystemExit(f"map_spares: no free spare of {master} is left for {cell['name']}")
            here = wanted.get(cell["name"], middle)
            best = min(candidates, key=lambda name: (distance(places[name], here), name))
            chosen[cell["name"]] = best
            taken.add(best)
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="netlist change of scripts/eco_patch.py, plain names")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the start layout")
    parser.add_argument("--json", required=True, help="the mapping, written")
    parser.add_argument("--tcl", required=True, help="the mapping as a Tcl dict, written")
    parser.add_argument("--report", required=True, help="the mapping as a table, written")
    parser.add_argument("--flop-box", nargs=4, type=float, metavar=("X_MIN", "Y_MIN", "X_MAX", "Y_MAX"),
                        help="box in um that new flip-flops take their spares from")
    options = parser.parse_args()

    with open(options.patch) as stream:
        document = json.load(stream)
    places, masters, nets = read_def(options.layout)
    global nets_of_document, registers_of_document, flop_box
    nets_of_document = nets
    registers_of_document = {entry["name"] for entry in document["registers"]}
    if options.flop_box:
        flop_box = [value * 1000 for value in options.flop_box]
    free, on_net = spare_groups(masters, nets)
    say(f"{sum(len(names) for names in free.values())} free spares in {len({SPARE.match(n).group(1) for names in free.values() for n in names})} groups")

    # Refuse what a metal-only change can't do
    for cell in document["add"]:
        for pin, net in cell["pins"].items():
            if net == "1'b1":
                raise SystemExit(f"map_spares: {cell['name']}/{pin} wants a constant 1, and the spares tie low only")
    chosen = assign(document, places, free)

    # Connections: every pin of a new cell but the spare's clock, and the frozen pins that move
    registers = {entry["name"] for entry in document["registers"]}
    connect = []
    rows = []
    for cell in sorted(document["add"], key=lambda cell: chosen[cell["name"]]):
        spare = chosen[cell["name"]]
        for pin, net in sorted(cell["pins"].items()):
            if cell["name"] in registers and pin in ("CLK", "SE", "SI"):
                continue
            if net == "1'b0":
                continue
            connect.append({"inst": spare, "pin": pin, "net": net})
        x, y = places[spare]
        rows.append((spare, cell["master"], cell["name"], x / 1000, y / 1000))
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
    used = Counter(cell["master"] for cell in document["add"])
    with open(options.report, "w") as stream:
        stream.write("# Spare cells taken by the netlist change, written by revb/map_spares.py; do not edit\n")
        stream.write(f"{'spare':<18} {'master':<24} {'takes the place of':<44} {'x um':>9} {'y um':>8}\n")
        for spare, master, name, x, y in rows:
            stream.write(f"{spare:<18} {master:<24} {name:<44} {x:9.3f} {y:8.3f}\n")
        stream.write("\n# spares used and left by master\n")
        for master in sorted(free):
            stream.write(f"{master:<24} used {used.get(master, 0):3d}  left {len(free[master]) - used.get(master, 0):4d}\n")
        stream.write(f"\n# cells that the change leaves unloaded in place, since none may be removed: {len(document['remove'])}\n")
        for name in sorted(document["remove"]):
            stream.write(f"{name}\n")
    say(f"{len(chosen)} spares taken ({', '.join(f'{m} {c}' for m, c in used.most_common())}), "
        f"{len(connect)} pins to connect, {len(flops)} new flip-flops, {len(document['remove'])} cells left unloaded")
    return 0


def tcl(word):
    return "{" + word + "}"


nets_of_document = {}
registers_of_document = set()
flop_box = None

if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Bump feed points of the top's grid
#
# Usage: scripts/bump_sources.py TOP.def > points.toml
# Writes the [power] sources of signoff/exc_top.toml: each rail's bumps on a 50 um grid, the two rails offset by
# half a pitch both ways, and each bump fed at three points along its net's M9 strap nearest to it. The straps of
# one net repeat every 25.6 um, so that strap is at most 12.8 um from the bump's place on the grid.

import re
import sys

PITCH = 50.0
PAD = 16.0
STRAP_PITCH = 25.6
ALONG = (-PAD * 3 / 8, 0.0, PAD * 3 / 8)
OFFSETS = {"VDD": (PITCH / 2, PITCH / 2), "VSS": (PITCH, PITCH)}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not special:
        sys.exit("bump_sources: the DEF has no special nets")
    straps = {}
    for block in re.split(r"^ *- ", special[0], flags=re.M)[1:]:
        net = block.split()[0]
        for x_start, x_end in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", block):
            if x_start == x_end:
                straps.setdefault(net, set()).add(float(x_start) / units)
    return die, straps


def points(die, straps, net):
    if not straps.get(net):
        sys.exit(f"bump_sources: no vertical M9 strap on {net}")
    x_min, y_min, x_max, y_max = die
    start_x, start_y = OFFSETS[net]
    found = []
    y = y_min + start_y
    while y <= y_max - PAD / 2:
        x = x_min + start_x
        while x <= x_max - PAD / 2:
            strap = min(straps[net], key=lambda position: abs(position - x))
            if abs(strap - x) > STRAP_PITCH / 2:
                sys.exit(f"bump_sources: the {net} bump at ({x}, {y}) has no strap within {STRAP_PITCH / 2} um")
            found += [(strap, y + step) for step in ALONG]
            x += PITCH
        y += PITCH
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__ or "usage: bump_sources.py TOP.def")
    die, straps = read_def(sys.argv[1])
    print("# Bump feed points, written by scripts/bump_sources.py from the top's final DEF")
    for net in ("VDD", "VSS"):
        found = points(die, straps, net)
        print(f"# {net}: {len(found) // len(ALONG)} bumps")
        rows = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in found)
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main()

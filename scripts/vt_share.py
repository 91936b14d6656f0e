#!/usr/bin/env python3
"""Threshold-voltage share of a DEF's logic cells"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"vt_share: no COMPONENTS section in {path}")
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"vt_share: {path} declares {section.group(1)} components and lists {len(masters)}")
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        if PHYSICAL.match(master):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--max", type=float, help="fail above this SLVT share, in percent of the logic cells")
    args = parser.parse_args()
    failed = False
    for path in args.defs:
        counts = count(path)
        total = sum(counts.values())
        if total == 0:
            print(f"vt: {path}: no logic cells")
            failed = True
            continue
        shares = ", ".join(f"{name}VT {100 * value / total:.1f}%" for name, value in
                           (("R", counts["R"]), ("L", counts["L"]), ("SL", counts["SL"])))
        print(f"vt: {path}: {total} logic cells, {shares} ({counts['SL']} SLVT)")
        if args.max is not None and 100 * counts["SL"] / total > args.max:
            print(f"FAIL vt: {path}: SLVT above {args.max:g}% of the logic cells")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_cells.py   Cell counts by unit and threshold flavour
# ------------------------------------------------------------------------------
"""check_cells.py NETLIST [--max-slvt PERCENT]

Counts the cell instances of a flat netlist whose names carry their unit's
instance path (u_gain.u_lane0._12_), by unit and by threshold flavour, and
fails when SLVT cells exceed their share. Macros are counted apart, and taps,
fillers and decaps not at all."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.M)
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=25.0)
    args = parser.parse_args()

    text = open(args.netlist).read()
    units = Counter()
    flavours = Counter()
    macros = Counter()
    for master, name in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        if PHYSICAL.match(master):
            continue
        flavour = KIT_CELL.search(master)
        if flavour is None:
            macros[master] += 1
            continue
        unit = name.split(".")[0] if "." in name else "(top)"
        units[unit] += 1
        flavours[FLAVOURS[flavour.group(1)]] += 1

    cells = sum(units.values())
    if cells == 0:
        sys.exit(f"{args.netlist}: no kit cells found")
    print(f"{'unit':<24}{'cells':>8}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:<24}{count:>8}")
    print(f"{'total':<24}{cells:>8}")
    for master, count in sorted(macros.items()):
        print(f"macro {master:<18}{count:>8}")
    print()
    for flavour in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavours[flavour] / cells
        print(f"{flavour:<24}{flavours[flavour]:>8}{share:>8.1f} %")
    slvt = 100.0 * flavours["SLVT"] / cells
    if slvt > args.max_slvt:
        print(f"FAIL: SLVT is {slvt:.1f} % of the cells, above {args.max_slvt:.0f} %")
        sys.exit(1)


if __name__ == "__main__":
    main()

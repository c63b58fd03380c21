#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bump_sources.py   Sign-off feed points of the supply bumps
# ------------------------------------------------------------------------------
"""bump_sources.py DEF

Prints the [power] sources of the top for signoff/fkns.toml: for every bump,
one point on M9 at the middle of each of its seven fingers, where the bump
contacts them, as flow/lib/bumps.tcl lays them out from the DEF's die area."""

import re
import sys
from pathlib import Path

PITCH_UM = 50.0
SIZE_UM = 20.0
FINGER_UM = 2.0
SLOT_UM = 1.0


def main():
    text = Path(sys.argv[1]).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in
                      re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    columns = int((x1 - x0) // PITCH_UM)
    rows = int((y1 - y0) // PITCH_UM)
    first_x = (x0 + x1) / 2 - (columns - 1) * PITCH_UM / 2
    first_y = (y0 + y1) / 2 - (rows - 1) * PITCH_UM / 2
    points = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            net = "VSS" if (column + row) % 2 else "VDD"
            x = first_x + column * PITCH_UM
            y = first_y + row * PITCH_UM
            left = x - SIZE_UM / 2
            while left + FINGER_UM <= x + SIZE_UM / 2 + 1e-6:
                points[net].append((left + FINGER_UM / 2, y))
                left += FINGER_UM + SLOT_UM
    print(f"# {columns} x {rows} bumps of seven fingers, written by scripts/bump_sources.py from the top's DEF")
    for net, centres in points.items():
        print(f"sources.{net} = [")
        for x, y in centres:
            print(f'  ["M9", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()

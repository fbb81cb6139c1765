#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py : supply feed points on M9 under the bump pads
# ==============================================================================
"""Print the [power] sources of the sign-off configuration for a DEF.

Usage: bump_sources.py DEF --columns N [--first-column X]

The bumps are the chip's, on a pitch of 21.6 um in x and 38 um in y. They
stand in three rows, the last 20.64 um from the north edge of the die
outline in the DEF, and in N columns from X, or centred on the width
where no X is given. VDD and VSS alternate along each row and from row to
row, VDD where the sum of row and column index is even. Each bump is a
16 um square pad, which may overhang a side edge; every M9 strap of its
rail that lies wholly under the pad, inside the die, is fed at five points
along it.
"""

import argparse
import re
import sys

COLUMN_PITCH_UM = 21.6
ROW_PITCH_UM = 38.0
ROWS = 3
NORTH_MARGIN_UM = 20.64
PAD_UM = 16.0
ALONG_UM = (-7.0, -3.5, 0.0, 3.5, 7.0)


def die_outline(def_path):
    """Width and height of the die in um."""
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                low_x, low_y, high_x, high_y = (int(value) for value in found.groups())
                if low_x or low_y:
                    sys.exit(f"bump_sources: the die of {def_path} starts at ({low_x}, {low_y}), not at the origin")
                return high_x / units, high_y / units
    sys.exit(f"bump_sources: no DIEAREA in {def_path}")


def m9_straps(def_path):
    """Centre x of each vertical M9 strap, by supply net, in um."""
    straps = {"VDD": set(), "VSS": set()}
    units = 1000.0
    net = None
    inside = False
    stripe = re.compile(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)")
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
                continue
            found = stripe.search(line)
            if found and net in straps and found.group(1) != "0" and found.group(2) == found.group(3):
                straps[net].add(int(found.group(2)) / units)
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--first-column", type=float)
    arguments = parser.parse_args()
    width, height = die_outline(arguments.def_path)
    span = COLUMN_PITCH_UM * (arguments.columns - 1)
    first = (width - span) / 2 if arguments.first_column is None else arguments.first_column
    columns = [round(first + COLUMN_PITCH_UM * column, 3) for column in range(arguments.columns)]
    rows = [round(height - NORTH_MARGIN_UM - ROW_PITCH_UM * (ROWS - 1 - row), 3) for row in range(ROWS)]
    if rows[0] - PAD_UM / 2 < 0:
        sys.exit(f"bump_sources: a die {height} um high holds no {ROWS} rows of pads")
    straps = m9_straps(arguments.def_path)
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit("bump_sources: no vertical M9 straps of VDD and VSS in the DEF")
    points = {"VDD": [], "VSS": []}
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            under = sorted(s for s in straps[rail]
                           if abs(s - x) <= PAD_UM / 2 - 1.0 and 1.0 <= s <= width - 1.0)
            if not under:
                sys.exit(f"bump_sources: the {rail} bump at ({x:.1f}, {y:.1f}) covers no {rail} strap")
            for strap in under:
                points[rail].extend((strap, y + along) for along in ALONG_UM)
    for rail in ("VDD", "VSS"):
        print(f"sources.{rail} = [")
        for start in range(0, len(points[rail]), 5):
            row = points[rail][start:start + 5]
            print("    " + ", ".join(f'["M9", {x:.3f}, {y:.1f}]' for x, y in row) + ",")
        print("]")


if __name__ == "__main__":
    main()

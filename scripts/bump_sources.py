#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py : supply feed points on M9 under the bump pads
# ==============================================================================
"""Print the [power] sources of the sign-off configuration for a DEF.

Usage: bump_sources.py DEF

The chip's bumps stand on a grid of 21.6 um columns and 38 um rows whose
first site lies 10.5 um east and 20 um north of the macro's southwest
corner. Every site whose pad lies inside the die outline of the DEF is a
bump, VDD and VSS alternating along each row and from row to row, so the
three-lane outline holds three rows of eight. Each bump is a square pad;
every M9 strap of its rail that lies wholly under the pad is fed at five
points along it.
"""

import re
import sys

FIRST_COLUMN_UM = 10.5
FIRST_ROW_UM = 20.0
COLUMN_PITCH_UM = 21.6
ROW_PITCH_UM = 38.0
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


def sites(first, pitch, extent):
    """Centres of the sites along one side whose pads lie inside the die."""
    found = []
    centre = first
    while centre + PAD_UM / 2 <= extent:
        found.append(round(centre, 3))
        centre += pitch
    return found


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
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    width, height = die_outline(sys.argv[1])
    columns = sites(FIRST_COLUMN_UM, COLUMN_PITCH_UM, width)
    rows = sites(FIRST_ROW_UM, ROW_PITCH_UM, height)
    if not columns or not rows:
        sys.exit(f"bump_sources: no bump site fits the die of {width} x {height} um")
    straps = m9_straps(sys.argv[1])
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit("bump_sources: no vertical M9 straps of VDD and VSS in the DEF")
    points = {"VDD": [], "VSS": []}
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            under = sorted(s for s in straps[rail] if abs(s - x) <= PAD_UM / 2 - 1.0)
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

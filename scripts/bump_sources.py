#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py : supply feed points on M9 under the bump pads
# ==============================================================================
"""Print the [power] sources of the sign-off configuration for a DEF.

Usage: bump_sources.py DEF

The bumps stand in three rows and eight columns, VDD and VSS alternating
along each row and from row to row. Each bump is a square pad; every M9 strap
of its rail that lies wholly under the pad is fed at five points along it.
"""

import re
import sys

ROWS_UM = (20.0, 58.0, 96.0)
COLUMNS_UM = tuple(10.5 + 21.6 * column for column in range(8))
PAD_UM = 16.0
ALONG_UM = (-7.0, -3.5, 0.0, 3.5, 7.0)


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
    straps = m9_straps(sys.argv[1])
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit("bump_sources: no vertical M9 straps of VDD and VSS in the DEF")
    points = {"VDD": [], "VSS": []}
    for row, y in enumerate(ROWS_UM):
        for column, x in enumerate(COLUMNS_UM):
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

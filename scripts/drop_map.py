#!/usr/bin/env python3
# ==============================================================================
# drop_map.py : picture of the static drop of both rails
# ==============================================================================
"""Draw sign-off's static drop of VDD and VSS side by side as a PNG.

Usage: drop_map.py IR_FOLDER CONFIG.toml OUTPUT.png [--limit PCT] [--um-per-pixel UM]
                   [--zoom N] [--cells REGEX]

IR_FOLDER is the ir/ folder of a sign-off run (VDD.voltage.csv and
VSS.voltage.csv), and CONFIG the sign-off configuration whose [power]
sources fed it. Each square of the map (--um-per-pixel a side, drawn
--zoom pixels wide) shows the worst drop of the pins inside it, from dark
blue at no drop through green and yellow to red at the limit, and white
over the limit. The feed points are black, and a scale from 0 to
the limit runs along the bottom. The worst pin of each rail is printed,
and the worst pin of the instances that --cells matches. Needs the klayout
module for the PNG.
"""

import argparse
import csv
import re
import sys
import tomllib

import klayout.lay as lay

SUPPLY_V = 0.7
RAILS = ("VDD", "VSS")
GAP_PIXELS = 12
SCALE_PIXELS = 10
BANK_REACH = 2


def read_drop(path, rail):
    """Pin places and drop in mV."""
    pins = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        sys.exit(f"drop_map: cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, [])
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: {path} is not a voltage table")
        for row in rows:
            volts = float(row[5])
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            pins.append((float(row[3]), float(row[4]), drop * 1e3, row[0].replace("\\", "")))
    if not pins:
        sys.exit(f"drop_map: {path} holds no pins")
    return pins


def colour(fraction):
    """Blue, green, yellow, red for 0 to 1, white beyond."""
    if fraction > 1.0:
        return 0xFFFFFFFF
    stops = [(0.0, (20, 20, 110)), (0.35, (0, 150, 200)), (0.6, (40, 190, 60)), (0.8, (240, 220, 0)),
             (1.0, (220, 20, 20))]
    for (low, start), (high, end) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(start, end))
            return 0xFF000000 | red << 16 | green << 8 | blue
    return 0xFFDC1414


def report(rail, what, pins):
    x, y, drop, name = max(pins, key=lambda pin: pin[2])
    print(f"drop_map: {rail} {what}: {drop:.2f} mV, {drop / (SUPPLY_V * 10):.2f}% of the supply, "
          f"at {name} ({x:.3f}, {y:.3f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_folder")
    parser.add_argument("config")
    parser.add_argument("output")
    parser.add_argument("--limit", type=float, default=2.5, help="drop limit in percent of the supply")
    parser.add_argument("--um-per-pixel", type=float, default=1.0, help="side of a square of the map")
    parser.add_argument("--zoom", type=int, default=3, help="pixels a side for each step of the map")
    parser.add_argument("--cells", help="instance names whose worst pin is printed too")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    limit_mv = args.limit / 100.0 * SUPPLY_V * 1e3
    maps = {rail: read_drop(f"{args.ir_folder}/{rail}.voltage.csv", rail) for rail in RAILS}
    width_um = max(pin[0] for pins in maps.values() for pin in pins)
    height_um = max(pin[1] for pins in maps.values() for pin in pins)
    step = args.um_per_pixel
    zoom = args.zoom
    columns = (int(width_um / step) + 1) * zoom
    rows = (int(height_um / step) + 1) * zoom

    image = lay.PixelBuffer(2 * columns + GAP_PIXELS, rows + 2 * SCALE_PIXELS)
    image.fill(0xFF808080)
    for panel, rail in enumerate(RAILS):
        worst = {}
        for x, y, drop, name in maps[rail]:
            # a bank has one supply node, drawn larger to show
            reach = BANK_REACH if name.endswith(".u_macro") else 0
            for dx in range(-reach, reach + 1):
                for dy in range(-reach, reach + 1):
                    cell = (int(x / step) + dx, int(y / step) + dy)
                    worst[cell] = max(worst.get(cell, 0.0), drop)
        left = panel * (columns + GAP_PIXELS)
        for (column, row), drop in worst.items():
            if not (0 <= column * zoom < columns and 0 <= row * zoom < rows):
                continue
            for dx in range(zoom):
                for dy in range(zoom):
                    image.set_pixel(left + column * zoom + dx, rows - 1 - row * zoom - dy, colour(drop / limit_mv))
        for _, x, y in sources.get(rail, []):
            column, row = int(x / step * zoom), int(y / step * zoom)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    if 0 <= column + dx < columns and 0 <= row + dy < rows:
                        image.set_pixel(left + column + dx, rows - 1 - row - dy, 0xFF000000)
        report(rail, "worst", maps[rail])
        if args.cells:
            matching = [pin for pin in maps[rail] if re.match(args.cells, pin[3])]
            if not matching:
                sys.exit(f"drop_map: no {rail} pin of an instance matching {args.cells}")
            report(rail, f"worst of {args.cells}", matching)

    # scale from 0 to the limit
    for column in range(2 * columns + GAP_PIXELS):
        tint = colour(column / (2 * columns + GAP_PIXELS - 1))
        for row in range(rows + SCALE_PIXELS, rows + 2 * SCALE_PIXELS):
            image.set_pixel(column, row, tint)
    image.write_png(args.output)
    print(f"drop_map: {args.output}, {step} um a square, scale 0 to {args.limit}%")


if __name__ == "__main__":
    main()

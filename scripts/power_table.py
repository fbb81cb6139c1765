#!/usr/bin/env python3
# ==============================================================================
# power_table.py : unit power table of the breakdown for a run record
# ==============================================================================

import csv
import sys

WORKLOADS = [("pattern", "full", "quarter"),
             ("NRZ", "random_full", "random_quarter"),
             ("PAM4", "random_pam4_full", "random_pam4_quarter")]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_table.py BREAKDOWN_CSV")
    rows = {}
    units = []
    with open(sys.argv[1], newline="") as handle:
        for row in csv.DictReader(handle):
            key = (row["phase"], row["unit"])
            rows[key] = float(row["total_mW"])
            if row["unit"] not in units:
                units.append(row["unit"])
    for _, full, quarter in WORKLOADS:
        for unit in units:
            if (full, unit) not in rows or (quarter, unit) not in rows:
                sys.exit(f"power_table: no {full} or {quarter} figure for {unit}")

    widths = [24] + [12, 8, 6] * len(WORKLOADS)
    rule = " ".join("=" * width for width in widths)
    head = ["Unit"]
    for name, _, _ in WORKLOADS:
        head += [f"{name} full", "quarter", "ratio"]
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for unit in units:
        cells = [unit]
        for _, full, quarter in WORKLOADS:
            full_mw = rows[(full, unit)]
            quarter_mw = rows[(quarter, unit)]
            ratio = f"{100.0 * quarter_mw / full_mw:.0f}%" if full_mw > 0.001 else "-"
            cells += [f"{full_mw:.3f}", f"{quarter_mw:.3f}", ratio]
        print(" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

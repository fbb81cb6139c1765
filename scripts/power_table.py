#!/usr/bin/env python3
# ==============================================================================
# power_table.py : unit power table of the breakdown for a run record
# ==============================================================================

import csv
import sys

WORKLOADS = [("pattern", "full", "quarter"),
             ("NRZ", "random_full", "random_quarter"),
             ("PAM4", "random_pam4_full", "random_pam4_quarter")]


def read_breakdown(path):
    rows = {}
    units = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            rows[(row["phase"], row["unit"])] = float(row["total_mW"])
            if row["unit"] not in units:
                units.append(row["unit"])
    return rows, units


def compare(before_path, after_path, labels, names):
    before, _ = read_breakdown(before_path)
    after, units = read_breakdown(after_path)
    chosen = [workload for workload in WORKLOADS if workload[0] in names]
    if len(chosen) != len(names):
        sys.exit(f"power_table: workloads are {', '.join(name for name, _, _ in WORKLOADS)}")
    phases = [phase for _, full, quarter in chosen for phase in (full, quarter)]
    for unit in units:
        for phase in phases:
            if (phase, unit) not in before or (phase, unit) not in after:
                sys.exit(f"power_table: no {phase} figure for {unit} in both files")
    column = max([9] + [len(f"{name} full") for name, _, _ in chosen])
    widths = [24] + [column] * (2 * len(phases))
    rule = " ".join("=" * width for width in widths)
    print(rule)
    head = ["Unit"]
    for name, _, _ in chosen:
        head += [f"{name} full", "", "quarter", ""]
    print(" ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(" ".join(text.ljust(width) for text, width in zip([""] + labels * len(phases), widths)).rstrip())
    print(rule)
    for unit in units:
        cells = [unit]
        for phase in phases:
            cells += [f"{before[(phase, unit)]:.3f}", f"{after[(phase, unit)]:.3f}"]
        print(" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)


def main():
    if len(sys.argv) >= 6 and sys.argv[1] == "--compare":
        compare(sys.argv[2], sys.argv[3], sys.argv[4:6], sys.argv[6:] or ["NRZ", "PAM4"])
        return
    if len(sys.argv) != 2:
        sys.exit("usage: power_table.py BREAKDOWN_CSV | --compare BEFORE_CSV AFTER_CSV BEFORE_LABEL AFTER_LABEL [WORKLOAD...]")
    rows, units = read_breakdown(sys.argv[1])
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

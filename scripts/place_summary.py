#!/usr/bin/env python3
# ==============================================================================
# place_summary.py : cells by unit and worst setup paths after placement
# ==============================================================================
"""Summarize the placement reports: cells and area by unit, Vt share, worst
setup paths with their units and logic depth, grouped by unit pair.

Usage: place_summary.py REPORT_DIR TAG [RTL_DIR]

The reports are TAG_cells.tsv, TAG_paths.json and TAG.log in REPORT_DIR. The
level's clk_smp period is taken from JDE_SMP_PERIOD_PS, in ps.
"""

import collections
import csv
import json
import os
import pathlib
import re
import sys

LAYOUT_PREFIXES = ("input", "output", "place", "rebuffer", "split", "clone", "wire",
                   "hold", "TAP_", "PHY_", "tie", "clkbuf", "clkload", "cts", "delay", "gate")


def instance_modules(rtl_dir):
    """Map each instance name of the RTL to the module it instantiates."""
    pattern = re.compile(r"\b(jde_\w+|fakeregfile_\w+|ICG\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    modules = {}
    for path in sorted(pathlib.Path(rtl_dir).glob("*.v*")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for module, instance in pattern.findall(text):
            if not instance.startswith("jde_") and instance not in ("module",):
                modules[instance] = module
    return modules


def split_name(name):
    """Hierarchy levels of a flat instance name, without escapes."""
    return name.replace("\\", "").split(".")


def unit_of(name):
    """The unit an instance belongs to: its first one or two levels."""
    levels = split_name(name)
    if len(levels) == 1:
        return "(layout)" if levels[0].startswith(LAYOUT_PREFIXES) else "(top)"
    if levels[0].startswith("g_"):
        return ".".join(levels[:2])
    return levels[0]


def module_path(name, modules):
    """Modules from the top down to the instance, generate blocks left out."""
    levels = split_name(name)[:-1]
    found = [modules[level] for level in levels if level in modules]
    return "/".join(["top"] + found)


def lane_free(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def is_logic(cell):
    return not re.match(r"(BUF|INV|HB)", cell)


def main():
    try:
        period_ps = float(os.environ["JDE_SMP_PERIOD_PS"])
    except (KeyError, ValueError):
        sys.exit("place_summary: JDE_SMP_PERIOD_PS gives no clk_smp period")
    report_dir = pathlib.Path(sys.argv[1])
    tag = sys.argv[2]
    rtl_dir = pathlib.Path(sys.argv[3]) if len(sys.argv) > 3 else pathlib.Path(__file__).resolve().parents[1] / "rtl"
    modules = instance_modules(rtl_dir)

    # Cells
    units = collections.defaultdict(lambda: [0, 0.0, 0])
    totals = collections.Counter()
    with open(report_dir / f"{tag}_cells.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            master, kind, area = row["master"], row["class"], float(row["area_um2"])
            if kind.startswith("BLOCK"):
                totals["macros"] += 1
                totals["macro_area"] += area
                continue
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                totals["taps"] += 1
                totals["tap_area"] += area
                continue
            unit = unit_of(row["name"])
            flop = master.startswith(("DFF", "SDF", "DHL", "DLL"))
            units[unit][0] += 1
            units[unit][1] += area
            units[unit][2] += flop
            totals["cells"] += 1
            totals["area"] += area
            totals["flops"] += flop
            totals["slvt"] += master.endswith("_SL")
            totals["gates"] += master.startswith("ICG")

    print(f"standard cells {totals['cells']}  area {totals['area']:.1f} um2  "
          f"flops {totals['flops']}  clock gates {totals['gates']}  "
          f"SLVT {100.0 * totals['slvt'] / max(totals['cells'], 1):.1f}%")
    print(f"taps {totals['taps']} ({totals['tap_area']:.1f} um2)  "
          f"macros {totals['macros']} ({totals['macro_area']:.1f} um2)")
    print()
    print(f"{'unit':34} {'module':22} {'cells':>7} {'area um2':>9} {'flops':>6}")
    for unit in sorted(units, key=lambda u: -units[u][0]):
        cells, area, flops = units[unit]
        module = modules.get(re.sub(r"\[\d+\]$", "", unit.split(".")[-1]), "")
        print(f"{unit:34} {module:22} {cells:7d} {area:9.1f} {flops:6d}")

    # Setup
    log = (report_dir / f"{tag}.log").read_text()
    for label in ("worst slack max", "tns max"):
        match = re.search(label + r" (\S+)", log)
        if match is None:
            sys.exit(f"place_summary: no '{label}' line in {tag}.log")
        print(f"\n{label}: {match.group(1)} ps", end="")
    print()

    checks = json.loads((report_dir / f"{tag}_paths.json").read_text())["checks"]
    rows = []
    for check in checks:
        if check.get("path_type") != "max":
            continue
        path = check["source_path"]
        instances = []
        for point in path:
            if point["instance"] and (not instances or instances[-1][0] != point["instance"]):
                instances.append((point["instance"], point["cell"]))
        inner = instances[1:-1]
        rows.append(dict(
            slack=check["slack"] * 1e12,
            group=check["path_group"],
            start=check["startpoint"], end=check["endpoint"],
            start_unit=unit_of(check["startpoint"].split("/")[0]),
            end_unit=unit_of(check["endpoint"].split("/")[0]),
            start_module=module_path(check["startpoint"].split("/")[0], modules),
            end_module=module_path(check["endpoint"].split("/")[0], modules),
            stages=len(inner), logic=sum(is_logic(cell) for _, cell in inner)))

    failing = [row for row in rows if row["slack"] < 0]
    print(f"\nendpoints read {len(rows)}, failing {len(failing)}; "
          f"worst {min((r['slack'] for r in rows), default=0):.1f} ps "
          f"({100.0 * min((r['slack'] for r in rows), default=0) / period_ps:.1f}% of the {period_ps:g} ps period)")

    print("\nfailing endpoints by unit pair (lanes folded):")
    pairs = collections.defaultdict(list)
    for row in failing:
        pairs[(lane_free(row["start_unit"]), lane_free(row["end_unit"]))].append(row)
    print(f"{'from':30} {'to':30} {'ends':>5} {'worst ps':>9} {'stages':>7} {'logic':>6}")
    for (start, end), group in sorted(pairs.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(group, key=lambda r: r["slack"])
        print(f"{start:30} {end:30} {len(group):5d} {worst['slack']:9.1f} {worst['stages']:7d} {worst['logic']:6d}")

    print("\nworst 25 paths:")
    for row in sorted(rows, key=lambda r: r["slack"])[:25]:
        print(f"{row['slack']:8.1f}  depth {row['stages']:2d} ({row['logic']:2d} logic)  "
              f"{row['start']}  ->  {row['end']}")
        print(f"{'':10}{row['start_module']}  ->  {row['end_module']}")


if __name__ == "__main__":
    main()

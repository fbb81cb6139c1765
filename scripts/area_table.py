#!/usr/bin/env python3
# ==============================================================================
# area_table.py : standard-cell area of every flow stage in one table
# ==============================================================================
"""Usage: area_table.py DIR [--against BASE_DIR]

DIR holds area_STAGE.csv of every stage, as area_breakdown.tcl writes them.
With --against, the growth from BASE_DIR to DIR follows the tables.
"""

import argparse
import collections
import csv
import pathlib
import sys

STAGES = [
    ("1_synth", "synth"),
    ("3_place", "place"),
    ("4_cts", "cts"),
    ("5_1_grt", "grt"),
    ("5_route", "route"),
    ("6_1_fill", "eco"),
    ("6_final", "final"),
]

KINDS = [
    "sequential", "clock gates", "synthesized logic", "scan swap", "resizing",
    "repair buffers", "remapped logic", "tie copies", "port buffers", "hold buffers",
    "clock tree", "scan enable tree", "taps and endcaps",
]
DELTA_KINDS = {"scan swap", "resizing"}
TOTALS = ["standard cells", "macros", "fillers", "design area", "core area", "utilization"]


def fail(message):
    sys.exit(f"area_table: FAIL {message}")


def read_stage(path):
    if not path.is_file():
        fail(f"{path} is missing")
    area = {}
    cells = {}
    macros = collections.Counter()
    removed = collections.Counter()
    totals = {}
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        record, unit, kind = row["record"], row["unit"], row["kind"]
        if record == "area":
            if kind not in KINDS:
                fail(f"{path}: unknown kind {kind}")
            area[unit, kind] = float(row["value"])
            cells[unit, kind] = int(row["cells"])
        elif record == "macros":
            macros[unit] = int(row["cells"])
        elif record == "removed":
            removed[unit] = int(row["cells"])
        elif record == "total":
            value = float(row["value"]) if row["value"] else None
            totals[kind] = (int(row["cells"]) if row["cells"] else None, value)
        else:
            fail(f"{path}: unknown record {record}")
    missing = [name for name in TOTALS if name not in totals]
    if missing:
        fail(f"{path}: no total for {', '.join(missing)}")
    if not area:
        fail(f"{path}: no area rows")
    return {"area": area, "cells": cells, "macros": macros, "removed": removed, "totals": totals}


def read_build(folder):
    folder = pathlib.Path(folder)
    return {stage: read_stage(folder / f"area_{stage}.csv") for stage, _ in STAGES}


def units_of(*builds):
    order = []
    for build in builds:
        for data in build.values():
            for unit, _ in data["area"]:
                if unit not in order:
                    order.append(unit)
    return order


def rst(header, rows, left=2):
    """Simple reStructuredText table, text columns left and numbers right."""
    table = [header] + rows
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column < left else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    lines = [rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def number(value, signed=False):
    if value is None:
        return "-"
    text = f"{value:+.1f}" if signed else f"{value:.1f}"
    return "0.0" if text in ("-0.0", "+0.0") else text


def unit_area(data, unit):
    return sum(value for (name, _), value in data["area"].items() if name == unit)


def kind_area(data, kind):
    return sum(value for (_, name), value in data["area"].items() if name == kind)


def unit_cells(data, unit):
    return sum(count for (name, kind), count in data["cells"].items() if name == unit and kind not in DELTA_KINDS)


def kind_cells(data, kind):
    return sum(count for (_, name), count in data["cells"].items() if name == kind)


def stage_labels():
    return [label for _, label in STAGES]


def tables(build, units):
    out = []
    stages = [stage for stage, _ in STAGES]

    out.append("Area by unit and kind (um2). Scan swap and resizing give only the area added to")
    out.append("synthesized cells, whose synthesized area stays with their kind. Cells that the")
    out.append("layout inserted count at the size they have at each stage.")
    out.append("")
    rows = []
    for unit in units:
        for kind in KINDS:
            values = [build[stage]["area"].get((unit, kind)) for stage in stages]
            if any(value is not None for value in values):
                rows.append([unit, kind] + [number(value or 0.0, kind in DELTA_KINDS) for value in values])
        rows.append([unit, "(all)"] + [number(unit_area(build[stage], unit)) for stage in stages])
    out.append(rst(["Unit", "Kind"] + stage_labels(), rows))
    out.append("")

    out.append("Area (um2) and cells by unit.")
    out.append("")
    rows = []
    for unit in units:
        macros = max(build[stage]["macros"][unit] for stage in stages)
        name = f"{unit} (+{macros} macros)" if macros else unit
        rows.append([name] + [number(unit_area(build[stage], unit)) for stage in stages]
                    + [unit_cells(build[stage], unit) for stage in ("1_synth", "6_final")])
    rows.append(["standard cells"] + [number(build[stage]["totals"]["standard cells"][1]) for stage in stages]
                + [build[stage]["totals"]["standard cells"][0] for stage in ("1_synth", "6_final")])
    out.append(rst(["Unit"] + stage_labels() + ["cells synth", "cells final"], rows, left=1))
    out.append("")

    out.append("Area (um2) and cells by kind. For scan swap and resizing the cells are those changed.")
    out.append("")
    rows = []
    for kind in KINDS:
        values = [kind_area(build[stage], kind) for stage in stages]
        if any(build[stage]["cells"].get((unit, kind)) is not None for stage in stages for unit in units):
            rows.append([kind] + [number(value, kind in DELTA_KINDS) for value in values]
                        + [kind_cells(build[stage], kind) for stage in ("1_synth", "6_final")])
    for name in ("standard cells", "macros"):
        rows.append([name] + [number(build[stage]["totals"][name][1]) for stage in stages]
                    + [build[stage]["totals"][name][0] for stage in ("1_synth", "6_final")])
    for name, label in (("design area", "design area"), ("core area", "core area"), ("utilization", "utilization %")):
        rows.append([label] + [number(build[stage]["totals"][name][1] or None) for stage in stages] + ["", ""])
    out.append(rst(["Kind"] + stage_labels() + ["cells synth", "cells final"], rows, left=1))
    out.append("")

    out.append("Growth of each kind from one stage to the next (um2).")
    out.append("")
    steps = list(zip(STAGES, STAGES[1:]))
    rows = []
    for kind in KINDS:
        values = [kind_area(build[after], kind) - kind_area(build[before], kind) for (before, _), (after, _) in steps]
        if any(abs(value) >= 0.05 for value in values):
            rows.append([kind] + [number(value, True) for value in values])
    rows.append(["standard cells"] + [number(build[after]["totals"]["standard cells"][1]
                                             - build[before]["totals"]["standard cells"][1], True)
                                      for (before, _), (after, _) in steps])
    out.append(rst(["Kind"] + [f"{a}>{b}" for (_, a), (_, b) in steps], rows, left=1))
    out.append("")

    removed = [sum(build[stage]["removed"].values()) for stage in stages]
    out.append("Synthesized cells no longer in the layout: "
               + ", ".join(f"{label} {count}" for label, count in zip(stage_labels(), removed)) + ".")
    return out


def growth(build, base, units):
    out = []
    stages = [stage for stage, _ in STAGES]
    out.append("Growth against the base layout (um2).")
    out.append("")
    rows = []
    for unit in units:
        rows.append([unit] + [number(unit_area(build[stage], unit) - unit_area(base[stage], unit), True)
                              for stage in stages])
    for kind in KINDS:
        values = [kind_area(build[stage], kind) - kind_area(base[stage], kind) for stage in stages]
        if any(abs(value) >= 0.05 for value in values):
            rows.append([kind] + [number(value, True) for value in values])
    rows.append(["standard cells"] + [number(build[stage]["totals"]["standard cells"][1]
                                             - base[stage]["totals"]["standard cells"][1], True)
                                      for stage in stages])
    out.append(rst(["Unit or kind"] + stage_labels(), rows, left=1))
    out.append("")

    out.append("Growth of the clock tree to global route step against the base layout (um2).")
    out.append("")
    rows = []
    for kind in KINDS:
        step = kind_area(build["5_1_grt"], kind) - kind_area(build["4_cts"], kind)
        base_step = kind_area(base["5_1_grt"], kind) - kind_area(base["4_cts"], kind)
        if abs(step) >= 0.05 or abs(base_step) >= 0.05:
            rows.append([kind, number(base_step, True), number(step, True), number(step - base_step, True)])
    out.append(rst(["Kind", "base", "this", "difference"], rows, left=1))
    out.append("")

    out.append("Hold buffers by unit against the base layout (um2, final stage).")
    out.append("")
    rows = []
    for unit in units:
        before = base["6_final"]["area"].get((unit, "hold buffers"), 0.0)
        after = build["6_final"]["area"].get((unit, "hold buffers"), 0.0)
        rows.append([unit, number(before), number(after), number(after - before, True)])
    out.append(rst(["Unit", "base", "this", "difference"], rows, left=1))
    return out


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of every flow stage in one table.")
    parser.add_argument("folder")
    parser.add_argument("--against")
    args = parser.parse_args()

    build = read_build(args.folder)
    base = read_build(args.against) if args.against else None
    units = units_of(build, base) if base else units_of(build)

    lines = [f"Standard-cell area by flow stage, from {pathlib.Path(args.folder).resolve()}", ""]
    lines += tables(build, units)
    if base:
        lines += ["", f"Base layout: {pathlib.Path(args.against).resolve()}", ""]
        lines += growth(build, base, units)
    print("\n".join(lines))


if __name__ == "__main__":
    main()

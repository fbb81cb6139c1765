#!/usr/bin/env python3
# ==============================================================================
# power_by_unit.py : sign-off power of each unit from instances.tsv
# ==============================================================================
"""Sum the instance power of sign-off's power/instances.tsv by unit.

Usage: power_by_unit.py INSTANCES.tsv [INSTANCES.tsv ...]

Each file gives one column, in mW. Instances are assigned by the name
that the flow leaves them, so clock buffers, repair buffers and the cells
that synthesis left unnamed stand in rows of their own.
"""

import re
import sys

ROWS = [
    ("bank macros", r"g_lane\[\d+\]\.u_(pattern|hist)_bank\.u_ram\.u_macro$"),
    ("lane interpolators", r"g_lane\[\d+\]\.u_interp\."),
    ("lane TIE units", r"g_lane\[\d+\]\.u_tie\."),
    ("lane bank logic", r"g_lane\[\d+\]\.u_(pattern|hist)_bank\."),
    ("lane, other", r"g_lane\[\d+\]\."),
    ("detector", r"u_detect\."),
    ("timing unit", r"u_timing\."),
    ("stream", r"u_stream\."),
    ("fit sequencer", r"u_fit\."),
    ("registers", r"u_regs\."),
    ("ring node", r"u_ring\."),
    ("first-level clock gates", r"(g_gate\[\d+\]\.|u_gate_)"),
    ("clock tree buffers", r"clk(buf|load)"),
    ("repair and port buffers", r"(rebuffer|remap|hold|input|output|load_slew|split|wire|max_length)\d+"),
    ("unnamed synthesis cells", r"_\d+_$"),
    ("fill, taps, spares", r"(FILLER|TAP|PHY|spare)"),
    ("other", r""),
]


def read(path):
    sums = dict.fromkeys((name for name, _ in ROWS), 0.0)
    patterns = [(name, re.compile(pattern)) for name, pattern in ROWS]
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"power_by_unit: cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            sys.exit(f"power_by_unit: {path} is not an instance table")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[total])
            except (IndexError, ValueError):
                sys.exit(f"power_by_unit: {path}, line {number}: no power")
            name = fields[0]
            for row, pattern in patterns:
                if pattern.match(name):
                    sums[row] += watts * 1e3
                    break
    return sums


def main():
    paths = sys.argv[1:]
    if not paths:
        sys.exit(__doc__)
    columns = [read(path) for path in paths]
    width = max(len(name) for name, _ in ROWS)
    for number, path in enumerate(paths):
        print(f"[{number}] {path}")
    print(f"{'unit':<{width}}" + "".join(f"{f'[{n}] mW':>12}" for n in range(len(paths))))
    for name, _ in ROWS:
        print(f"{name:<{width}}" + "".join(f"{column[name]:12.3f}" for column in columns))
    cells = [sum(value for key, value in column.items() if key != "bank macros") for column in columns]
    print(f"{'standard cells':<{width}}" + "".join(f"{value:12.3f}" for value in cells))
    print(f"{'total':<{width}}" + "".join(f"{sum(column.values()):12.3f}" for column in columns))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# power_window.py : SAIF of one phase from two dumps of the same run
# ==============================================================================
"""Verilator's SAIF counts every net from time 0. Two dumps of the same run,
one ending at the phase's start and one at its end, give the phase as their
difference. Both must list the same nets in the same order, end at the given
times, and no count may fall; the times of each net must fill the phase."""

import argparse
import re
import sys

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
NET = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")


def fail(message):
    print(f"power_window: FAIL {message}")
    sys.exit(1)


def read(path, end_ns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    head = "\n".join(lines[:20])
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration or scale.group(2) not in UNITS:
        fail(f"{path} has no TIMESCALE or DURATION")
    tick_ps = int(scale.group(1)) * UNITS[scale.group(2)]
    ticks = int(duration.group(1))
    # The dump ends within a step of the time asked for.
    if abs(ticks - end_ns * 1e3 / tick_ps) > 1:
        fail(f"{path} ends at {ticks} ticks of {tick_ps:g} ps, not at {end_ns} ns")
    return lines, tick_ps, ticks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_saif", help="dump that ends at the phase's start")
    parser.add_argument("end_saif", help="dump that ends at the phase's end")
    parser.add_argument("start_ns", type=float)
    parser.add_argument("end_ns", type=float)
    parser.add_argument("output", help="SAIF of the phase")
    args = parser.parse_args()

    before, tick_before, start = read(args.start_saif, args.start_ns)
    after, tick_after, end = read(args.end_saif, args.end_ns)
    if tick_before != tick_after or len(before) != len(after):
        fail(f"{args.start_saif} and {args.end_saif} are not dumps of the same design")
    length = end - start

    out = []
    nets = toggles = 0
    for first, last in zip(before, after):
        old, new = NET.search(first), NET.search(last)
        if not new:
            if first != last and not last.startswith("(DURATION"):
                fail(f"the dumps part at '{last.strip()}'")
            out.append(f"(DURATION {length})" if last.startswith("(DURATION") else last)
            continue
        if not old or first[:old.start()] != last[:new.start()]:
            fail(f"the dumps part at '{last.strip()}'")
        counts = [b - a for a, b in zip((int(v) for v in old.groups()), (int(v) for v in new.groups()))]
        if min(counts) < 0 or sum(counts[:5]) != length:
            fail(f"net '{last.strip()}' does not fill the phase of {length} ticks")
        nets += 1
        toggles += counts[5]
        out.append(last[:new.start()] + "(T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {})".format(*counts)
                   + last[new.end():])
    if not nets:
        fail(f"{args.end_saif} holds no nets")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"power_window: {args.output}, {args.start_ns:.1f} to {args.end_ns:.1f} ns, "
          f"{nets} net bits, {toggles} toggles")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# power_phases.py : edge rate of each phase of the power run
# ==============================================================================

import argparse
import re
import sys

# Workloads and the phases of their loads, as power_ratio.tcl judges them
WORKLOADS = {
    "pattern":     {"idle": "idle",        "quarter": "quarter",             "full": "full"},
    "random":      {"idle": "random_idle", "quarter": "random_quarter",      "full": "random_full"},
    "random_pam4": {"idle": "random_idle", "quarter": "random_pam4_quarter", "full": "random_pam4_full"},
}
PHASES = ("full", "quarter", "idle", "random_full", "random_quarter", "random_pam4_full", "random_pam4_quarter",
          "random_idle")

# Full load is one edge a lane and cycle, but pseudo-random NRZ carries at
# most 3.0 crossings a word, because four need a transition in every UI.
NRZ_FULL_RATE = 3.0
QUARTER_SHARE = 0.25
TOLERANCE     = 0.02

# The simulator rounds each half period to whole picoseconds, so 0.888889 ns
# runs as 0.888 ns. The bound leaves room for that and stays far below the
# 88.9 ps between the speed grades.
PERIOD_TOLERANCE_NS = 0.002


def fail(message):
    print(f"power_load: FAIL {message}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    passed = False
    for line in open(path, errors="replace"):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                fail(f"{path}: cannot read '{line.strip()}'")
        elif line.startswith("BENCH PASS"):
            passed = True
    if not passed:
        fail(f"{path} holds no BENCH PASS")
    return figures


# Times and filled slots of the stream beats, the clock period and the
# closing line
def read_beats(path, lanes):
    beats = []
    clock = None
    closed = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "beat" and re.fullmatch(r"[01]{4}", words[2]) and not closed:
            mask = [int(bit) for bit in reversed(words[2])]
            if any(mask[lanes:]):
                fail(f"{path}:{number}: a slot beyond lane {lanes - 1} is filled")
            beats.append((float(words[1]), mask))
        elif len(words) == 2 and words[0] == "clock" and clock is None and not closed:
            try:
                clock = float(words[1])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
        elif len(words) == 3 and words[0] == "end" and not closed:
            closed = True
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not closed:
        fail(f"{path} has no closing line, so the run stopped early")
    if clock is None:
        fail(f"{path} gives no clk_smp period")
    return beats, clock


def main():
    parser = argparse.ArgumentParser(description="Edge rate of each phase of the power run.")
    parser.add_argument("run_log")
    parser.add_argument("records")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--full-rate", action="append", default=[], metavar="WORKLOAD=EDGES",
                        help="full-load edges a cycle of a workload, in place of its default")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    lanes = arguments.lanes
    if not 1 <= lanes <= 4:
        fail(f"{lanes} lanes")
    full_rates = {"pattern": float(lanes), "random": NRZ_FULL_RATE, "random_pam4": float(lanes)}
    for setting in arguments.full_rate:
        workload, _, value = setting.partition("=")
        if workload not in WORKLOADS or not re.fullmatch(r"[0-9]+(\.[0-9]+)?", value):
            fail(f"cannot read full rate '{setting}'")
        full_rates[workload] = float(value)

    figures = read_figures(arguments.run_log)
    beats, clock = read_beats(arguments.records, lanes)
    if abs(clock - arguments.period_ns) > PERIOD_TOLERANCE_NS:
        fail(f"the clk_smp period of the run is {clock:.6f} ns, not the level's {arguments.period_ns:.6f} ns")

    # Records leave the stream within the stream latency of their word, so a
    # phase's window is taken at the output; its edges are off by no more than
    # that latency, against 10,000 cycles a phase.
    rates = {}
    for phase in PHASES:
        for edge in ("start", "end"):
            if f"{phase}_{edge}_ns" not in figures:
                fail(f"the run prints no FIGURE {phase}_{edge}_ns")
        start, end = figures[f"{phase}_start_ns"], figures[f"{phase}_end_ns"]
        cycles = (end - start) / arguments.period_ns
        if cycles < 1000:
            fail(f"phase {phase} is {cycles:.0f} cycles long")
        by_lane = [0] * lanes
        for time, mask in beats:
            if start <= time < end:
                by_lane = [count + bit for count, bit in zip(by_lane, mask)]
        records = sum(by_lane) / cycles

        # The bench's own figures count every timed crossing, dropped ones
        # too, in edges a cycle or as a share of one edge per lane and cycle.
        bench = figures.get(f"{phase}_edges_per_cycle")
        if bench is None and f"{phase}_edge_rate" in figures:
            bench = figures[f"{phase}_edge_rate"] * lanes
        rate = bench if bench is not None else records
        rates[phase] = (rate, records, by_lane, cycles, start, end, "bench" if bench is not None else "stream")

    print(f"power_load: {lanes} lanes, clk_smp period {clock:.6f} ns, edge rates in crossings a cycle")
    print(f"  {'phase':<20} {'cycles':>7} {'edges':>7} {'records':>8}  records by lane")
    for phase in PHASES:
        rate, records, by_lane, cycles, _start, _end, source = rates[phase]
        print(f"  {phase:<20} {cycles:7.0f} {rate:7.3f} {records:8.3f}  {' '.join(str(n) for n in by_lane)}"
              f"{'  (edges from the stream)' if source == 'stream' else ''}")

    # Loads of each workload
    faults = []
    for workload, loads in WORKLOADS.items():
        full = rates[loads["full"]][0]
        expected = full_rates[workload]
        if abs(full - expected) > TOLERANCE * expected:
            faults.append(f"{workload} full load at {full:.3f} edges a cycle, not {expected:.1f}")
        quarter = rates[loads["quarter"]][0]
        if full <= 0.0 or abs(quarter / full - QUARTER_SHARE) > TOLERANCE * QUARTER_SHARE:
            faults.append(f"{workload} quarter load at {100.0 * quarter / max(full, 1e-9):.1f}% of its full load")
        if sum(rates[loads["idle"]][2]):
            faults.append(f"{workload} idle phase {loads['idle']} has {sum(rates[loads['idle']][2])} records")

    with open(arguments.output, "w") as handle:
        handle.write(f"lanes {lanes}\n")
        for phase in PHASES:
            rate, records, by_lane, cycles, start, end, source = rates[phase]
            handle.write(f"phase {phase} {start} {end} {cycles:.0f} {rate:.4f} {records:.4f} {source} "
                         f"{' '.join(str(n) for n in by_lane)}\n")

    for fault in faults:
        print(f"power_load: {fault}")
    if faults:
        fail(f"{len(faults)} loads off their rate")
    print(f"power_load: PASS every workload's full, quarter and idle load at its rate, in {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(str(error))

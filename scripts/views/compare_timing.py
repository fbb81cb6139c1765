#!/usr/bin/env python3
# ==============================================================================
# compare_timing.py : timing models against flat timing, as tables
# ==============================================================================
"""Set the port slacks and clock latency of the test top with the macro's
timing models beside those with its routed netlist, corner by corner, and
print them as reStructuredText tables.

Usage: compare_timing.py COMPARE_DIR MODEL.lib...

COMPARE_DIR holds model_CORNER.tsv and flat_CORNER.tsv from
compare_timing.tcl; each model's file name ends in _CORNER.lib. The script
fails when a figure differs by more than its bound, on a missing file, line
or figure, on an unparsed line, and when the two views disagree on which
ports have paths.
"""

import bisect
import math
import pathlib
import re
import sys

INTERFACES = ("sample", "stream_in", "stream_out", "ring_in", "ring_out")
CHECKS = ("setup", "hold")
CLOCKS = ("clk_smp", "clk_ring")
CLOCK_FIGURES = {
    "model": ("arrival_min_rise", "arrival_max_rise", "slew_min_rise", "slew_max_rise"),
    "flat": ("sinks", "arrival_min_rise", "arrival_max_rise", "arrival_mean_rise"),
}

# ------------------------------------------------------------------------------
# Bounds in ps
# ------------------------------------------------------------------------------

# A port's setup and hold slack go straight into the chip's own checks at
# that pin. 3 ps is under a third of the 10 ps hold margin kept for
# integration (specification, section 13.6) and under 1% of the tightest
# port budget (360 ps).
PORT_BOUND = 3.0

# The clock tree arcs only guide the chip's tree, and an error in the clock
# pin's arrival already shows in the port slacks. 5 ps is about a tenth of
# the 44 ps within which the port registers must lie around the mean
# arrival (specification, section 13.4).
LATENCY_BOUND = 5.0

# The timer prints INF for a pin without a path.
NO_PATH = ("INF", "-INF")


def fail(message):
    raise SystemExit(f"compare_timing: {message}")


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line}: unparsed figure '{text}'")
    if not math.isfinite(value):
        fail(f"{path}:{line}: unparsed figure '{text}'")
    return value


def slack(text, path, line):
    if text in NO_PATH:
        return None
    value = number(text, path, line)
    return None if abs(value) > 1e20 else value


def read_session(path, view):
    """Return ({port: (interface, setup, hold)}, {(clock, figure): value})."""
    if not path.is_file():
        fail(f"{path} is missing")
    ports = {}
    clock = {}
    for line, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split("\t")
        if fields[0] == "slack" and len(fields) == 5 and fields[1] in INTERFACES:
            if fields[2] in ports:
                fail(f"{path}:{line}: port {fields[2]} is listed twice")
            ports[fields[2]] = (fields[1], slack(fields[3], path, line), slack(fields[4], path, line))
        elif fields[0] == "clock" and len(fields) == 4 and fields[1] in CLOCKS \
                and fields[2] in CLOCK_FIGURES[view]:
            value = number(fields[3], path, line)
            if abs(value) > 1e20:
                fail(f"{path}:{line}: {fields[1]} has no {fields[2]}")
            clock[fields[1], fields[2]] = value
        else:
            fail(f"{path}:{line}: unparsed line '{text}'")
    if not ports:
        fail(f"{path} has no port slacks")
    for name in CLOCKS:
        for item in CLOCK_FIGURES[view]:
            if (name, item) not in clock:
                fail(f"{path} lacks the {item} figure of {name}")
    return ports, clock


# ------------------------------------------------------------------------------
# Clock tree of the model
# ------------------------------------------------------------------------------

def group_body(text, start):
    """The text between the brace that follows start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail("unbalanced braces in a Liberty group")


def numbers(text, path):
    try:
        return [float(value) for value in re.sub(r'[\\"\s]', "", text).split(",")]
    except ValueError:
        fail(f"{path}: unparsed table values '{text.strip()}'")


def clock_tree(path, pin):
    """Return {timing type: (slews, rise delays)} of the pin's clock tree arcs."""
    text = path.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = group_body(text, match.end())
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', body)
        if index:
            templates[match.group(1)] = numbers(index.group(1), path)
    found = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), text)
    if not found:
        fail(f"{path} has no pin {pin}")
    pin_body = group_body(text, found.end())
    trees = {}
    for match in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
        body = group_body(pin_body, match.end())
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind or not kind.group(1).endswith("_clock_tree_path"):
            continue
        rise = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)", body)
        if not rise or rise.group(1) not in templates:
            fail(f"{path}: {kind.group(1)} of {pin} has no rise table with a known template")
        values = re.search(r'values\s*\(([^)]*)\)', group_body(body, rise.end()))
        if not values:
            fail(f"{path}: {kind.group(1)} of {pin} has no values")
        slews = templates[rise.group(1)]
        delays = numbers(values.group(1), path)
        if len(delays) != len(slews):
            fail(f"{path}: {kind.group(1)} of {pin} has {len(delays)} values for {len(slews)} slews")
        trees[kind.group(1)] = (slews, delays)
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in trees:
            fail(f"{path} has no {kind} on {pin}")
    return trees


def interpolate(table, slew):
    slews, delays = table
    upper = min(max(bisect.bisect_left(slews, slew), 1), len(slews) - 1)
    low, high = slews[upper - 1], slews[upper]
    return delays[upper - 1] + (delays[upper] - delays[upper - 1]) * (slew - low) / (high - low)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{item:<{width}}" for item, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{item:<{width}}" for item, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def figure(value):
    return "none" if value is None else f"{round(value, 1) + 0.0:.1f}"


def bound_check(corner, kind, name, model, flat, bound, breaks):
    """Note a figure whose model value differs from flat by more than its bound."""
    difference = model - flat
    if abs(difference) > bound:
        breaks.append(f"{corner} {kind} {name}: model {model:.2f}, flat {flat:.2f}, "
                      f"differs by {difference:+.2f} ps, {abs(difference) - bound:.2f} ps "
                      f"over the {figure(bound)} ps bound")
    return abs(difference)


def main():
    if len(sys.argv) < 3:
        fail("usage: compare_timing.py COMPARE_DIR MODEL.lib...")
    directory = pathlib.Path(sys.argv[1])
    models = {}
    for name in sys.argv[2:]:
        match = re.search(r"_([A-Z]+)\.lib$", name)
        if not match:
            fail(f"{name} does not end in _CORNER.lib")
        models[match.group(1)] = pathlib.Path(name)

    problems = []
    breaks = []
    compared = 0
    largest = {"port": 0.0, "latency": 0.0}
    slack_rows = []
    latency_rows = []
    for corner, model_path in models.items():
        model_ports, model_clock = read_session(directory / f"model_{corner}.tsv", "model")
        flat_ports, flat_clock = read_session(directory / f"flat_{corner}.tsv", "flat")
        if set(model_ports) != set(flat_ports):
            fail(f"{corner}: the two views list different ports")

        # Port slacks
        for interface in INTERFACES:
            names = [name for name, entry in flat_ports.items() if entry[0] == interface]
            for index, check in enumerate(CHECKS, 1):
                differences = []
                worst = {"model": None, "flat": None}
                timed = 0
                for name in names:
                    if model_ports[name][0] != interface:
                        fail(f"{corner}: {name} is {interface} in flat timing but "
                             f"{model_ports[name][0]} in the model")
                    model = model_ports[name][index]
                    flat = flat_ports[name][index]
                    if (model is None) != (flat is None):
                        problems.append(f"{corner} {check} {name}: model {figure(model)}, flat {figure(flat)}")
                        continue
                    if model is None:
                        continue
                    timed += 1
                    compared += 1
                    differences.append(model - flat)
                    largest["port"] = max(largest["port"], bound_check(
                        corner, f"{interface} {check}", name, model, flat, PORT_BOUND, breaks))
                    for view, value in (("model", model), ("flat", flat)):
                        if worst[view] is None or value < worst[view]:
                            worst[view] = value
                if not timed:
                    problems.append(f"{corner} {interface} {check}: no port has a path")
                    continue
                slack_rows.append([corner, interface, check, f"{timed}/{len(names)}",
                                   figure(worst["model"]), figure(worst["flat"]),
                                   figure(worst["model"] - worst["flat"]),
                                   f"{figure(min(differences))} to {figure(max(differences))}"])

        # Clock latency
        for name in CLOCKS:
            trees = clock_tree(model_path, name)
            model_early = model_clock[name, "arrival_min_rise"] + interpolate(
                trees["min_clock_tree_path"], model_clock[name, "slew_min_rise"])
            model_late = model_clock[name, "arrival_max_rise"] + interpolate(
                trees["max_clock_tree_path"], model_clock[name, "slew_max_rise"])
            flat_early = flat_clock[name, "arrival_min_rise"]
            flat_late = flat_clock[name, "arrival_max_rise"]
            for kind, model, flat in (("earliest latency", model_early, flat_early),
                                      ("latest latency", model_late, flat_late)):
                compared += 1
                largest["latency"] = max(largest["latency"], bound_check(
                    corner, kind, name, model, flat, LATENCY_BOUND, breaks))
            latency_rows.append([corner, name, f"{int(flat_clock[name, 'sinks'])}", figure(flat_early),
                                 figure(model_early), figure(model_early - flat_early), figure(flat_late),
                                 figure(model_late), figure(model_late - flat_late),
                                 figure(flat_clock[name, "arrival_mean_rise"])])

    print("Worst slack by interface in ps, with the model's difference from flat timing")
    print("(positive where the model is optimistic), worst and over every port:\n")
    print(table(["Corner", "Interface", "Check", "Ports timed", "Model", "Flat", "Difference",
                 "Range over ports"], slack_rows))
    print("Clock latency from the clock port in ps, without derate:\n")
    print(table(["Corner", "Clock", "Sinks", "Flat earliest", "Model min", "Difference", "Flat latest",
                 "Model max", "Difference", "Flat mean"], latency_rows))
    print(f"Bounds: {figure(PORT_BOUND)} ps on every port slack, largest difference "
          f"{figure(largest['port'])} ps; {figure(LATENCY_BOUND)} ps on every clock latency, "
          f"largest difference {figure(largest['latency'])} ps.")
    for problem in problems:
        print(f"mismatch: {problem}")
    for item in breaks:
        print(f"compare_timing: FAIL {item}")
    if problems:
        fail(f"{len(problems)} checks have a path in one view alone or in neither")
    if breaks:
        fail(f"FAIL {len(breaks)} of {compared} figures differ from flat timing by more than their bound")
    print(f"compare_timing: PASS {compared} figures within their bounds")


if __name__ == "__main__":
    main()

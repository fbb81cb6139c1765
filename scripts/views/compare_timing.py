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
fails on a missing or unreadable file, and when the two views disagree on
which ports have paths.
"""

import bisect
import pathlib
import re
import sys

INTERFACES = ("sample", "stream_in", "stream_out", "ring_in", "ring_out")
CHECKS = ("setup", "hold")
CLOCKS = ("clk_smp", "clk_ring")


def fail(message):
    raise SystemExit(f"compare_timing: {message}")


def slack(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if abs(value) > 1e20 else value


def read_session(path):
    """Return ({port: (interface, setup, hold)}, {(clock, figure): value})."""
    if not path.is_file():
        fail(f"{path} is missing")
    ports = {}
    clock = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 5 and fields[1] in INTERFACES:
            ports[fields[2]] = (fields[1], slack(fields[3]), slack(fields[4]))
        elif fields[0] == "clock" and len(fields) == 4 and fields[1] in CLOCKS:
            clock[fields[1], fields[2]] = float(fields[3])
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not ports or not clock:
        fail(f"{path} has no port slacks or no clock figures")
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


def numbers(text):
    return [float(value) for value in re.sub(r'[\\"\s]', "", text).split(",")]


def clock_tree(path, pin):
    """Return {timing type: (slews, rise delays)} of the pin's clock tree arcs."""
    text = path.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = group_body(text, match.end())
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', body)
        if index:
            templates[match.group(1)] = numbers(index.group(1))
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
        slews = templates[rise.group(1)]
        delays = numbers(values.group(1))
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
    slack_rows = []
    latency_rows = []
    for corner, model_path in models.items():
        model_ports, model_clock = read_session(directory / f"model_{corner}.tsv")
        flat_ports, flat_clock = read_session(directory / f"flat_{corner}.tsv")
        if set(model_ports) != set(flat_ports):
            fail(f"{corner}: the two views list different ports")

        for interface in INTERFACES:
            names = [name for name, entry in flat_ports.items() if entry[0] == interface]
            for index, check in enumerate(CHECKS, 1):
                differences = []
                worst = {"model": None, "flat": None}
                timed = 0
                for name in names:
                    model = model_ports[name][index]
                    flat = flat_ports[name][index]
                    if (model is None) != (flat is None):
                        problems.append(f"{corner} {check} {name}: model {figure(model)}, flat {figure(flat)}")
                        continue
                    if model is None:
                        continue
                    timed += 1
                    differences.append(model - flat)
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

        for name in CLOCKS:
            trees = clock_tree(model_path, name)
            model_early = model_clock[name, "arrival_min_rise"] + interpolate(
                trees["min_clock_tree_path"], model_clock[name, "slew_min_rise"])
            model_late = model_clock[name, "arrival_max_rise"] + interpolate(
                trees["max_clock_tree_path"], model_clock[name, "slew_max_rise"])
            flat_early = flat_clock[name, "arrival_min_rise"]
            flat_late = flat_clock[name, "arrival_max_rise"]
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
    for problem in problems:
        print(f"mismatch: {problem}")
    if problems:
        fail(f"{len(problems)} checks have a path in one view alone or in neither")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# four_lane_power.py : power ratios of jde4 estimated from jde's breakdown
# ==============================================================================
"""Usage: four_lane_power.py

Prints the tables of the run record "Four-Lane Power Estimate". The unit
figures of jde (mW, TT Liberty and parasitics, 10,000 cycles a phase) are
typed in from the run records "Power Breakdown of the Pseudo-Random
Workload" (run A, release 1.2 RTL) and "Power Recovery" (run F, the layout of
release 1.3 that release 1.4 keeps). Records by lane are those that the
testbench's power run prints.
"""

UNITS = [
    "detector",
    "lane 0 interpolator", "lane 0 TIE", "lane 0 pattern bank", "lane 0 histogram bank",
    "lane 1 interpolator", "lane 1 TIE", "lane 1 pattern bank", "lane 1 histogram bank",
    "lane 2 interpolator", "lane 2 TIE", "lane 2 pattern bank", "lane 2 histogram bank",
    "timing unit", "stream", "fit", "registers", "ring", "top level", "clock tree",
]
LANE_UNITS = ["interpolator", "TIE", "pattern bank", "histogram bank"]


def row(*values):
    return dict(zip(UNITS, values))


# ------------------------------------------------------------------------------
# Measured figures of jde
# ------------------------------------------------------------------------------

RUN_A = {
    "pattern_full": row(5.361, 2.609, 1.332, 1.042, 0.847, 2.611, 1.275, 1.027, 0.834, 2.575, 1.307,
                        1.020, 0.835, 0.947, 0.267, 0.133, 0.073, 0.016, 2.685, 4.251),
    "pattern_quarter": row(3.226, 1.994, 1.248, 0.988, 0.706, 0.011, 0.016, 0.002, 0.001, 0.010, 0.015,
                           0.002, 0.001, 0.831, 0.228, 0.087, 0.074, 0.017, 1.359, 2.635),
    "nrz_full": row(4.245, 2.442, 1.270, 1.153, 0.881, 2.323, 1.196, 1.069, 0.828, 2.067, 1.102,
                    0.963, 0.750, 0.802, 0.273, 0.178, 0.085, 0.017, 2.408, 4.224),
    "nrz_quarter": row(2.858, 1.645, 0.991, 0.810, 0.622, 0.364, 0.242, 0.201, 0.156, 0.010, 0.034,
                       0.002, 0.001, 0.825, 0.218, 0.088, 0.073, 0.017, 1.263, 3.210),
    "pam4_full": row(4.800, 2.480, 1.272, 1.067, 0.912, 2.484, 1.274, 1.040, 0.884, 2.466, 1.337,
                     1.130, 0.897, 0.901, 0.267, 0.166, 0.073, 0.017, 2.468, 4.251),
    "pam4_quarter": row(3.128, 1.631, 0.995, 0.816, 0.633, 0.357, 0.237, 0.182, 0.156, 0.010, 0.035,
                        0.002, 0.001, 0.825, 0.218, 0.091, 0.073, 0.017, 1.268, 3.207),
}

RUN_F = {
    "nrz_full": row(3.888, 2.355, 1.287, 0.972, 0.732, 2.185, 1.221, 0.909, 0.675, 1.980, 1.093,
                    0.783, 0.630, 0.666, 0.238, 0.156, 0.024, 0.014, 2.250, 4.431),
    "nrz_quarter": row(2.533, 1.565, 1.024, 0.671, 0.510, 0.326, 0.211, 0.157, 0.117, 0.009, 0.024,
                       0.002, 0.001, 0.699, 0.185, 0.075, 0.007, 0.014, 1.197, 2.405),
    "pam4_full": row(4.551, 2.397, 1.214, 0.883, 0.761, 2.350, 1.247, 0.877, 0.726, 2.382, 1.286,
                     0.923, 0.762, 0.771, 0.232, 0.149, 0.007, 0.014, 2.202, 4.598),
    "pam4_quarter": row(2.891, 1.550, 1.030, 0.677, 0.520, 0.320, 0.206, 0.138, 0.117, 0.009, 0.023,
                        0.002, 0.001, 0.700, 0.184, 0.079, 0.007, 0.014, 1.201, 2.427),
}

TOTAL_F = {
    "pattern_full": 29.069, "pattern_quarter": 12.074, "pattern_idle": 0.975,
    "nrz_full": 26.488, "nrz_quarter": 11.730, "pam4_full": 28.332, "pam4_quarter": 12.096,
    "random_idle": 0.985,
}

# Records a cycle by lane and timed crossings a word of jde's phases
RECORDS_3 = {
    "pattern_full": ([1.0, 1.0, 1.0], 3.0),
    "pattern_quarter": ([0.75, 0.0, 0.0], 0.75),
    "nrz_full": ([0.9835, 0.9430, 0.8259], 3.0017),
    "nrz_quarter": ([0.6224, 0.1277, 0.0], 0.7501),
    "pam4_full": ([1.0, 1.0, 1.0], 3.0),
    "pam4_quarter": ([0.6268, 0.1252, 0.0], 0.7520),
}

# ------------------------------------------------------------------------------
# Phases of jde4
# ------------------------------------------------------------------------------

# Name, phase of jde with the same kind of signal, records a cycle by lane,
# timed crossings a word
PHASES_4 = [
    ("pattern_full", "pattern_full", [1.0, 1.0, 1.0, 1.0], 4.0),
    ("pattern_quarter", "pattern_quarter", [1.0, 0.0, 0.0, 0.0], 1.0),
    ("nrz_full", "nrz_full", [0.9678, 0.9067, 0.7217, 0.4056], 3.0018),
    ("nrz_quarter", "nrz_quarter", [0.6224, 0.1277, 0.0, 0.0], 0.7501),
    ("pam4_full", "pam4_full", [1.0, 1.0, 1.0, 0.0], 3.0),
    ("pam4_quarter", "pam4_quarter", [0.6268, 0.1252, 0.0, 0.0], 0.7520),
    ("pam4_walk_full", "pam4_full", [1.0, 1.0, 1.0, 1.0], 4.0),
    ("pam4_walk_quarter", "pam4_quarter", [0.7575, 0.2510, 0.0, 0.0], 1.0),
    ("nrz_quarter_of_four", "nrz_quarter", [0.7498, 0.2487, 0.0, 0.0], 0.9985),
]

LABELS = {
    "pattern_full": "pattern full", "pattern_quarter": "pattern quarter",
    "nrz_full": "NRZ full", "nrz_quarter": "NRZ quarter",
    "pam4_full": "PAM4 full, 3.0", "pam4_quarter": "PAM4 quarter, 0.75",
    "pam4_walk_full": "PAM4 full, 4.0", "pam4_walk_quarter": "PAM4 quarter, 1.0",
    "nrz_quarter_of_four": "NRZ quarter, 1.0",
}

WORKLOADS = [
    ("pattern", "pattern_full", "pattern_quarter", "pattern_idle"),
    ("NRZ", "nrz_full", "nrz_quarter", "random_idle"),
    ("PAM4, 3.0 a word", "pam4_full", "pam4_quarter", "random_idle"),
    ("PAM4, 4.0 a word", "pam4_walk_full", "pam4_walk_quarter", "random_idle"),
]

# ------------------------------------------------------------------------------
# Model settings
# ------------------------------------------------------------------------------

# Lane branch of the clock tree above and below the unit gates, from the
# split of run D at random quarter load (0.273 and 0.295 mW above, 0.503 mW
# at 0.622 records and 0.107 mW at 0.128 records below)
BRANCH_OPEN   = 0.28
BRANCH_RECORD = 0.82
BRANCH_STOP   = 0.002

# Trunk, root and front branch grow with the width of the die.
WIDTH_GROWTH  = 190.0 / 174.96 - 1.0

# Lane sample register and its select, mW per record placed a cycle
DETECT_RECORD = 0.30

# One lane select sees the sample window in every word, so it takes its
# share of the detector's word-rate power (600 of 7,800 cells).
LANE_SELECT   = 600.0 / 7800.0

# Top-level wiring to a fourth TIE unit, and leakage of the other new cells
TOP_STANDING  = 0.05
IDLE_CELLS    = 0.007

# Leakage within jde's idle power, the rest being clock
IDLE_LEAKAGE  = 0.20

LIMITS = {"idle": 15.0, "quarter": 45.0}


def lane_rows(lane):
    return [f"lane {lane} {unit}" for unit in LANE_UNITS]


def pattern_phases():
    # Run A's pattern units scaled by each unit's change from A to F in both
    # pseudo-random workloads at the same load. What the scaled units miss of
    # F's total is given to the clock tree, whose change from A to F depends
    # most on the workload.
    phases = {}
    for phase, references in (("pattern_full", ("nrz_full", "pam4_full")),
                              ("pattern_quarter", ("nrz_quarter", "pam4_quarter"))):
        units = {}
        for unit in UNITS:
            factor = sum(RUN_F[name][unit] / RUN_A[name][unit] for name in references) / len(references)
            units[unit] = RUN_A[phase][unit] * factor
        if phase == "pattern_quarter":
            for unit in lane_rows(1) + lane_rows(2):
                units[unit] = RUN_F["nrz_quarter"]["lane 2" + unit[6:]]
        units["clock tree"] += TOTAL_F[phase] - sum(units.values())
        phases[phase] = units
    return phases


JDE = dict(RUN_F)
JDE.update(pattern_phases())
FULL_OF = {name: name.replace("quarter", "full") for name in RECORDS_3}
QUARTER_OF = {name: name.replace("full", "quarter") for name in RECORDS_3}
STOPPED = {unit: RUN_F["nrz_quarter"][f"lane 2 {unit}"] for unit in LANE_UNITS}


def branch(records):
    return BRANCH_STOP if records == 0.0 else BRANCH_OPEN + BRANCH_RECORD * records


def shared_clock():
    # Clock tree less the lane branches in F's measured phases
    rest = []
    for name in ("nrz_full", "nrz_quarter", "pam4_full", "pam4_quarter"):
        lanes, _ = RECORDS_3[name]
        rest.append((name, RUN_F[name]["clock tree"] - sum(branch(r) for r in lanes)))
    return rest


def record_slope(unit, reference):
    full, quarter = FULL_OF[reference], QUARTER_OF[reference]
    span = sum(RECORDS_3[full][0]) - sum(RECORDS_3[quarter][0])
    return (JDE[full][unit] - JDE[quarter][unit]) / span


def estimate(reference, lanes_4, crossings_4, standing=1.0, energy_of=None):
    units = JDE[energy_of or reference]
    lanes_3, crossings_3 = RECORDS_3[reference]
    energy_lanes = RECORDS_3[energy_of or reference][0]
    busy = [k for k in range(3) if energy_lanes[k] > 0.0]
    change = {}

    # Lanes and their banks
    lanes = 0.0
    for k in range(4):
        for unit in LANE_UNITS:
            if lanes_4[k] == 0.0:
                lanes += STOPPED[unit] * (standing if k == 3 else 1.0)
                continue
            if k < 3 and energy_lanes[k] > 0.0:
                energy = (units[f"lane {k} {unit}"] - STOPPED[unit]) / energy_lanes[k]
            else:
                energy = (sum(units[f"lane {j} {unit}"] - STOPPED[unit] for j in busy)
                          / sum(energy_lanes[j] for j in busy))
            lanes += STOPPED[unit] + energy * lanes_4[k]
    change["lanes"] = lanes - sum(JDE[reference][u] for k in range(3) for u in lane_rows(k))
    change["lane branches"] = sum(branch(r) for r in lanes_4) - sum(branch(r) for r in lanes_3)

    # Detector by crossings and records placed
    full, quarter = FULL_OF[reference], QUARTER_OF[reference]
    per_crossing = (JDE[full]["detector"] - JDE[quarter]["detector"]) / (RECORDS_3[full][1] - RECORDS_3[quarter][1])
    word_rate = JDE[quarter]["detector"] - RECORDS_3[quarter][1] * per_crossing
    placed = (sum(lanes_4) - sum(lanes_3)) - (crossings_4 - crossings_3)
    change["detector"] = (per_crossing * (crossings_4 - crossings_3) + DETECT_RECORD * placed
                          + standing * LANE_SELECT * word_rate)

    records = sum(lanes_4) - sum(lanes_3)
    change["top level"] = record_slope("top level", reference) * records + standing * TOP_STANDING
    change["stream, fit"] = (record_slope("stream", reference) + record_slope("fit", reference)) * records
    change["clock trunk"] = standing * WIDTH_GROWTH * SHARED_CLOCK
    return change, per_crossing, word_rate


SHARED_CLOCK = sum(value for _, value in shared_clock()) / 4.0
IDLE_ADD = (sum(STOPPED.values()) + BRANCH_STOP + IDLE_CELLS
            + WIDTH_GROWTH * (TOTAL_F["pattern_idle"] - IDLE_LEAKAGE))


def rule(widths):
    return " ".join("=" * width for width in widths)


def table(widths, head, rows):
    print(rule(widths))
    for line in head:
        print(" ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule(widths))
    for line in rows:
        print(" ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule(widths))
    print()


def main():
    print("Clock tree less lane branches in run F (mW)")
    for name, value in shared_clock():
        print(f"  {name:14} {value:.3f}")
    print(f"  mean           {SHARED_CLOCK:.3f}")
    print(f"Added at idle    {IDLE_ADD:.3f} mW")
    print()

    lanes = []
    for name, reference, lanes_4, crossings_4 in PHASES_4:
        lanes_3, crossings_3 = RECORDS_3[reference]
        same = name == reference
        lanes.append([LABELS[name], " ".join(f"{r:.3f}" for r in lanes_3) if same else "\\-",
                      f"{crossings_3:.2f}" if same else "\\-",
                      " ".join(f"{r:.3f}" for r in lanes_4), f"{crossings_4:.2f}"])
    table([20, 19, 9, 25, 9],
          [["Phase", "jde records", "jde", "jde4 records", "jde4"],
           ["", "by lane", "crossings", "by lane", "crossings"]],
          lanes)

    results = {}
    changes = []
    for name, reference, lanes_4, crossings_4 in PHASES_4:
        change, per_crossing, word_rate = estimate(reference, lanes_4, crossings_4)
        results[name] = (TOTAL_F[reference], TOTAL_F[reference] + sum(change.values()))
        if name == reference and "full" in name:
            print(f"Detector {LABELS[name]:20} {per_crossing:.3f} mW per crossing a word, word rate {word_rate:.3f} mW")
        changes.append([LABELS[name], f"{TOTAL_F[reference]:.3f}"] + [f"{value:+.3f}" for value in change.values()]
                       + [f"{results[name][1]:.3f}"])
    print()
    table([20, 8, 7, 8, 8, 7, 7, 7, 8],
          [["Phase", "jde base", "Lanes", "Lane", "Detector", "Top", "Stream,", "Clock", "jde4"],
           ["", "(mW)", "", "branches", "", "level", "fit", "trunk", "(mW)"]],
          changes)

    rows = []
    for workload, full, quarter, idle in WORKLOADS:
        same = full in RECORDS_3 and quarter in RECORDS_3
        full_3, full_4 = results[full]
        for load, name in (("full", full), ("quarter", quarter), ("idle", idle)):
            if load == "idle":
                power_3 = TOTAL_F[idle]
                power_4 = power_3 + IDLE_ADD
            else:
                power_3, power_4 = results[name]
            ratio_3 = ratio_4 = limit = "\\-"
            if load != "full":
                ratio_3 = f"{100.0 * power_3 / full_3:.1f}%" if same else "\\-"
                ratio_4 = f"{100.0 * power_4 / full_4:.1f}%"
                limit = f"{LIMITS[load]:.0f}%"
            rows.append([workload if load == "full" else "", load, f"{power_3:.3f}" if same else "\\-",
                         f"{power_4:.3f}", ratio_3, ratio_4, limit])
    table([18, 8, 9, 9, 8, 8, 6],
          [["Workload", "Phase", "jde (mW)", "jde4", "jde", "jde4", "Limit"],
           ["", "", "measured", "estimate", "/ full", "/ full", ""]],
          rows)

    full_4 = results["nrz_full"][1]
    quarter_4 = results["nrz_quarter_of_four"][1]
    print(f"NRZ with quarter load at 1.0 crossings a word: {quarter_4:.3f} mW, "
          f"{100.0 * quarter_4 / full_4:.1f}% of full load")
    print()

    # Bounds with every standing cost of the fourth lane doubled, and with
    # lane 0 at pattern quarter load taking the full-load record energy
    phases = {name: (reference, lanes, crossings) for name, reference, lanes, crossings in PHASES_4}
    print("Quarter / full with the fourth lane's standing costs doubled")
    for workload, full, quarter, _ in WORKLOADS:
        power = {}
        for name in (full, quarter):
            reference, lanes, crossings = phases[name]
            change, _, _ = estimate(reference, lanes, crossings, standing=2.0)
            power[name] = TOTAL_F[reference] + sum(change.values())
        print(f"  {workload:18} {100.0 * power[quarter] / power[full]:5.1f}%")
    reference, lanes, crossings = phases["pattern_quarter"]
    change, _, _ = estimate(reference, lanes, crossings, energy_of="pattern_full")
    quarter = TOTAL_F[reference] + sum(change.values())
    print(f"Pattern quarter load with full-load record energy {quarter:.3f} mW, "
          f"{100.0 * quarter / results['pattern_full'][1]:.1f}% of full load")


if __name__ == "__main__":
    main()

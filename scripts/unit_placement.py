# ==============================================================================
# unit_placement.py : placement by unit, bank distances, nets in a box
# ==============================================================================

import argparse
import collections
import glob
import os
import re
import sys

LANE_COLOURS = [
    ("#1f3f99", "#4f78d9", "#9db8f2"),
    ("#8a1c1c", "#d24a3a", "#f2a38f"),
    ("#1d6b2a", "#43a853", "#a3dca8"),
    ("#7a4a00", "#d08a1a", "#f3cd7d"),
]
UNIT_COLOURS = {
    "detector": "#7b3fa6",
    "timing": "#111111",
    "fit": "#00a3a3",
    "registers and ring": "#e05fb4",
    "stream": "#9a9a00",
    "clock and scan enable": "#b0b0b0",
}
KINDS = ("interp", "tie", "bank logic")


def unit_of_name(name):
    """Unit of a cell from its instance path, or None for a cell the flow added."""
    path = name.replace("\\", "")
    lane = re.match(r"g_lane\[(\d+)\]\.u_(interp|tie|pattern_bank|hist_bank)\.", path)
    if lane:
        kind = {"interp": "interp", "tie": "tie"}.get(lane.group(2), "bank logic")
        return f"lane {lane.group(1)} {kind}"
    head = path.split(".")[0]
    if head == "u_detect":
        return "detector"
    if head == "u_timing":
        return "timing"
    if head == "u_fit":
        return "fit"
    if head in ("u_regs", "u_ring") or head.startswith("u_sync_"):
        return "registers and ring"
    if head == "u_stream":
        return "stream"
    if head.startswith(("g_gate[", "u_gate_", "clkbuf", "scan_en_", "scan_out_")):
        return "clock and scan enable"
    return None


def skipped(name, master):
    """Fill, taps, ties, spares and the banks stand for no unit."""
    return (name.startswith(("FILLER", "TAP_", "PHY_EDGE_ROW", "spare_"))
            or master.startswith(("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO", "fakeregfile")))


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lefs(lef_files):
    """Size and output pins of every macro."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


def read_def(path, want_nets):
    dbu = 1000.0
    die = None
    cells = {}
    nets = []
    section = None
    net_pins = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pin_pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(v) / dbu for v in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS") and want_nets:
                    section = "nets"
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / dbu, int(y) / dbu, orient)
            elif section == "nets":
                if line.startswith("END NETS"):
                    break
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net_pins = [(inst, pin) for inst, pin in pin_pair.findall(stripped[2:].split("+")[0]) if inst != "PIN"]
                    nets.append((stripped.split()[1], net_pins))
                    if "+" in stripped or stripped.rstrip().endswith(";"):
                        net_pins = None
                elif net_pins is not None:
                    part = stripped.split("+")[0]
                    net_pins.extend((inst, pin) for inst, pin in pin_pair.findall(part) if inst != "PIN")
                    if "+" in stripped or stripped.rstrip().endswith(";"):
                        net_pins = None
    if die is None:
        sys.exit(f"unit_placement: no DIEAREA in {path}")
    if not cells:
        sys.exit(f"unit_placement: no placed component in {path}")
    if want_nets and not nets:
        sys.exit(f"unit_placement: no NETS section in {path}")
    return dbu, die, cells, nets


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def assign_units(cells, nets, outputs):
    """Named cells by path. A cell the flow or synthesis added takes the unit
    that most of the cells it drives belong to, else that of most neighbours."""
    units = {}
    for name, (master, *_rest) in cells.items():
        if skipped(name, master):
            continue
        units[name] = unit_of_name(name)
    loads = collections.defaultdict(list)
    neighbours = collections.defaultdict(list)
    for _net, pins in nets:
        members = [(inst, pin) for inst, pin in pins if inst in units]
        if len(members) < 2 or len(members) > 64:
            continue
        drivers = {inst for inst, pin in members if pin in outputs[cells[inst][0]]}
        for inst, _pin in members:
            if units[inst] is not None:
                continue
            others = [other for other, _p in members if other != inst]
            neighbours[inst].extend(others)
            if inst in drivers:
                loads[inst].extend(others)
    for _round in range(20):
        changed = 0
        for inst, others in neighbours.items():
            if units[inst] is not None:
                continue
            for group in (loads[inst], others):
                votes = collections.Counter(units[o] for o in group
                                            if units[o] not in (None, "clock and scan enable"))
                if votes:
                    units[inst] = votes.most_common(1)[0][0]
                    changed += 1
                    break
        if not changed:
            break
    return units


def colour_of(unit):
    if unit.startswith("lane "):
        _word, lane, kind = unit.split(" ", 2)
        return LANE_COLOURS[int(lane) % len(LANE_COLOURS)][KINDS.index(kind)]
    return UNIT_COLOURS[unit]


def boxes(cells, sizes):
    result = {}
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes:
            sys.exit(f"unit_placement: no LEF size of master {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        result[name] = (x, y, x + width, y + height)
    return result


def bank_boxes(cells, box_of):
    banks = {}
    for name, (master, *_rest) in cells.items():
        if not master.startswith("fakeregfile"):
            continue
        match = re.match(r"g_lane\[(\d+)\]\.u_(pattern|hist)_bank", name.replace("\\", ""))
        if not match:
            sys.exit(f"unit_placement: bank {name} names no lane")
        banks[(int(match.group(1)), match.group(2))] = box_of[name]
    lanes = sorted({lane for lane, _kind in banks})
    for lane in lanes:
        if (lane, "pattern") not in banks or (lane, "hist") not in banks:
            sys.exit(f"unit_placement: lane {lane} lacks a bank")
    return banks, lanes


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def picture(path, title, die, box_of, units, banks, lanes, width_px):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "3")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")

    legend = ["detector"]
    for lane in lanes:
        legend += [f"lane {lane} {kind}" for kind in KINDS]
    legend += ["timing", "fit", "registers and ring", "stream", "clock and scan enable"]
    layers = {}
    for index, unit in enumerate(legend + ["outline", "banks", "text"]):
        layers[unit] = layout.layer(index + 1, 0)

    scale = 1000
    dx, dy = die[0], die[1]
    shapes = top.shapes
    for name, unit in units.items():
        if unit is None:
            continue
        x0, y0, x1, y1 = box_of[name]
        shapes(layers[unit]).insert(db.Box(round((x0 - dx) * scale), round((y0 - dy) * scale),
                                           round((x1 - dx) * scale), round((y1 - dy) * scale)))
    die_box = db.Box(0, 0, round((die[2] - dx) * scale), round((die[3] - dy) * scale))
    shapes(layers["outline"]).insert(die_box)
    for (lane, kind), (x0, y0, x1, y1) in banks.items():
        box = db.Box(round((x0 - dx) * scale), round((y0 - dy) * scale),
                     round((x1 - dx) * scale), round((y1 - dy) * scale))
        shapes(layers["banks"]).insert(box)
        label = ("P" if kind == "pattern" else "H") + str(lane)
        shapes(layers["text"]).insert(db.Text(label, db.Trans(box.center().x - 1200, box.center().y)))

    # Legend to the east of the die, one swatch a unit
    row = 5.2
    left = die_box.right + 8000
    top_y = die_box.top - 3000
    shapes(layers["text"]).insert(db.Text(title, db.Trans(left, top_y + 1000)))
    for index, unit in enumerate(legend):
        y = round(top_y - (index + 1) * row * 1000)
        shapes(layers[unit]).insert(db.Box(left, y, left + 4000, y + 3400))
        shapes(layers["text"]).insert(db.Text(unit, db.Trans(left + 5500, y + 600)))
    legend_bottom = round(top_y - (len(legend) + 1) * row * 1000)

    view.show_layout(layout, False)
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        unit = next(u for u, layer in layers.items() if layout.get_info(layer).layer == node.source_layer)
        props = lay.LayerPropertiesNode()
        props.source_layer = node.source_layer
        props.source_datatype = 0
        props.dither_pattern = 0
        props.width = 1
        if unit == "outline":
            props.dither_pattern = 1
            props.fill_color = props.frame_color = 0x000000
        elif unit == "banks":
            props.dither_pattern = 1
            props.fill_color = props.frame_color = 0x555555
            props.width = 2
        elif unit == "text":
            props.fill_color = props.frame_color = 0x000000
        else:
            colour = int(colour_of(unit)[1:], 16)
            props.fill_color = props.frame_color = colour
        view.set_layer_properties(iterator, props)
        iterator.next()

    extent = db.DBox(-3.0, min(-3.0, legend_bottom / 1000.0), die_box.right / 1000.0 + 72.0,
                     die_box.top / 1000.0 + 6.0)
    view.zoom_box(extent)
    height_px = round(width_px * extent.height() / extent.width())
    view.save_image(path, width_px, height_px)


# ------------------------------------------------------------------------------
# Distances and the northeast corner
# ------------------------------------------------------------------------------

def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pin_side_distance(point, bank, kind):
    """Manhattan distance to the bank's pin side, which faces the lane channel."""
    x0, y0, x1, y1 = bank
    pin_x = x1 if kind == "pattern" else x0
    return abs(point[0] - pin_x) + max(0.0, y0 - point[1], point[1] - y1)


def distances(level, box_of, units, banks, lanes):
    print(f"distances: {level}, Manhattan from cell centre to the bank's pin side, um")
    print(f"{'lane':<5} {'unit':<11} {'cells':>6} {'own banks':>10} {'other banks':>12} "
          f"{'in own column':>14}")
    pair_lx = min(box[0] for box in banks.values())
    pair_width = banks[(0, "hist")][2] - pair_lx
    for lane in lanes:
        for kinds in (KINDS, ("interp",), ("tie",), ("bank logic",)):
            names = [n for n, u in units.items() if u in {f"lane {lane} {k}" for k in kinds}
                     and unit_of_name(n) is not None]
            if not names:
                continue
            own = other = 0.0
            inside = 0
            column = (pair_lx + lane * pair_width, pair_lx + (lane + 1) * pair_width)
            for name in names:
                point = centre(box_of[name])
                own += sum(pin_side_distance(point, banks[(lane, k)], k) for k in ("pattern", "hist")) / 2
                others = [pin_side_distance(point, banks[(o, k)], k)
                          for o in lanes if o != lane for k in ("pattern", "hist")]
                other += sum(others) / len(others)
                inside += column[0] <= point[0] < column[1]
            label = "all" if len(kinds) > 1 else kinds[0]
            print(f"{lane:<5} {label:<11} {len(names):>6} {own / len(names):>10.1f} "
                  f"{other / len(names):>12.1f} {100.0 * inside / len(names):>13.1f}%")


def spread(level, box_of, units):
    """Area, centre and the middle 80% of each unit's cells in x and y."""
    print(f"units: {level}, area-weighted centre and the span of the middle 80% of cells, um")
    print(f"{'unit':<22} {'cells':>6} {'area (um2)':>11} {'centre':>14} {'x span':>14} {'y span':>14}")
    members = collections.defaultdict(list)
    for name, unit in units.items():
        if unit is not None:
            members[unit].append(box_of[name])
    order = sorted(members, key=lambda u: (not u.startswith("lane "), u))
    for unit in order:
        items = members[unit]
        areas = [(b[2] - b[0]) * (b[3] - b[1]) for b in items]
        xs = sorted(centre(b)[0] for b in items)
        ys = sorted(centre(b)[1] for b in items)
        total = sum(areas)
        cx = sum(a * centre(b)[0] for a, b in zip(areas, items)) / total
        cy = sum(a * centre(b)[1] for a, b in zip(areas, items)) / total
        low, high = len(xs) // 10, len(xs) - 1 - len(xs) // 10
        print(f"{unit:<22} {len(items):>6} {total:>11.1f} {cx:>6.1f} {cy:>6.1f}  "
              f"{xs[low]:>6.1f} {xs[high]:>6.1f}  {ys[low]:>6.1f} {ys[high]:>6.1f}")


def corner(level, box_of, units, banks, core):
    bank_ux = max(box[2] for box in banks.values())
    bank_ly = min(box[1] for box in banks.values())
    region = (bank_ux, bank_ly, core[2], core[3])
    area_in = collections.Counter()
    area_all = collections.Counter()
    for name, unit in units.items():
        box = box_of[name]
        area = (box[2] - box[0]) * (box[3] - box[1])
        key = unit if unit is not None else "unassigned"
        key = "lanes" if key.startswith("lane ") else key
        area_all[key] += area
        point = centre(box)
        if region[0] <= point[0] < region[2] and region[1] <= point[1] < region[3]:
            area_in[key] += area
    region_area = (region[2] - region[0]) * (region[3] - region[1])
    print(f"corner: {level}, east of the bank row and north of its south edge, "
          f"x {region[0]:.3f} to {region[2]:.3f}, y {region[1]:.3f} to {region[3]:.3f} um, "
          f"{region_area:.0f} um2")
    print(f"{'unit':<22} {'cell area (um2)':>16} {'in the corner':>14} {'share of unit':>14} {'share of corner':>16}")
    for key in sorted(area_all, key=lambda k: -area_all[k]):
        print(f"{key:<22} {area_all[key]:>16.1f} {area_in[key]:>14.1f} "
              f"{100.0 * area_in[key] / area_all[key]:>13.1f}% {100.0 * area_in[key] / region_area:>15.1f}%")
    print(f"{'total':<22} {sum(area_all.values()):>16.1f} {sum(area_in.values()):>14.1f} "
          f"{'':>14} {100.0 * sum(area_in.values()) / region_area:>15.1f}%")


# ------------------------------------------------------------------------------
# Nets through a box of the global route
# ------------------------------------------------------------------------------

def bank_name(inst):
    match = re.match(r"g_lane\[(\d+)\]\.u_(pattern|hist)_bank\.u_ram", inst.replace("\\", ""))
    return f"lane {match.group(1)} {match.group(2)} bank" if match else "port or other"


def guide_nets(guide_path, window, units, nets, dbu, box_of):
    """Nets whose global-route guides cross the window, with their units."""
    pins_of = dict(nets)
    crossing = collections.defaultdict(set)
    net = None
    inside = False
    with open(guide_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                inside = True
                continue
            if words[0] == ")":
                inside = False
                net = None
                continue
            if not inside:
                net = words[0]
                continue
            if len(words) == 5 and net is not None:
                x0, y0, x1, y1 = (int(v) / dbu for v in words[:4])
                if x0 < window[2] and x1 > window[0] and y0 < window[3] and y1 > window[1]:
                    crossing[net].add(words[4])
    if not crossing:
        sys.exit(f"unit_placement: no guide crosses the window {window}")
    pairs = collections.Counter()
    layers = collections.Counter()
    local = 0
    for name, layer_set in crossing.items():
        pins = pins_of.get(name, [])
        for inst, _pin in pins:
            x, y = centre(box_of[inst]) if inst in box_of else (None, None)
            if x is not None and window[0] <= x < window[2] and window[1] <= y < window[3]:
                local += 1
                break
        found = sorted({units.get(inst) or bank_name(inst) for inst, _pin in pins})
        key = " / ".join(found) if found else "no pins"
        pairs[key] += 1
        for layer in layer_set:
            layers[layer] += 1
    print(f"guides: {len(crossing)} nets cross x {window[0]} to {window[2]}, y {window[1]} to {window[3]} um")
    print(f"guides: {local} of them have a cell in the window, {len(crossing) - local} pass through")
    print("guides: nets by layer: " + ", ".join(f"{k} {v}" for k, v in sorted(layers.items())))
    for key, count in pairs.most_common(25):
        print(f"{count:>5}  {key}")


# ------------------------------------------------------------------------------
# Worst paths by unit
# ------------------------------------------------------------------------------

def path_units(paths_file, count):
    """The worst setup endpoints (worst_paths.tcl) by start and end unit."""
    rows = []
    for line in open(paths_file):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            sys.exit(f"unit_placement: unparsed line in {paths_file}: {line.strip()}")
        rows.append(fields)
    rows.sort(key=lambda fields: float(fields[0]))
    groups = collections.defaultdict(list)
    for slack, start, end, sx, sy, ex, ey in rows[:count]:
        ends = []
        for pin in (start, end):
            ends.append(unit_of_name(pin.rsplit("/", 1)[0]) or "other" if "/" in pin else "port")
        distance = None
        if "-" not in (sx, sy, ex, ey):
            distance = abs(float(sx) - float(ex)) + abs(float(sy) - float(ey))
        groups[tuple(ends)].append((float(slack), distance))
    if not groups:
        sys.exit(f"unit_placement: no path in {paths_file}")
    total = sum(len(v) for v in groups.values())
    print(f"paths: {total} worst endpoints by start and end unit")
    print(f"{'start':<22} {'end':<22} {'paths':>6} {'worst (ps)':>11} {'mean distance (um)':>19}")
    for (start, end), items in sorted(groups.items(), key=lambda kv: (-len(kv[1]), kv[0])):
        distances = [d for _s, d in items if d is not None]
        mean = f"{sum(distances) / len(distances):.1f}" if distances else "-"
        print(f"{start:<22} {end:<22} {len(items):>6} {min(s for s, _d in items):>11.1f} {mean:>19}")


# ------------------------------------------------------------------------------
# Wire length by unit
# ------------------------------------------------------------------------------

def wire_spans(level, box_of, units, nets, cells, outputs, count):
    """Half-perimeter wire length of the nets, summed by the units they join."""
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for _net, pins in nets:
        points = [centre(box_of[inst]) for inst, _pin in pins if inst in box_of]
        if len(points) < 2 or len(pins) > 64:
            continue
        joined = sorted({(units.get(inst) or bank_name(inst)).replace(" bank logic", " banks")
                         .replace(" interp", "").replace(" tie", "") for inst, _pin in pins})
        key = " / ".join(joined)
        if len(joined) > 3:
            drivers = [inst for inst, pin in pins if inst in cells and pin in outputs[cells[inst][0]]]
            source = (units.get(drivers[0]) or "port or other") if drivers else "a port"
            key = f"from {source} to three units more"
        xs = [x for x, _y in points]
        ys = [y for _x, y in points]
        totals[key][0] += 1
        totals[key][1] += max(xs) - min(xs)
        totals[key][2] += max(ys) - min(ys)
    print(f"wires: {level}, half-perimeter length by the units a net joins (lanes whole), um")
    print(f"{'units':<48} {'nets':>7} {'x':>10} {'y':>10}")
    all_x = sum(v[1] for v in totals.values())
    all_y = sum(v[2] for v in totals.values())
    for key, (nets_count, x, y) in sorted(totals.items(), key=lambda kv: -(kv[1][1] + kv[1][2]))[:count]:
        print(f"{key:<48} {nets_count:>7} {x:>10.0f} {y:>10.0f}")
    print(f"{'all':<48} {sum(v[0] for v in totals.values()):>7} {all_x:>10.0f} {all_y:>10.0f}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--picture")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--distances", action="store_true")
    parser.add_argument("--corner", action="store_true")
    parser.add_argument("--spread", action="store_true")
    parser.add_argument("--paths")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--wires", action="store_true")
    parser.add_argument("--guide")
    parser.add_argument("--window", type=float, nargs=4)
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs.append(os.path.join(args.platform, "lef", "fakeregfile_128x64.lef"))
    sizes, outputs = read_lefs(lefs)
    if not sizes:
        sys.exit(f"unit_placement: no cell sizes in {args.platform}/lef")

    dbu, die, cells, nets = read_def(args.def_file, want_nets=True)
    box_of = boxes(cells, sizes)
    units = assign_units(cells, nets, outputs)
    banks, lanes = bank_boxes(cells, box_of)

    named = sum(1 for n, u in units.items() if unit_of_name(n) is not None)
    voted = sum(1 for n, u in units.items() if u is not None and unit_of_name(n) is None)
    left = sum(1 for u in units.values() if u is None)
    print(f"units: {args.level}, {named} cells by path, {voted} by their neighbours, {left} left grey")

    if args.picture:
        picture(args.picture, f"{args.level}: placement by unit", die, box_of, units, banks, lanes, args.width)
        print(f"picture: wrote {args.picture}")
    if args.distances:
        distances(args.level, box_of, units, banks, lanes)
    if args.spread:
        spread(args.level, box_of, units)
    if args.corner:
        taps = [box for name, box in box_of.items() if cells[name][0].startswith("TAPCELL")]
        core = (0.0, 0.0, max(box[2] for box in taps), max(box[3] for box in banks.values()))
        corner(args.level, box_of, units, banks, core)
    if args.paths:
        path_units(args.paths, args.count)
    if args.wires:
        wire_spans(args.level, box_of, units, nets, cells, outputs, 15)
    if args.guide:
        if not args.window:
            sys.exit("unit_placement: --guide needs --window")
        guide_nets(args.guide, args.window, units, nets, dbu, box_of)


if __name__ == "__main__":
    main()

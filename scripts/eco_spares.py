# ==============================================================================
# eco_spares.py : metal-only ECO patch wired from spare cells
# ==============================================================================
"""Map a hand-written netlist change onto the spare cells of a routed layout.

The change names its signals by the pin of a start cell that carries them, or
by a Boolean function of registers, which is found among the nets of the
layout and proved by enumerating every value of its registers. Each new gate
takes a free spare of its kind from the group nearest to the cells it joins.
The result is a layout script that rewires only pins, and a report.
"""

import argparse
import ast
import math
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
import eco_netlist as base  # noqa: E402

MAX_SUPPORT = 20

# Spare kinds: cell, input pins, output pin
KINDS = {
    "nand2": ("NAND2xp5_ASAP7_75t_L", ("A", "B"), "Y"),
    "nor2":  ("NOR2xp33_ASAP7_75t_L", ("A", "B"), "Y"),
    "inv":   ("INVx2_ASAP7_75t_L", ("A",), "Y"),
    "ao22":  ("AO22x1_ASAP7_75t_L", ("A1", "A2", "B1", "B2"), "Y"),
    "buf":   ("BUFx2_ASAP7_75t_L", ("A",), "Y"),
    "buf4":  ("BUFx4_ASAP7_75t_L", ("A",), "Y"),
    "dff":   ("DFFHQNx1_ASAP7_75t_L", ("CLK", "D"), "QN"),
}


class EcoError(Exception):
    pass


# ------------------------------------------------------------------------------
# Change description
# ------------------------------------------------------------------------------

class Change:
    """Lines of the change: pin, clock, function, cell and sink."""

    def __init__(self, path):
        self.path = path
        self.signals = {}
        self.cells = []
        self.sinks = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].strip()
                if line:
                    self.read(line, number)
        if not self.cells:
            raise EcoError(f"{path}: no cell line")
        if not self.sinks:
            raise EcoError(f"{path}: no sink line")

    def read(self, line, number):
        words = line.split()
        where = f"{self.path} line {number}"
        kind = words[0]
        if kind in ("pin", "clock"):
            if len(words) != 3 or "/" not in words[2]:
                raise EcoError(f"{where}: expected '{kind} NAME CELL/PIN'")
            self.define(words[1], (kind, words[2]), where)
        elif kind == "function":
            match = re.match(r"function\s+(\S+)\s+(.+?)\s+within\s+(.+)$", line)
            if not match:
                raise EcoError(f"{where}: expected 'function NAME EXPRESSION within CELL/PIN ...'")
            name, expression, within = match.groups()
            self.define(name, ("function", expression, within.split()), where)
        elif kind == "cell":
            if len(words) < 4 or words[2] not in KINDS:
                raise EcoError(f"{where}: expected 'cell NAME KIND PIN=SIGNAL ...' with a kind of {sorted(KINDS)}")
            name, cell_kind = words[1], words[2]
            pins = dict(word.split("=", 1) for word in words[3:])
            wanted = set(KINDS[cell_kind][1])
            if set(pins) != wanted:
                raise EcoError(f"{where}: a {cell_kind} takes the pins {sorted(wanted)}, not {sorted(pins)}")
            self.define(name, ("cell", len(self.cells)), where)
            self.cells.append((name, cell_kind, pins))
        elif kind == "sink":
            if len(words) != 3 or "/" not in words[1]:
                raise EcoError(f"{where}: expected 'sink CELL/PIN SIGNAL'")
            self.sinks.append((words[1], words[2]))
        else:
            raise EcoError(f"{where}: unknown line kind '{kind}'")

    def define(self, name, value, where):
        if name in self.signals:
            raise EcoError(f"{where}: signal {name} defined twice")
        self.signals[name] = value


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_def_places(path):
    """Cell origins in DEF units by unescaped name, and the units."""
    places = {}
    units = None
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.groups()
                    places[name.replace("\\", "")] = (int(x), int(y), master)
    if not places or units is None:
        raise EcoError(f"{path}: no placed components or units read")
    return places, units


def read_spares(path):
    spares = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# Spare cells"):
        raise EcoError(f"{path}: not a spare list")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 4:
            raise EcoError(f"{path} line {number}: '{line}' does not read as cell, group, unit and type")
        spares[words[0]] = (int(words[1]), words[2], words[3])
    return spares


# ------------------------------------------------------------------------------
# Functions of registers
# ------------------------------------------------------------------------------

class Registers:
    """State outputs of the netlist by register name."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.keys = {}
        self.outputs = {}
        for inst, (master, pins) in netlist.cells.items():
            if not base.SEQUENTIAL.match(master):
                continue
            key = base.register_key(inst)
            self.keys[inst] = key
            if not master.startswith(("ICG", "fakeregfile")):
                for pin in ("Q", "QN"):
                    if pins.get(pin):
                        if key in self.outputs:
                            raise EcoError(f"register {key} has two state outputs")
                        self.outputs[key] = (inst, pin)

    def leaf(self, key):
        if key not in self.outputs:
            raise EcoError(f"no register {key} in the netlist")
        return self.outputs[key]


def parse_expression(text, registers):
    """The expression as a Python tree over the registers' names, and those names."""
    names = []

    def replace(match):
        key = match.group(1)
        registers.leaf(key)
        if key not in names:
            names.append(key)
        return f"r{names.index(key)}"

    code = re.sub(r"\{([^{}]+)\}", replace, text)
    tree = ast.parse(code, mode="eval")
    for node in ast.walk(tree):
        if not isinstance(node, (ast.Expression, ast.BinOp, ast.UnaryOp, ast.Name, ast.Load,
                                 ast.BitAnd, ast.BitOr, ast.BitXor, ast.Invert)):
            raise EcoError(f"'{text}': only registers in braces, &, |, ^ and ~ may be used")
    return compile(tree, text, "eval"), names


class Enumeration:
    """Values of nets over every assignment of a set of state outputs."""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.index = {leaf: number for number, leaf in enumerate(sorted(leaves))}
        self.size = 1 << len(self.index)
        self.mask = (1 << self.size) - 1
        self.patterns = {}
        for leaf, number in self.index.items():
            value = 0
            for row in range(self.size):
                if (row >> number) & 1:
                    value |= 1 << row
            self.patterns[leaf] = value
        self.memo = {}

    def value(self, net):
        if net is None or net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net in self.memo:
            return self.memo[net]
        inst, pin = self.netlist.driver[net]
        if inst is None:
            raise EcoError(f"net {net} reaches the port {pin}, outside the function's registers")
        master, pins = self.netlist.cells[inst]
        if master in base.TIE:
            result = self.mask if base.TIE[master] else 0
        elif base.SEQUENTIAL.match(master):
            leaf = (inst, pin)
            if leaf not in self.patterns:
                raise EcoError(f"net {net} reads {inst}, outside the function's registers")
            result = self.patterns[leaf]
        else:
            function = self.functions.get((master, pin))
            if function is None:
                raise EcoError(f"no function for {master}/{pin}")
            inputs = {p: self.value(n) for p, n in pins.items() if p != pin}
            result = eval(function, {}, inputs) & self.mask
        self.memo[net] = result
        return result


def cone_nets(netlist, start_nets):
    """Nets of the combinational fan-in of the start nets."""
    seen = set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in seen or net is None or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        inst, pin = netlist.driver.get(net, (None, None))
        if inst is None:
            continue
        master, pins = netlist.cells[inst]
        if base.SEQUENTIAL.match(master) or master in base.TIE:
            continue
        stack.extend(n for p, n in pins.items() if p != pin)
    return seen


def find_function(name, expression, within, netlist, registers, functions, support_of):
    code, keys = parse_expression(expression, registers)
    leaves = {registers.leaf(key) for key in keys}
    if len(leaves) > MAX_SUPPORT:
        raise EcoError(f"{name}: {len(leaves)} registers, more than {MAX_SUPPORT} to enumerate")
    wanted = frozenset((registers.keys[inst], pin) for inst, pin in leaves)
    enumeration = Enumeration(netlist, functions, leaves)
    values = {}
    for key in keys:
        inst, pin = registers.leaf(key)
        state = enumeration.patterns[(inst, pin)]
        values[f"r{keys.index(key)}"] = state if pin == "Q" else ~state & enumeration.mask
    target = eval(code, {}, values) & enumeration.mask
    starts = [pin_net(netlist, text) for text in within]
    found = []
    complements = []
    for net in sorted(cone_nets(netlist, starts)):
        if support_of.of(net) != wanted:
            continue
        value = enumeration.value(net)
        if value == target:
            found.append(net)
        elif value == ~target & enumeration.mask:
            complements.append(net)
    if not found:
        hint = f"; its complement is on {' '.join(complements)}" if complements else ""
        raise EcoError(f"{name}: no net in the cone of {' '.join(within)} computes {expression}{hint}")
    return found, len(leaves), enumeration.size


def pin_net(netlist, text):
    inst, pin = text.rsplit("/", 1)
    if inst not in netlist.cells:
        raise EcoError(f"no cell {inst} in the netlist")
    net = netlist.net_of(inst, pin)
    if net is None:
        raise EcoError(f"pin {text} is not connected")
    return net


# ------------------------------------------------------------------------------
# Spare choice
# ------------------------------------------------------------------------------

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def choose_spares(change, anchors, spares, places):
    """A spare of each cell's kind, from the group nearest to the anchors."""
    groups = {}
    for name, (group, unit, master) in spares.items():
        if name not in places:
            raise EcoError(f"spare {name} is not placed in the layout")
        groups.setdefault(group, []).append(name)
    centres = {group: centre([places[name][:2] for name in names]) for group, names in groups.items()}
    home = centre(anchors)
    order = sorted(groups, key=lambda group: (distance(centres[group], home), group))
    used = {}
    taken = set()
    for name, kind, pins in change.cells:
        master = KINDS[kind][0]
        for group in order:
            free = sorted(cell for cell in groups[group]
                          if spares[cell][2] == master and cell not in taken)
            if free:
                used[name] = (free[0], group)
                taken.add(free[0])
                break
        else:
            raise EcoError(f"no free spare {master} for {name}")
    return used, order[0], home


# ------------------------------------------------------------------------------
# Script
# ------------------------------------------------------------------------------

def tcl_name(name):
    return "{" + base.layout_name(name) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change")
    parser.add_argument("netlist")
    parser.add_argument("layout_def")
    parser.add_argument("spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        change = Change(args.change)
        outputs = base.read_lef_outputs(args.lef)
        functions = base.read_liberty_functions(args.liberty)
        netlist = base.Netlist(args.netlist, outputs)
        places, units = read_def_places(args.layout_def)
        spares = read_spares(args.spares)
        registers = Registers(netlist)
        support_of = base.Support(netlist, registers.keys)

        # Signals of the start layout
        nets = {}
        proofs = []
        anchors = []
        candidates = {}
        for name, value in change.signals.items():
            if value[0] in ("pin", "clock"):
                nets[name] = pin_net(netlist, value[1])
                inst = value[1].rsplit("/", 1)[0]
                anchors.append(places[inst][:2])
            elif value[0] == "function":
                found, count, rows = find_function(name, value[1], value[2], netlist, registers,
                                                   functions, support_of)
                candidates[name] = found
                proofs.append((name, value[1], count, rows, found))
        for sink, signal in change.sinks:
            inst = sink.rsplit("/", 1)[0]
            pin_net(netlist, sink)
            anchors.append(places[inst][:2])
            if signal not in change.signals or change.signals[signal][0] != "cell":
                raise EcoError(f"sink {sink} takes {signal}, which no cell line drives")

        used, home_group, home = choose_spares(change, anchors, spares, places)

        # A function's net is the proved one whose driver is nearest
        for name, found in candidates.items():
            def driver_place(net):
                inst = netlist.driver[net][0]
                return places[inst][:2] if inst in places else home
            nets[name] = min(found, key=lambda net: (distance(driver_place(net), home), net))

        for name, kind, pins in change.cells:
            for pin, signal in pins.items():
                if signal not in change.signals:
                    raise EcoError(f"cell {name} pin {pin} takes {signal}, which is not defined")
                if change.signals[signal][0] == "clock" and pin != "CLK":
                    raise EcoError(f"cell {name} takes the clock {signal} on {pin}")
                if pin == "CLK" and change.signals[signal][0] != "clock":
                    raise EcoError(f"cell {name} clock pin takes {signal}, which is no clock line")

        # Layout script
        lines = [
            "# Generated by scripts/eco_spares.py from " + args.change + "; do not edit.",
            "set eco_block [ord::get_db_block]",
            "set ::eco_used_spares {}",
            "set ::eco_touched_nets {}",
        ]
        new_nets = {name: f"eco_{name}" for name, _, _ in change.cells}
        for name, net in sorted(new_nets.items()):
            lines.append(f"eco_new_net {tcl_name(net)}")
        for name, kind, pins in change.cells:
            spare, group = used[name]
            master, inputs, output = KINDS[kind]
            lines.append(f"eco_take_spare {tcl_name(spare)} {master}")
            for pin in inputs:
                signal = pins[pin]
                net = new_nets.get(signal, nets.get(signal))
                lines.append(f"eco_connect {tcl_name(spare)} {pin} {tcl_name(net)}")
            lines.append(f"eco_connect {tcl_name(spare)} {output} {tcl_name(new_nets[name])}")
        for sink, signal in change.sinks:
            inst, pin = sink.rsplit("/", 1)
            lines.append(f"eco_connect {tcl_name(inst)} {pin} {tcl_name(new_nets[signal])}")
        with open(args.patch, "w") as handle:
            handle.write("\n".join(lines) + "\n")

        # Report
        scale = float(units)
        report = [f"Metal-only change {args.change} on {args.layout_def}", ""]
        report.append("Signals of the start layout")
        for name, value in change.signals.items():
            if value[0] in ("pin", "clock"):
                report.append(f"  {name:<14} {value[0]:<8} {value[1]} -> net {nets[name]}")
        for name, expression, count, rows, found in proofs:
            report.append(f"  {name:<14} function {expression}")
            report.append(f"  {'':<14}          proved over all {rows} values of {count} registers; "
                          f"{len(found)} nets equal: {' '.join(found)}; taken: {nets[name]}")
        report.append("")
        report.append(f"Spare cells (home group {home_group}, anchor centre "
                      f"{home[0] / scale:.2f} {home[1] / scale:.2f} um)")
        for name, kind, pins in change.cells:
            spare, group = used[name]
            x, y, master = places[spare]
            connections = " ".join(f"{pin}={signal}" for pin, signal in pins.items())
            report.append(f"  {name:<14} {spare:<14} group {group:<3} {master:<22} "
                          f"at {x / scale:7.2f} {y / scale:7.2f} um  {connections}")
        report.append("")
        report.append("Sinks rewired")
        for sink, signal in change.sinks:
            report.append(f"  {sink} <- {signal} (was net {pin_net(netlist, sink)})")
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
    except (EcoError, base.PatchError) as error:
        print(f"eco_spares: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

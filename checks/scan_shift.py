# ==============================================================================
# scan_shift.py : scan shift bench arguments from a netlist
# ==============================================================================

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
SCAN_IN = re.compile(r"\binput\s+\[(\d+):(\d+)\]\s+scan_in\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire|assign)\b")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)")
SPARE_HEADER = "# Spare cells for later metal-only changes: cell, group, unit, type"


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Names without the escapes of the database or of Verilog, so that the
# list's names and the netlist's meet
def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("endmodule", ";")

    match = SCAN_IN.search(text)
    if not match:
        raise NetlistError(f"{path} declares no scan_in bus")
    chains = abs(int(match.group(1)) - int(match.group(2))) + 1

    modules = 0
    ports = set()
    instances = {}
    for statement in text.split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            modules += declaration.group(1) == "module"
            port = PORT.match(statement)
            if port:
                ports.add(plain(port.group(2)))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: cannot read '{statement.strip()[:80]}'")
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(instance.group(3)) if net}
        instances[plain(instance.group(2))] = (instance.group(1), pins)
    if modules != 1:
        raise NetlistError(f"{path} holds {modules} modules, and a flat netlist has one")
    return chains, ports, instances


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Signal pin directions of each cell, from the LEF files
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif len(words) >= 2 and words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif len(words) >= 2 and words[0] == "USE" and pin:
                    use = words[1]
                elif len(words) >= 2 and words[0] == "END" and pin and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        directions[macro][pin] = direction
                    pin = None
    if not directions:
        raise NetlistError("the LEF files define no cells")
    return directions


# Listed cells {plain name: (listed name, type)}. A missing or unreadable
# list, a wrong header or a line that does not read as four fields fails.
def read_spares(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise NetlistError(f"no readable spare list at {path}")
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    if lines[0] != SPARE_HEADER:
        raise NetlistError(f"{path} does not begin with the header '{SPARE_HEADER}'")
    cells = {}
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"(\S+) ([0-9]+) (\S+) (\S+)", line)
        if not match:
            raise NetlistError(f"{path} line {number} does not read as cell, group, unit and type: '{line}'")
        if plain(match.group(1)) in cells:
            raise NetlistError(f"{path} lists {match.group(1)} twice")
        cells[plain(match.group(1))] = (match.group(1), match.group(4))
    return cells


# Functional flops left off the chains {plain name: reason}. The file holds
# one flop a line, its name and then the reason. "none" stands for no list; a
# named file that cannot be read, or a line without a reason, fails.
UNSCANNED_HEADER = "# Functional flops on no scan chain: cell, reason"


def read_unscanned(path):
    if path == "none":
        return {}
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise NetlistError(f"no readable list of unscanned flops at {path}")
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    if lines[0] != UNSCANNED_HEADER:
        raise NetlistError(f"{path} does not begin with the header '{UNSCANNED_HEADER}'")
    flops = {}
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"(\S+)\s+(\S.*)", line)
        if not match:
            raise NetlistError(f"{path} line {number} does not read as cell and reason: '{line}'")
        if plain(match.group(1)) in flops:
            raise NetlistError(f"{path} lists {match.group(1)} twice")
        flops[plain(match.group(1))] = match.group(2)
    return flops


# Reasons why each listed cell is no spare: absent, another type, an input
# not driven by a tie cell alone, an output that reaches a pin or a port.
# A tie cell drives listed cells alone. A flop without scan that is not
# listed is a fault too, since the chains leave it out.
def spare_faults(spares, unscanned, ports, instances, directions):
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            raise NetlistError(f"cell {cell} of {name} is in no LEF file")
        for pin, net in pins.items():
            if directions[cell].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append(name)
            else:
                loads.setdefault(net, []).append((name, pin))

    faults = {}
    for name, (listed, kind) in spares.items():
        found = []
        if name not in instances:
            faults[listed] = ["not in the netlist"]
            continue
        cell, pins = instances[name]
        if cell != kind:
            found.append(f"a {cell}, listed as {kind}")
        tie = TIE_CELL.match(cell)
        for pin, direction in sorted(directions[cell].items()):
            net = pins.get(pin)
            if direction == "OUTPUT":
                if net is None:
                    continue
                reached = [f"{load}/{load_pin}" for load, load_pin in loads.get(net, [])
                           if not (tie and load in spares)]
                if net in ports or net.split("[")[0] in ports:
                    reached.append(f"port {net}")
                if reached:
                    found.append(f"{pin} drives {len(reached)} loads ({reached[0]})")
            elif net is None:
                found.append(f"{pin} open")
            else:
                sources = drivers.get(net, [])
                if net in ports or net.split("[")[0] in ports or len(sources) != 1 \
                        or not TIE_CELL.match(instances[sources[0]][0]):
                    source = sources[0] if sources else "a port or nothing"
                    found.append(f"SI on the scan chain from {source}" if pin == "SI" else f"{pin} on {net} from {source}")
        if found:
            faults[listed] = found

    for name, (cell, _pins) in instances.items():
        if PLAIN_FLOP.match(cell) and name not in spares and name not in unscanned:
            faults[name] = [f"a {cell} without scan, listed neither as a spare nor as an unscanned flop"]
    for name in unscanned:
        if name in spares:
            faults[name] = ["listed both as a spare and as an unscanned functional flop"]
        elif name not in instances:
            faults[name] = ["listed as an unscanned flop, and not in the netlist"]
        elif not PLAIN_FLOP.match(instances[name][0]):
            faults[name] = [f"listed as an unscanned flop, and a {instances[name][0]}"]
    return faults


# ------------------------------------------------------------------------------
# Bench arguments
# ------------------------------------------------------------------------------

# The spare list comes from JDE_SPARES and the list of unscanned functional
# flops from JDE_UNSCANNED. Every flop without scan must be on one of them,
# and every listed spare a spare, off the chains.
def main():
    parser = argparse.ArgumentParser(description="Write the scan shift bench's arguments for a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("arguments", help="simulator arguments to write")
    parser.add_argument("--lef", action="append", required=True, help="LEF file with the cells' pins")
    arguments = parser.parse_args()

    if not os.environ.get("JDE_SPARES"):
        raise NetlistError("JDE_SPARES names no spare list")
    spares = read_spares(os.environ["JDE_SPARES"])
    if not os.environ.get("JDE_UNSCANNED"):
        raise NetlistError("JDE_UNSCANNED names no list of unscanned flops, nor none")
    unscanned = read_unscanned(os.environ["JDE_UNSCANNED"])
    chains, ports, instances = read_netlist(arguments.netlist)
    faults = spare_faults(spares, unscanned, ports, instances, read_directions(arguments.lef))
    if faults:
        for name, found in sorted(faults.items()):
            print(f"scan_shift: FAIL {name} is no spare ({', '.join(found)})", file=sys.stderr)
        raise NetlistError(f"{len(faults)} cells break the spare rules of {os.environ['JDE_SPARES']}")

    cells = [cell for cell, _pins in instances.values()]
    scan = sum(1 for cell in cells if SCAN_FLOP.match(cell))
    spare_flops = sum(1 for name, (cell, _pins) in instances.items()
                      if PLAIN_FLOP.match(cell) and name in spares)
    if scan == 0:
        raise NetlistError(f"{arguments.netlist} holds no scan flops")
    with open(arguments.arguments, "w") as handle:
        handle.write(f"-GSCAN_CHAINS={chains}\n+scan_flops={scan}\n")
    print(f"scan_shift: {arguments.netlist} has {chains} chains and {scan} scan flops")
    print(f"scan_shift: {len(spares)} listed cells are spares, {spare_flops} of them flops on no chain")
    for name, reason in sorted(unscanned.items()):
        print(f"scan_shift: functional flop {name} is on no chain, as listed: {reason}")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"scan_shift: FAIL {error}", file=sys.stderr)
        sys.exit(1)

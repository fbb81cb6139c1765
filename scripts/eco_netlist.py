# ==============================================================================
# eco_netlist.py : functional ECO patch from two synthesized netlists
# ==============================================================================
"""Write the netlist change between two synthesized netlists as a layout script.

The registers, clock gates and macros of both netlists are matched by name.
Each input pin of those cells, and each output port, is a sink, and a sink is
changed where the logic cone that drives it differs in structure. The cone of
a changed sink is rebuilt from the new netlist on top of the routed layout:
every part of it whose structure the old netlist already holds is taken from
the routed netlist's cell of the same name, and only the rest is added.
"""

import argparse
import os
import collections
import gzip
import random
import shlex
import subprocess
import math
import re
import sys

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*$", re.S)
DRIVE = re.compile(r"(x\d+p?\d*|xp\d+)_ASAP7_75t_(L|SL|R)$")
GATE_NAME = re.compile(r"clockgate\$_\d+$")

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeregfile)")
TRANSPARENT = re.compile(r"^(BUF|HB\d)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = {"TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 0,
       "TIEHIx1_ASAP7_75t_SL": 1, "TIELOx1_ASAP7_75t_SL": 0}

# Scan twins of the plain flops, as the layout swaps them
SCAN_TWIN = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
    "DFFLQNx1_ASAP7_75t_L": "SDFLx1_ASAP7_75t_L",
    "DFFLQNx2_ASAP7_75t_L": "SDFLx2_ASAP7_75t_L",
    "DFFLQNx3_ASAP7_75t_L": "SDFLx3_ASAP7_75t_L",
}


class PatchError(Exception):
    pass


# ------------------------------------------------------------------------------
# Library
# ------------------------------------------------------------------------------

def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not outputs:
        raise PatchError("no cell read from the LEF files")
    return outputs


def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"\bI?Q", text) or "IQN" in text:
                        continue
                    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    expression = re.sub(r"\)\s*\(", ") & (", expression)
                    functions[(cell, pin)] = compile(expression.strip(), f"{cell}/{pin}", "eval")
    if not functions:
        raise PatchError("no cell function read from the Liberty files")
    return functions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.assigns = []
        self.read(path)
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                raise PatchError(f"{path}: {name} is a {master}, which no LEF file holds")
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs[master]:
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = (None, port)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire"):
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                if high is None:
                    names = [name]
                else:
                    step = 1 if int(low) <= int(high) else -1
                    names = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
                (self.inputs if direction == "input" else self.outputs).update(names)
                continue
            if statement.startswith("assign"):
                self.assigns.append(statement)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise PatchError(f"{path}: cannot read '{statement[:80]}'")
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in PIN.findall(connections):
                if net.startswith("{"):
                    # A bus pin, most significant bit first
                    bits = [bit for bit in re.split(r",\s*", net.strip("{} \n")) if bit]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = normal(bit + " ")
                else:
                    pins[pin] = normal(net)
            self.cells[unescape(name)] = (master, pins)

    def net_of(self, inst, pin):
        return self.cells[inst][1].get(pin)


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def normal(net):
    net = net.strip()
    if not net:
        return None
    if net in ("1'b0", "1'h0"):
        return "1'b0"
    if net in ("1'b1", "1'h1"):
        return "1'b1"
    return unescape(net)


def layout_name(name):
    """A cell name as the layout database holds it, with the brackets of a
    flattened name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    return name.split("$", 1)[0]


def function_of(master):
    return DRIVE.sub("", master)


# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

class Structure:
    """Structural signatures of the nets of one netlist."""

    def __init__(self, netlist, keys, table):
        self.netlist = netlist
        self.keys = keys
        self.table = table
        self.memo = {}

    def signature(self, net):
        if net is None:
            return self.table.intern(("open",))
        if net in ("1'b0", "1'b1"):
            return self.table.intern(("const", net[-1]))
        if net in self.memo:
            return self.memo[net]
        if net not in self.netlist.driver:
            raise PatchError(f"{self.netlist.path}: net {net} has no driver")
        inst, pin = self.netlist.driver[net]
        if inst is None:
            value = self.table.intern(("port", pin))
        else:
            master, pins = self.netlist.cells[inst]
            if master in TIE:
                value = self.table.intern(("const", str(TIE[master])))
            elif SEQUENTIAL.match(master):
                value = self.table.intern(("state", self.keys[inst], pin))
            elif TRANSPARENT.match(master):
                (input_net,) = [n for p, n in pins.items() if p != pin]
                value = self.signature(input_net)
            else:
                inputs = tuple(sorted((p, self.signature(n)) for p, n in pins.items() if p != pin))
                value = self.table.intern((function_of(master), pin, inputs))
        self.memo[net] = value
        return value


class Support:
    """The state outputs and ports that a net depends on."""

    def __init__(self, netlist, keys):
        self.netlist = netlist
        self.keys = keys
        self.memo = {}

    def of(self, net):
        if net is None or net in ("1'b0", "1'b1"):
            return frozenset()
        if net in self.memo:
            return self.memo[net]
        inst, pin = self.netlist.driver[net]
        if inst is None:
            result = frozenset([("port", pin)])
        else:
            master, pins = self.netlist.cells[inst]
            if master in TIE:
                result = frozenset()
            elif SEQUENTIAL.match(master):
                result = frozenset([(self.keys[inst], pin)])
            else:
                result = frozenset().union(*(self.of(n) for p, n in pins.items() if p != pin))
        self.memo[net] = result
        return result


class Table:
    def __init__(self):
        self.ids = {}

    def intern(self, item):
        return self.ids.setdefault(item, len(self.ids))


class Simulation:
    """Values of every net under random patterns, the same at the state outputs
    and ports of both netlists."""

    def __init__(self, netlist, keys, functions, patterns, seed):
        self.netlist = netlist
        self.keys = keys
        self.functions = functions
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.seed = seed
        self.memo = {}

    def leaf(self, label):
        generator = random.Random(f"{self.seed}:{label}")
        return generator.getrandbits(self.patterns)

    def value(self, net):
        if net is None or net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net in self.memo:
            return self.memo[net]
        inst, pin = self.netlist.driver[net]
        if inst is None:
            result = self.leaf(f"port:{pin}")
        else:
            master, pins = self.netlist.cells[inst]
            if master in TIE:
                result = self.mask if TIE[master] else 0
            elif SEQUENTIAL.match(master):
                result = self.leaf(f"state:{self.keys[inst]}:{pin}")
            else:
                function = self.functions.get((master, pin))
                if function is None:
                    raise PatchError(f"no function for {master}/{pin}")
                names = {p: self.value(n) for p, n in pins.items() if p != pin}
                result = eval(function, {}, names) & self.mask
        self.memo[net] = result
        return result


def gated_registers(netlist, gate):
    """Registers that a clock gate's output reaches, through buffers."""
    found = set()
    stack = [netlist.net_of(gate, "GCLK")]
    while stack:
        net = stack.pop()
        for inst, pin in netlist.loads.get(net, []):
            master = netlist.cells[inst][0]
            if TRANSPARENT.match(master):
                stack.extend(n for p, n in netlist.cells[inst][1].items() if p != pin)
            elif CLOCK_GATE.match(master):
                found.add(("gate", inst))
            else:
                found.add(register_key(inst))
    return found


def state_keys(old, new):
    """Names of registers, macros and gates that pair the two netlists."""
    old_keys = {}
    new_keys = {}
    for netlist, keys in ((old, old_keys), (new, new_keys)):
        for name, (master, _) in netlist.cells.items():
            if SEQUENTIAL.match(master) and not CLOCK_GATE.match(master):
                keys[name] = register_key(name)

    # Gates that synthesis numbers are paired by the registers they gate.
    # The gates of the RTL keep their names.
    old_gates = {n for n, (m, _) in old.cells.items() if CLOCK_GATE.match(m)}
    new_gates = {n for n, (m, _) in new.cells.items() if CLOCK_GATE.match(m)}
    old_sets = {g: gated_registers(old, g) for g in old_gates}
    pairs = {}
    taken = set()
    for gate in sorted(new_gates):
        if not GATE_NAME.search(gate):
            if gate in old_gates:
                pairs[gate] = gate
                taken.add(gate)
            continue
    for gate in sorted(new_gates):
        if gate in pairs or not GATE_NAME.search(gate):
            continue
        registers = gated_registers(new, gate)
        best = None
        best_share = 0
        prefix = gate.rsplit(".", 1)[0] if "." in gate else ""
        for candidate in sorted(old_gates - taken):
            if not GATE_NAME.search(candidate):
                continue
            if (candidate.rsplit(".", 1)[0] if "." in candidate else "") != prefix:
                continue
            common = len(registers & old_sets[candidate])
            if common > best_share:
                best, best_share = candidate, common
        if best is not None:
            pairs[gate] = best
            taken.add(best)
    for gate in old_gates:
        old_keys[gate] = "gate:" + gate
    for gate in new_gates:
        new_keys[gate] = "gate:" + pairs[gate] if gate in pairs else "newgate:" + gate
    return old_keys, new_keys, pairs


def sinks(netlist, keys, outputs):
    """Input pins of registers, gates and macros, and output ports."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in pins.items():
            if pin not in outputs[master]:
                result[(keys[name], pin)] = (name, pin, net)
    for port in netlist.outputs:
        result[("port", port)] = (None, port, port)
    return result


# ------------------------------------------------------------------------------
# Proof of a match
# ------------------------------------------------------------------------------

class Miter:
    """Proves two nets of the two netlists equal over their shared state
    outputs and ports, with a SAT solver on the clauses of both cones."""

    def __init__(self, functions, command, folder):
        self.functions = functions
        self.command = command
        self.folder = folder
        self.calls = 0
        self.tables = {}

    def table(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.tables:
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: -1 if (row >> index) & 1 else 0 for index, name in enumerate(inputs)}
                rows.append(bool(eval(self.functions[key], {}, values) & 1))
            self.tables[key] = rows
        return self.tables[key]

    def encode(self, netlist, keys, net, clauses, variables, leaves, memo):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1") or net is None:
            variable = variables()
            clauses.append([variable] if net == "1'b1" else [-variable])
            memo[net] = variable
            return variable
        inst, pin = netlist.driver[net]
        if inst is None:
            label = ("port", pin)
        else:
            master, pins = netlist.cells[inst]
            if master in TIE:
                variable = variables()
                clauses.append([variable] if TIE[master] else [-variable])
                memo[net] = variable
                return variable
            if SEQUENTIAL.match(master):
                label = ("state", keys[inst], pin)
            elif TRANSPARENT.match(master):
                (input_net,) = [n for p, n in pins.items() if p != pin]
                variable = self.encode(netlist, keys, input_net, clauses, variables, leaves, memo)
                memo[net] = variable
                return variable
            else:
                inputs = sorted(p for p in pins if p != pin)
                input_variables = [self.encode(netlist, keys, pins[p], clauses, variables, leaves, memo)
                                   for p in inputs]
                output = variables()
                for row, value in enumerate(self.table(master, pin, inputs)):
                    clause = [(-v if (row >> index) & 1 else v) for index, v in enumerate(input_variables)]
                    clause.append(output if value else -output)
                    clauses.append(clause)
                memo[net] = output
                return output
        if label not in leaves:
            leaves[label] = variables()
        memo[net] = leaves[label]
        return leaves[label]

    def equal(self, first, second, limit=20000):
        """first and second are (netlist, keys, net). True only on a proof."""
        clauses = []
        count = [0]

        def variables():
            count[0] += 1
            return count[0]

        leaves = {}
        a = self.encode(*first, clauses, variables, leaves, {})
        b = self.encode(*second, clauses, variables, leaves, {})
        if len(clauses) > limit:
            return False
        clauses.append([a, b])
        clauses.append([-a, -b])
        self.calls += 1
        path = f"{self.folder}/miter.cnf"
        with open(path, "w") as handle:
            handle.write(f"p cnf {count[0]} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(self.command + [path, f"{self.folder}/miter.proof"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=120)
        return result.returncode == 20


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, routed, outputs, functions, forced, prefix, sat_command, work_folder):
        self.old = old
        self.new = new
        self.routed = routed
        self.outputs = outputs
        self.prefix = prefix
        self.table = Table()
        self.old_keys, self.new_keys, self.gate_pairs = state_keys(old, new)
        self.old_structure = Structure(old, self.old_keys, self.table)
        self.new_structure = Structure(new, self.new_keys, self.table)
        self.old_simulation = Simulation(old, self.old_keys, functions, 2048, "eco")
        self.new_simulation = Simulation(new, self.new_keys, functions, 2048, "eco")
        self.forced = forced
        self.old_support = Support(old, self.old_keys)
        self.new_support = Support(new, self.new_keys)
        self.same_by_simulation = 0
        self.reused_by_function = 0
        self.refused_by_proof = 0
        self.miter = Miter(functions, sat_command, work_folder)
        self.lines = []
        self.added_cells = []
        self.added_nets = 0
        self.resolved = {}
        self.available = None
        self.new_flops = []
        self.new_gates = []
        self.gate_names = {}
        self.rewired = []
        self.removed = []

    # Old logic that the routed netlist still holds, by signature
    def build_available(self):
        available = {}
        by_function = {}
        for net, (inst, pin) in self.old.driver.items():
            if inst is None:
                if net in self.routed.inputs:
                    available.setdefault(self.old_structure.signature(net), ("net", self.port_net(net)))
                continue
            if inst not in self.routed.cells:
                continue
            master = self.old.cells[inst][0]
            if TRANSPARENT.match(master) or master in TIE:
                continue
            routed_master = self.routed.cells[inst][0]
            if function_of(routed_master) != function_of(master) and \
                    not (SEQUENTIAL.match(master) and SEQUENTIAL.match(routed_master)):
                continue
            routed_net = self.routed.net_of(inst, pin)
            if routed_net is None:
                continue
            available.setdefault(self.old_structure.signature(net), ("net", routed_net))
            if not SEQUENTIAL.match(master):
                value = self.old_simulation.value(net)
                if self.balanced(value):
                    by_function.setdefault((self.old_support.of(net), value), []).append((net, routed_net))
        self.available = available
        self.by_function = by_function

    # An input port reaches the logic through its input buffer, so new loads
    # go on the buffer's output.
    def port_net(self, port):
        loads = self.routed.loads.get(port, [])
        if len(loads) == 1:
            inst, pin = loads[0]
            master, pins = self.routed.cells[inst]
            if TRANSPARENT.match(master):
                (output,) = [n for p, n in pins.items() if p != pin]
                return output
        raise PatchError(f"input port {port} has no single input buffer in the routed layout")

    # A net whose patterns are nearly all one value (a decoder, say) can equal
    # another on every pattern and still differ, so only nets with at least
    # one pattern in twenty of either value are matched by function.
    def balanced(self, value):
        ones = bin(value).count("1")
        least = self.old_simulation.patterns // 20
        return least <= ones <= self.old_simulation.patterns - least

    def emit(self, line):
        self.lines.append(line)

    def new_net(self):
        self.added_nets += 1
        name = f"{self.prefix}_net_{self.added_nets}"
        self.emit(f"eco_net {name}")
        return name

    def resolve(self, net):
        """A routed net, existing or added, that carries the new netlist's net."""
        if net == "1'b0" or net == "1'b1":
            return ("tie", net[-1])
        signature = self.new_structure.signature(net)
        if signature in self.resolved:
            return self.resolved[signature]
        if signature in self.available:
            kind, name = self.available[signature]
            result = ("net", name)
            self.resolved[signature] = result
            return result
        # A net with the same registers, ports and patterns is taken only
        # once the solver proves it equal.
        value = self.new_simulation.value(net)
        if self.balanced(value):
            for old_net, routed_net in self.by_function.get((self.new_support.of(net), value), []):
                if self.miter.equal((self.new, self.new_keys, net), (self.old, self.old_keys, old_net)):
                    self.reused_by_function += 1
                    result = ("net", routed_net)
                    self.resolved[signature] = result
                    return result
                self.refused_by_proof += 1
        inst, pin = self.new.driver[net]
        if inst is None:
            raise PatchError(f"input port {pin} of the new netlist is not in the routed layout")
        master, pins = self.new.cells[inst]
        if master in TIE:
            result = ("tie", str(TIE[master]))
        elif TRANSPARENT.match(master):
            (input_net,) = [n for p, n in pins.items() if p != pin]
            result = self.resolve(input_net)
        elif SEQUENTIAL.match(master):
            raise PatchError(f"state {inst}/{pin} of the new netlist has no routed twin")
        else:
            name = f"{self.prefix}_{len(self.added_cells) + 1}"
            self.added_cells.append((name, master, inst))
            output = self.new_net()
            result = ("net", output)
            self.resolved[signature] = result
            self.emit(f"eco_cell {name} {master} {{{inst}}}")
            self.emit(f"eco_connect {name} {pin} net {output}")
            for input_pin, input_net in sorted(pins.items()):
                if input_pin == pin or input_pin in self.outputs[master]:
                    continue
                kind, value = self.resolve(input_net)
                self.emit(f"eco_connect {name} {input_pin} {kind} {{{value}}}")
            return result
        self.resolved[signature] = result
        return result

    def run(self):
        self.build_available()
        old_sinks = sinks(self.old, self.old_keys, self.outputs)
        new_sinks = sinks(self.new, self.new_keys, self.outputs)
        old_state = {self.old_keys[n] for n, (m, _) in self.old.cells.items() if SEQUENTIAL.match(m)}
        new_state = {self.new_keys[n] for n, (m, _) in self.new.cells.items() if SEQUENTIAL.match(m)}

        # New state first, so that cones can end on it
        for name, (master, pins) in sorted(self.new.cells.items()):
            key = self.new_keys.get(name)
            if not SEQUENTIAL.match(master) or key in old_state:
                continue
            if master.startswith("fakeregfile"):
                raise PatchError(f"a new bank macro {name} cannot be added by an ECO")
            if CLOCK_GATE.match(master):
                # Synthesis numbers its gates, so a new gate can take the
                # name of an old one.
                placed_name = layout_name(name)
                if name in self.routed.cells:
                    placed_name = layout_name(name.replace("clockgate$_", "clockgate$_eco_"))
                self.gate_names[name] = placed_name
                self.new_gates.append(placed_name)
                self.emit(f"eco_cell {{{placed_name}}} {master} {{{name}}}")
            else:
                if master not in SCAN_TWIN:
                    raise PatchError(f"new register {name} is a {master}, which has no scan twin here")
                self.new_flops.append(name)
                self.gate_names[name] = layout_name(name)
                self.emit(f"eco_cell {{{layout_name(name)}}} {SCAN_TWIN[master]} {{{name}}}")
            for pin, net in pins.items():
                if pin in self.outputs[master] and net is not None:
                    output = self.new_net()
                    self.emit(f"eco_connect {{{self.gate_names.get(name, name)}}} {pin} net {output}")
                    self.resolved[self.new_structure.signature(net)] = ("net", output)

        # Old state that the new netlist no longer holds
        removed_state = sorted(old_state - new_state)
        for name, (master, _) in sorted(self.old.cells.items()):
            if self.old_keys.get(name) in removed_state:
                if name not in self.routed.cells:
                    raise PatchError(f"removed register {name} is not in the routed layout")
                self.removed.append(name)
                self.emit(f"eco_remove {{{name}}}")

        # Sinks whose cone changed
        changed = []
        for key, (inst, pin, net) in sorted(new_sinks.items(), key=lambda item: str(item[0])):
            new_signature = self.new_structure.signature(net)
            if key in old_sinks:
                old_inst, old_pin, old_net = old_sinks[key]
                if self.old_structure.signature(old_net) == new_signature:
                    continue
                # A cone that synthesis built another way is taken as the same
                # where it reads the same registers and ports and every pattern
                # agrees, unless it is listed as forced. The equivalence check
                # of the final netlist is formal, so a miss here is caught there.
                if key[0] not in self.forced and pin != "CLK" and \
                        self.old_support.of(old_net) == self.new_support.of(net) and \
                        self.old_simulation.value(old_net) == self.new_simulation.value(net):
                    self.same_by_simulation += 1
                    continue
                target = old_inst
            else:
                target = self.gate_names.get(inst, inst)
                old_inst = None
            changed.append((key, inst, pin, net, target))
        for key, inst, pin, net, target in changed:
            if inst is None:
                kind, value = self.resolve(net)
                self.emit(f"eco_port {pin} {kind} {{{value}}}")
                self.rewired.append(("port", pin))
                continue
            master = self.new.cells[inst][0]
            if pin == "CLK":
                self.clock_of(inst, target, net)
                continue
            kind, value = self.resolve(net)
            self.emit(f"eco_rewire {{{target}}} {pin} {kind} {{{value}}}")
            self.rewired.append((target, pin))
        for name in self.new_flops:
            self.emit(f"eco_scan {{{layout_name(name)}}}")
        return changed

    def clock_of(self, inst, target, net):
        """Clock pin of a new or moved register or gate: the routed clock net of
        a register or gate whose old clock has the same source."""
        signature = self.new_structure.signature(net)
        if signature in self.resolved:
            kind, value = self.resolved[signature]
            self.emit(f"eco_rewire {{{target}}} CLK {kind} {{{value}}}")
            self.rewired.append((target, "CLK"))
            return
        siblings = []
        for name, (master, pins) in self.old.cells.items():
            if not SEQUENTIAL.match(master) or "CLK" not in pins:
                continue
            if self.old_structure.signature(pins["CLK"]) == signature and name in self.routed.cells:
                siblings.append(name)
        if not siblings:
            raise PatchError(f"no routed register or gate shares the clock of {inst}")
        self.emit(f"eco_clock {{{target}}} {{{' '.join('{' + s + '}' for s in sorted(siblings))}}}")
        self.rewired.append((target, "CLK"))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="synthesized netlist of the routed layout")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("routed", help="netlist written from the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--forced", help="file of registers whose cones are rebuilt in any case")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--sat", required=True,
                        help="SAT solver command: takes a DIMACS file and a proof file, exits 20 on a proof")
    parser.add_argument("--patch", required=True, help="layout script to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        outputs = read_lef_outputs(arguments.lef)
        old = Netlist(arguments.old, outputs)
        new = Netlist(arguments.new, outputs)
        routed = Netlist(arguments.routed, outputs)
        if old.inputs != new.inputs or old.outputs != new.outputs:
            raise PatchError("the ports differ between the two netlists, and an ECO keeps the ports")
        functions = read_liberty_functions(arguments.liberty)
        forced = set()
        if arguments.forced:
            with open(arguments.forced) as handle:
                forced = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        patch = Patch(old, new, routed, outputs, functions, forced, arguments.prefix,
                      shlex.split(arguments.sat), os.path.dirname(os.path.abspath(arguments.patch)))
        changed = patch.run()
    except PatchError as error:
        print(f"eco_netlist: FAIL {error}")
        return 1

    with open(arguments.patch, "w") as handle:
        handle.write("# Written by scripts/eco_netlist.py; do not edit.\n")
        handle.write(f"# old {arguments.old}\n# new {arguments.new}\n# routed {arguments.routed}\n")
        for line in patch.lines:
            handle.write(line + "\n")
    cells = collections.Counter(master for _, master, _ in patch.added_cells)
    with open(arguments.report, "w") as handle:
        handle.write(f"sinks changed          {len(changed)}\n")
        handle.write(f"sinks same by patterns {patch.same_by_simulation}\n")
        handle.write(f"nets reused by function {patch.reused_by_function} (proved by {patch.miter.calls} solver calls)\n")
        handle.write(f"matches refused         {patch.refused_by_proof}\n")
        handle.write(f"registers added        {len(patch.new_flops)}\n")
        handle.write(f"clock gates added      {len(patch.new_gates)}\n")
        handle.write(f"registers removed      {len(patch.removed)}\n")
        handle.write(f"logic cells added      {len(patch.added_cells)}\n")
        handle.write(f"nets added             {patch.added_nets}\n")
        for key, inst, pin, net, target in changed:
            handle.write(f"changed {key[0]} {pin}\n")
        for master, count in sorted(cells.items()):
            handle.write(f"cell {master} {count}\n")
    print(f"eco_netlist: {len(changed)} sinks changed, {len(patch.new_flops)} registers and "
          f"{len(patch.new_gates)} clock gates added, {len(patch.removed)} registers removed, "
          f"{len(patch.added_cells)} logic cells added")
    return 0


if __name__ == "__main__":
    sys.exit(main())

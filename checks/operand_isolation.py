#!/usr/bin/env python3
# ==============================================================================
# operand_isolation.py : lane operand monitor and its report
# ==============================================================================

import argparse
import ast
import os
import re
import sys
from collections import Counter, defaultdict

PHASES = ("full", "quarter", "idle")


class CheckError(Exception):
    pass


def fail(message):
    print(f"operand_isolation: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Register list
# ------------------------------------------------------------------------------

def evaluate(text, names):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in names:
            return names[node.id]
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.FloorDiv)):
            left, right = walk(node.left), walk(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            return left // right
        raise CheckError(f"cannot evaluate '{text}'")
    try:
        return walk(ast.parse(text.strip(), mode="eval"))
    except SyntaxError:
        raise CheckError(f"cannot evaluate '{text}'")


def read_list(path):
    stages = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            unread = CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            lanes = None
            if len(words) > 3 and words[2] == "lanes":
                if not all(word.isdigit() for word in words[3:]):
                    raise unread
                lanes = [int(word) for word in words[3:]]
            if words[0] == "stage" and (len(words) == 2 or lanes):
                stages.append({"name": words[1], "lanes": lanes, "flags": [], "operand": [],
                               "line": f"{path}:{number}"})
            elif words[0] == "operand" and (len(words) == 2 or lanes) and stages:
                stages[-1]["operand"].append((words[1], lanes))
            elif words[0] == "edge" and len(words) == 2 and stages:
                stages[-1]["flags"].append((words[1], 0))
            elif words[0] == "edge_before" and len(words) in (2, 3) and stages:
                delay = words[2] if len(words) == 3 else "1"
                if not delay.isdigit() or int(delay) < 1:
                    raise unread
                stages[-1]["flags"].append((words[1], int(delay)))
            else:
                raise unread
    for stage in stages:
        if not stage["operand"] or not stage["flags"]:
            raise CheckError(f"{stage['line']}: stage {stage['name']} needs operands and an edge flag")
    if not stages:
        raise CheckError(f"{path} lists no stage")
    return stages


def expand(name, lane):
    return re.sub(r"\{([^}]*)\}", lambda match: str(evaluate(match.group(1), {"lane": lane})), name)


NAME = re.compile(r"^((?:[A-Za-z_]\w*(?:\[\d+\])?\.)*)([A-Za-z_]\w*)(?:\[(\d+)(?::(\d+))?\])?$")


def split_name(name):
    match = NAME.match(name)
    if not match:
        raise CheckError(f"cannot read register name '{name}'")
    path = [part for part in match.group(1).split(".") if part]
    register = match.group(2)
    if match.group(3) is None:
        select = None
    elif match.group(4) is None:
        select = (int(match.group(3)), int(match.group(3)))
    else:
        select = (int(match.group(3)), int(match.group(4)))
    return path, register, select


# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

# Text of an RTL file with its includes in place, from the file's own folder
# or the include folders
def read_source(path, includes, depth=0):
    if depth > 8:
        raise CheckError(f"{path}: includes nested too deep")

    def insert(match):
        for folder in [os.path.dirname(path)] + includes:
            candidate = os.path.join(folder, match.group(1))
            if os.path.isfile(candidate):
                return read_source(candidate, includes, depth + 1)
        raise CheckError(f"{path}: include {match.group(1)} is in no include folder")

    text = re.sub(r"//[^\n]*", "", open(path).read())
    return re.sub(r'`include\s+"([^"]+)"', insert, text)


class Rtl:
    def __init__(self, files, top, includes):
        self.modules = {}
        for path in files:
            text = read_source(path, includes)
            for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
                self.modules[match.group(1)] = match.group(2)
        if top not in self.modules:
            raise CheckError(f"no module {top} in the RTL")
        self.top = top
        lanes = re.search(r"\bparameter\s+LANES\s*=\s*(\d+)", self.modules[top])
        if not lanes:
            raise CheckError(f"module {top} sets no LANES")
        self.lanes = int(lanes.group(1))

    def module_of(self, path, name):
        module = self.top
        for part in path:
            block = re.match(r"(\w+)\[(\d+)\]$", part)
            text = self.modules[module]
            if block:
                if not re.search(r"\bbegin\s*:\s*" + block.group(1) + r"\b", text):
                    raise CheckError(f"{name}: no block {block.group(1)} in module {module}")
                continue
            found = None
            pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?" + part + r"\s*\("
            for match in re.finditer(pattern, text, re.M):
                if match.group(1) in self.modules:
                    found = match.group(1)
            if found is None:
                raise CheckError(f"{name}: no instance {part} in module {module}")
            module = found
        return module

    def register(self, name):
        path, register, select = split_name(name)
        module = self.module_of(path, name)
        declaration = re.search(r"\breg\s+(?:signed\s+)?(?:\[([^\]:]+):([^\]]+)\]\s*)?" + register + r"\s*[;,)=]",
                                self.modules[module])
        if not declaration:
            raise CheckError(f"{name}: no register {register} in module {module}")
        if declaration.group(1) is None:
            high = low = None
        else:
            high = evaluate(declaration.group(1), {"LANES": self.lanes})
            low = evaluate(declaration.group(2), {"LANES": self.lanes})
            if low > high:
                raise CheckError(f"{name}: ascending range in module {module}")
        if select is not None:
            if high is None or select[1] < low or select[0] > high or select[1] > select[0]:
                raise CheckError(f"{name}: select outside the register of module {module}")
            high, low = select
        return path, register, high, low


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)


def read_netlist(path):
    flops = {}
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        pins = match.group(3)
        if ".CLK(" not in pins.replace(" ", ""):
            continue
        output = re.search(r"\.(QN|Q)\s*\(", pins)
        if not output:
            continue
        instance = match.group(2).lstrip("\\")
        name = re.sub(r"\$.*$", "", instance)
        bit = re.match(r"^(.*)\[(\d+)\]$", name)
        key = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        if key in flops:
            raise CheckError(f"two flops of the netlist hold {name}")
        flops[key] = (instance, output.group(1))
    if not flops:
        raise CheckError(f"{path} holds no flop")
    return flops


# ------------------------------------------------------------------------------
# Monitor
# ------------------------------------------------------------------------------

def resolve(arguments):
    rtl = Rtl(arguments.rtl, arguments.top, arguments.include)
    flops = read_netlist(arguments.netlist) if arguments.netlist else None
    scope = arguments.scope
    stages = []
    registers = []

    def signals(name, lane, stage, is_flag):
        text = expand(name, lane)
        try:
            path, register, high, low = rtl.register(text)
        except CheckError as error:
            raise CheckError(f"lane {lane} stage {stage}: {error}")
        base = ".".join(path + [register])
        if is_flag and high is not None and high != low:
            raise CheckError(f"lane {lane} stage {stage}: flag {text} is wider than one bit")
        if flops is None:
            select = "" if high is None else (f"[{high}]" if high == low else f"[{high}:{low}]")
            width = 1 if high is None else high - low + 1
            return [(base + select, base + select, f"{scope}.{base}{select}", width)]
        found = []
        whole = base if high is None else f"{base}[{high}:{low}]"
        for bit in ([None] if high is None else range(low, high + 1)):
            key = (base, bit)
            if key not in flops:
                shown = base if bit is None else f"{base}[{bit}]"
                raise CheckError(f"lane {lane} stage {stage}: {shown} not found in the netlist")
            instance, pin = flops[key]
            value = f"{scope}.\\{instance} .{pin}"
            if is_flag and pin == "QN":
                value = f"(~{value})"
            found.append((instance.split("$")[0], whole, value, 1))
        return found

    for lane in range(rtl.lanes):
        for entry in arguments.stages:
            if entry["lanes"] is not None and lane not in entry["lanes"]:
                continue
            index = len(stages)
            stage = {"index": index, "lane": lane, "name": entry["name"],
                     "flags": [(value, delay) for name, delay in entry["flags"]
                               for _shown, _whole, value, _width in signals(name, lane, entry["name"], True)]}
            stages.append(stage)
            for name, only in entry["operand"]:
                if only is not None and lane not in only:
                    continue
                for shown, whole, value, width in signals(name, lane, entry["name"], False):
                    registers.append({"index": len(registers), "stage": index, "name": shown, "whole": whole,
                                      "value": value, "width": width})
    for lane in range(rtl.lanes):
        if not any(stage["lane"] == lane for stage in stages):
            raise CheckError(f"lane {lane} has no stage in the list")
    return rtl.lanes, stages, registers


def write_monitor(arguments):
    arguments.stages = read_list(arguments.list)
    lanes, stages, registers = resolve(arguments)
    count = len(stages)
    source = "netlist" if arguments.netlist else "rtl"
    out = [f"// Written by checks/operand_isolation.py from {arguments.list}.",
           "`timescale 1ns/1ps", "",
           "module operand_isolation_monitor (input clk);", "",
           "  integer file;",
           "  integer slots = 0;",
           "  string  path;",
           f"  reg [{count - 1}:0] allowed;"]
    history = [(stage["index"], value, delay) for stage in stages for value, delay in stage["flags"] if delay]
    out += [f"  reg [{delay}:1] history_{k} = 0;" for k, (_index, _value, delay) in enumerate(history)]
    out += [f"  reg [{r['width'] - 1}:0] held_{r['index']};" for r in registers]
    out += ["",
            "  initial begin",
            '    if (!$value$plusargs("isolation_file=%s", path)) begin',
            '      $display("operand_isolation: FAIL no +isolation_file");',
            "      $fatal(1);",
            "    end",
            '    file = $fopen(path, "w");',
            "    if (file == 0) begin",
            '      $display("operand_isolation: FAIL cannot write %s", path);',
            "      $fatal(1);",
            "    end",
            f'    $fwrite(file, "design {source} {arguments.design}\\n");',
            f'    $fwrite(file, "lanes {lanes}\\n");']
    out += [f'    $fwrite(file, "stage {s["index"]} {s["lane"]} {s["name"]}\\n");' for s in stages]
    out += [f'    $fwrite(file, "register {r["index"]} {r["stage"]} {r["width"]} {r["whole"]} {r["name"]}\\n");'
            for r in registers]
    out += ["  end", "",
            "  always @(negedge clk) begin"]
    for stage in stages:
        terms = [value for value, delay in stage["flags"] if not delay]
        terms += [f"history_{k}[{delay}]" for k, (index, _value, delay) in enumerate(history)
                  if index == stage["index"]]
        out.append(f"    allowed[{stage['index']}] = {' | '.join(terms)};")
    out += ['    $fwrite(file, "slot %0.3f %b\\n", $realtime, allowed);',
            "    if (slots > 0) begin"]
    for r in registers:
        out.append(f"      if (!allowed[{r['stage']}] && ({r['value']} != held_{r['index']}))")
        out.append(f'        $fwrite(file, "change %0.3f {r["index"]} %0d\\n", $realtime, '
                   f'$countones({r["value"]} ^ held_{r["index"]}));')
    out.append("    end")
    out += [f"    held_{r['index']} = {r['value']};" for r in registers]
    for k, (_index, value, delay) in enumerate(history):
        out.append(f"    history_{k} = " + (f"{{history_{k}[{delay - 1}:1], {value}}};" if delay > 1 else f"{value};"))
    out += ["    slots = slots + 1;",
            "  end", "",
            "  final begin",
            '    $fwrite(file, "end %0.3f %0d\\n", $realtime, slots);',
            "    $fclose(file);",
            "  end", "",
            "endmodule", "",
            "bind jde_tb operand_isolation_monitor u_operand_isolation (.clk(clk_smp));"]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    bits = sum(r["width"] for r in registers)
    print(f"operand_isolation: monitor of {arguments.design}, {lanes} lanes, {count} lane stages, "
          f"{len(registers)} registers, {bits} bits, in {arguments.output}")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def read_run(path):
    figures = {}
    passed = failed = started = False
    for line in open(path, errors="replace"):
        if line.startswith("BENCH PASS"):
            passed = True
        elif line.startswith("BENCH FAIL"):
            failed = True
        elif line.startswith("test power,"):
            started = True
        elif line.startswith("FIGURE "):
            words = line.split()
            if len(words) != 3:
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
    if not started:
        raise CheckError(f"{path} is no power run")
    if failed or not passed:
        raise CheckError(f"{path}: the bench did not reach BENCH PASS")
    bounds = {}
    for phase in PHASES:
        for end in ("start", "end"):
            key = f"{phase}_{end}_ns"
            if key not in figures:
                raise CheckError(f"{path} has no FIGURE {key}")
        bounds[phase] = (figures[f"{phase}_start_ns"], figures[f"{phase}_end_ns"])
        if bounds[phase][1] <= bounds[phase][0]:
            raise CheckError(f"{path}: phase {phase} ends before it starts")
    return bounds


def read_monitor(path):
    kind = design = lanes = closed = None
    stages = {}
    registers = {}
    slots = []
    changes = []
    for number, line in enumerate(open(path, errors="replace"), 1):
        words = line.split()
        where = f"{path}:{number}"
        try:
            if closed is not None:
                raise ValueError
            if words[0] == "design" and len(words) >= 3 and words[1] in ("rtl", "netlist") and design is None:
                kind, design = words[1], " ".join(words[2:])
            elif words[0] == "lanes" and len(words) == 2 and lanes is None:
                lanes = int(words[1])
            elif words[0] == "stage" and len(words) == 4 and not slots:
                if int(words[1]) != len(stages):
                    raise ValueError
                stages[int(words[1])] = (int(words[2]), words[3])
            elif words[0] == "register" and len(words) == 6 and not slots:
                if int(words[1]) != len(registers) or int(words[2]) not in stages or int(words[3]) < 1:
                    raise ValueError
                registers[int(words[1])] = (int(words[2]), int(words[3]), words[4], words[5])
            elif words[0] == "slot" and len(words) == 3:
                if len(words[2]) != len(stages) or set(words[2]) - {"0", "1"}:
                    raise ValueError
                slots.append((float(words[1]), words[2][::-1]))
            elif words[0] == "change" and len(words) == 4:
                if int(words[2]) not in registers or not slots or float(words[1]) != slots[-1][0]:
                    raise ValueError
                if not 1 <= int(words[3]) <= registers[int(words[2])][1]:
                    raise ValueError
                changes.append((float(words[1]), int(words[2]), int(words[3])))
            elif words[0] == "end" and len(words) == 3:
                closed = int(words[2])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{where}: cannot read '{line.strip()}'")
    if design is None or lanes is None or not stages or not registers:
        raise CheckError(f"{path} has no header")
    if closed is None:
        raise CheckError(f"{path} has no end line, so the run did not finish")
    if closed != len(slots):
        raise CheckError(f"{path} ends after {closed} slots but holds {len(slots)}")
    return kind, design, lanes, stages, registers, slots, changes


def report(arguments):
    bounds = read_run(arguments.run_log)
    kind, design, lanes, stages, registers, slots, changes = read_monitor(arguments.monitor_log)
    start, end = bounds["full"][0], bounds["idle"][1]

    def inside(time):
        return start <= time < end

    def phase_of(time):
        for phase in PHASES:
            if bounds[phase][0] <= time < bounds[phase][1]:
                return phase
        return None

    # Edges by lane stage over the span and in the idle phase
    entry = {}
    for index, (lane, _name) in sorted(stages.items()):
        entry.setdefault(lane, index)
    checked = 0
    edges = Counter()
    idle_edges = Counter()
    for time, flags in slots:
        if not inside(time):
            continue
        checked += 1
        for index, flag in enumerate(flags):
            if flag == "1":
                edges[index] += 1
                if phase_of(time) == "idle":
                    idle_edges[index] += 1

    # One change is one register of the RTL taking a new value in one slot,
    # however many of its flops toggle
    by_lane = defaultdict(dict)
    for time, index, bits in changes:
        if inside(time):
            stage, _width, whole, name = registers[index]
            found = by_lane[stages[stage][0]].setdefault((time, whole), [stage, name, 0])
            found[2] += bits

    print(f"operand_isolation: {design}, {lanes} lanes, {len({r[2] for r in registers.values()})} registers, "
          f"{sum(r[1] for r in registers.values())} bits, slots from {start:.1f} to {end:.1f} ns")
    problems = []
    total = 0
    for lane in range(lanes):
        found = by_lane[lane]
        total += len(found)
        phases = Counter(phase_of(time) for time, _whole in found)
        print(f"operand_isolation: lane {lane}: {checked} slots checked, {edges[entry[lane]]} edges, "
              f"{len(found)} operand changes without an edge (full {phases['full']}, "
              f"quarter {phases['quarter']}, idle {phases['idle']})")
        for (time, whole), (stage, name, _bits) in list(found.items())[:3]:
            flop = f", flop {name}" if kind == "netlist" else ""
            print(f"operand_isolation: lane {lane} change at {time:.3f} ns in {whole} ({stages[stage][1]}{flop})")
        slots_by_register = Counter(whole for _time, whole in found)
        bits_by_register = Counter()
        for (_time, whole), (_stage, _name, bits) in found.items():
            bits_by_register[whole] += bits
        for whole, number in sorted(slots_by_register.items(), key=lambda item: (-item[1], item[0])):
            print(f"operand_isolation: lane {lane} register {whole}: {number} changes, "
                  f"{bits_by_register[whole]} bit toggles")
        if edges[entry[lane]] == 0:
            problems.append(f"lane {lane} saw no edge")
    for index, (lane, name) in sorted(stages.items()):
        if edges[index] == 0:
            problems.append(f"stage {name} of lane {lane} held no edge")
        if idle_edges[index]:
            problems.append(f"stage {name} of lane {lane} held an edge in {idle_edges[index]} idle slots")
    if checked == 0:
        problems.append("no slot inside the phases")
    if total:
        problems.append(f"{total} operand changes without an edge")
    if problems:
        print(f"operand_isolation: FAIL {'; '.join(problems[:6])}")
        sys.exit(1)
    print(f"operand_isolation: PASS {checked} slots in each of {lanes} lanes, no operand change without an edge")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Monitor of lane operand registers and its report.")
    commands = parser.add_subparsers(dest="command", required=True)
    monitor = commands.add_parser("monitor", help="write the monitor bound into the bench")
    monitor.add_argument("--list", required=True)
    monitor.add_argument("--design", required=True, help="label of the design in the report")
    monitor.add_argument("--top", required=True)
    monitor.add_argument("--include", action="append", default=[], help="folder of the RTL's includes")
    monitor.add_argument("--scope", default="jde_tb.dut")
    monitor.add_argument("--netlist", help="netlist whose flops are watched; the RTL otherwise")
    monitor.add_argument("--output", required=True)
    monitor.add_argument("rtl", nargs="+", help="RTL files, for register widths and LANES")
    check = commands.add_parser("report", help="figures and verdict of one run")
    check.add_argument("monitor_log")
    check.add_argument("run_log")
    arguments = parser.parse_args()
    if arguments.command == "monitor":
        write_monitor(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        fail(error)

# ==============================================================================
# liberty_models.py : Verilog cell models from Liberty functions
# ==============================================================================

import argparse
import gzip
import re
import sys

CELL_NAME = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL|SRAM))\b")
GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")

# Attributes kept for each kind of group; timing and power tables are skipped.
KEPT = {
    "cell": {"clock_gating_integrated_cell"},
    "pin": {"direction", "function", "state_function", "three_state",
            "clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
            "clock_gate_out_pin"},
    "ff": {"clocked_on", "next_state", "clear", "preset"},
    "latch": {"enable", "data_in", "clear", "preset"},
}


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            opens = line.count("{")
            closes = line.count("}")
            match = GROUP.match(line)
            if match:
                kind = match.group(1)
                name = match.group(2).strip().strip('"')
                record = None
                if kind == "cell":
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {"name": name, "attributes": {}, "pins": {}, "ff": None,
                                "latch": None, "statetable": False}
                        record = cell["attributes"]
                elif cell is not None and len(stack) == 2 and kind == "pin":
                    record = cell["pins"].setdefault(name, {})
                elif cell is not None and len(stack) == 2 and kind in ("ff", "latch"):
                    record = {"variables": [v.strip() for v in name.split(",")]}
                    cell[kind] = record
                elif cell is not None and len(stack) == 2 and kind == "statetable":
                    cell["statetable"] = True
                stack.append((kind, record))
                opens -= 1
            elif stack and stack[-1][1] is not None:
                match = ATTRIBUTE.match(line)
                if match and match.group(1) in KEPT.get(stack[-1][0], ()):
                    stack[-1][1][match.group(1)] = match.group(2).strip().strip('"')
            stack.extend([("", None)] * opens)
            for _ in range(closes):
                if not stack:
                    raise LibertyError(f"{path}:{number}: closing brace outside any group")
                kind, _record = stack.pop()
                if kind == "cell" and cell is not None:
                    cells[cell["name"]] = cell
                    cell = None
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open at the end")


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def to_verilog(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function '{text}' at '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = peek()
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{text}'")
        elif token == "!":
            value = f"(~{primary()})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise LibertyError(f"function '{text}' names '{token}', which is no pin or state")
            value = names[token]
        else:
            raise LibertyError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if peek() is not None:
        raise LibertyError(f"trailing '{peek()}' in '{text}'")
    return result


# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(p for p, a in pins.items() if a.get("direction") == "input")
    outputs = sorted(p for p, a in pins.items() if a.get("direction") == "output")
    for pin, attributes in pins.items():
        if attributes.get("direction") not in ("input", "output", "internal"):
            raise LibertyError(f"{name}: pin {pin} has direction '{attributes.get('direction')}'")
        if "three_state" in attributes:
            raise LibertyError(f"{name}: pin {pin} is three-state")
    names = {pin: pin for pin in inputs}
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    gating = cell["attributes"].get("clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            raise LibertyError(f"{name}: clock gate of kind '{gating}' has no model here")
        role = {}
        for pin, attributes in pins.items():
            for key in ("clock", "enable", "test", "out"):
                if attributes.get(f"clock_gate_{key}_pin") == "true":
                    role[key] = pin
        if set(role) != {"clock", "enable", "test", "out"}:
            raise LibertyError(f"{name}: clock gate pins not all marked ({sorted(role)})")
        lines += [
            "  reg enable_latched;",
            f"  always @(*) if (!{role['clock']}) enable_latched = {role['enable']} | {role['test']};",
            f"  assign {role['out']} = {role['clock']} & enable_latched;",
            "endmodule",
        ]
        return "\n".join(lines)
    if cell["statetable"]:
        raise LibertyError(f"{name}: a state table outside a clock gate has no model here")

    storage = cell["ff"] or cell["latch"]
    if storage is not None:
        variables = storage["variables"]
        if len(variables) != 2:
            raise LibertyError(f"{name}: storage group with variables {variables}")
        state, complement = variables
        names[state] = "state"
        names[complement] = "(~state)"
        lines.append("  reg state;")
        if storage.get("clear") or storage.get("preset"):
            raise LibertyError(f"{name}: asynchronous clear or preset has no model here")
        if cell["ff"] is not None:
            lines += [
                f"  wire clocked = {to_verilog(storage['clocked_on'], names)};",
                f"  wire next_state = {to_verilog(storage['next_state'], names)};",
                "  always @(posedge clocked) state <= next_state;",
            ]
        else:
            lines += [
                f"  wire transparent = {to_verilog(storage['enable'], names)};",
                f"  wire data = {to_verilog(storage['data_in'], names)};",
                "  always @(*) if (transparent) state = data;",
            ]

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the kit cells that sources use.")
    parser.add_argument("--source", action="append", default=[], required=True,
                        help="netlist or RTL whose kit cell names are modelled")
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    wanted = set()
    for path in arguments.source:
        with open(path) as handle:
            wanted.update(CELL_NAME.findall(handle.read()))
    if not wanted:
        raise LibertyError("the sources name no kit cell")

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, wanted, cells)
    missing = sorted(wanted - set(cells))
    if missing:
        raise LibertyError(f"no Liberty cell for {len(missing)} names: {' '.join(missing[:10])}")

    with open(arguments.output, "w") as handle:
        handle.write("// Written by checks/liberty_models.py from the kit's Liberty files.\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            handle.write(model(cells[name]) + "\n\n")
    print(f"liberty_models: {len(cells)} cell models in {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (LibertyError, OSError) as error:
        print(f"liberty_models: FAIL {error}", file=sys.stderr)
        sys.exit(1)

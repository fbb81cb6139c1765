#!/usr/bin/env python3
# ==============================================================================
# stitch_spef.py : macro SPEF joined to the nets of a test top
# ==============================================================================
"""Write one SPEF for a structural top that holds the macro once, so that
nets crossing the macro's edge keep the wire between the port and the
macro's cells.

Usage: stitch_spef.py TOP_NETLIST INSTANCE MACRO_SPEF OUTPUT

The macro's nets are renamed under INSTANCE/. A net with a port becomes the
top net on that port: the port node is taken by the top's one cell pin on
the net, or by the top's port of the same net, to which every other top pin
is tied by a 1 mOhm resistor. Nets of the top alone get no parasitics.
"""

import re
import sys

# Pins of the flops and clock buffers of the test top
TOP_PINS = {"CLK": "I", "D": "I", "QN": "O", "A": "I", "Y": "O"}
TIE_OHMS = 0.001

INSTANCE = re.compile(r"(\w+)\s+(\w+)\s*\(((?:\s*\.\w+\s*\([^()]*\)\s*,?)*)\s*\)\s*;")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"\b(input|output)\s+wire\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)")


def fail(message):
    raise SystemExit(f"stitch_spef: {message}")


def read_top(path, instance):
    """Return the top ports {name: direction}, the macro's connections
    {pin or bus: net expression} and the other cells' pins by net."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = text[:text.index(");")]
    ports = {}
    for direction, high, low, name in PORT.findall(header):
        bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            ports[bit] = "I" if direction == "input" else "O"
    macro = None
    pins = {}
    for cell, name, body in INSTANCE.findall(text[text.index(");") + 2:]):
        connections = dict(CONNECTION.findall(body))
        if name == instance:
            macro = connections
            continue
        for pin, net in connections.items():
            if pin not in TOP_PINS:
                fail(f"{name} ({cell}) has pin {pin}, which no flop or buffer of the top has")
            pins.setdefault(net, []).append((name, pin, cell))
    if macro is None:
        fail(f"no instance {instance} in {path}")
    return ports, macro, pins


def top_net(macro, port):
    """The top net on a macro port bit such as smp_data[3]."""
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", port)
    if not match:
        fail(f"port name {port} is not NAME or NAME[BIT]")
    base, bit = match.groups()
    if port in macro:
        return macro[port]
    if base not in macro:
        fail(f"macro port {port} is not connected in the top")
    net = macro[base]
    if not re.fullmatch(r"\w+", net):
        fail(f"bus {base} is connected to {net}, which is not a plain bus name")
    return f"{net}[{bit}]"


def top_module(path):
    """Name of the first module of the top netlist."""
    for line in open(path):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            return found.group(1)
    fail(f"no module in {path}")


def main():
    if len(sys.argv) != 5:
        fail("usage: stitch_spef.py TOP_NETLIST INSTANCE MACRO_SPEF OUTPUT")
    top_path, instance, spef_path, out_path = sys.argv[1:]
    ports, macro, pins = read_top(top_path, instance)

    # Port nets and their ports
    port_nets = {}
    net = None
    count = 0
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                count += 1
            elif line.startswith("*P ") and net is not None:
                if net in port_nets:
                    fail(f"net {net} carries two ports, {port_nets[net]} and {line.split()[1]}")
                port_nets[net] = line.split()[1]
            elif line.startswith("*END"):
                net = None
    if not port_nets:
        fail(f"no port nets in {spef_path}")

    # Each macro port is replaced by one node of the top
    stitches = {}
    for port in port_nets.values():
        net = top_net(macro, port)
        others = pins.get(net, [])
        if net in ports:
            stitches[port] = {"net": net, "node": net, "port": ports[net], "ties": others}
        elif len(others) == 1:
            name, pin, cell = others[0]
            stitches[port] = {"net": net, "node": f"{name}:{pin}", "pin": (name, pin, cell), "ties": []}
        else:
            fail(f"top net {net} on port {port} has {len(others)} cell pins and no port")
    renamed = {index: stitches[port]["net"] for index, port in port_nets.items()}

    out = open(out_path, "w")
    nets = 0
    section = None
    stitch = None
    resistors = 0
    with open(spef_path) as spef:
        for line in spef:
            words = line.split()
            if line.startswith("*DESIGN "):
                out.write(f'*DESIGN "{top_module(top_path)}"\n')
                continue
            if line.startswith("*") and not line.startswith("*D_NET") and words and words[0] in (
                    "*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
                if section == "*PORTS":
                    out.write("*PORTS\n")
                    for port, direction in sorted(ports.items()):
                        out.write(f"{port} {direction}\n")
                    continue
                if section == "*RES" and stitch:
                    stitch["resistors"] = True
                if section == "*END" and stitch:
                    if stitch["ties"] and not stitch.get("resistors"):
                        out.write("*RES\n")
                    for name, pin, cell in stitch["ties"]:
                        resistors += 1
                        out.write(f"{resistors} {stitch['node']} {name}:{pin} {TIE_OHMS}\n")
                    stitch = None
                out.write(line)
                continue
            if section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                name = renamed.get(words[0], f"{instance}/{words[1]}")
                out.write(f"{words[0]} {name}\n")
                continue
            if line.startswith("*D_NET"):
                section = "*D_NET"
                index = words[1]
                stitch = dict(stitches[port_nets[index]]) if index in port_nets else None
                resistors = 0
                nets += 1
                out.write(line)
                continue
            if section == "*PORTS":
                continue
            if stitch is None:
                out.write(line)
                continue

            # A port net of the macro
            if section == "*CONN" and words[0] == "*P":
                if "pin" in stitch:
                    name, pin, cell = stitch["pin"]
                    out.write(f"*I {name}:{pin} {TOP_PINS[pin]} *D {cell}\n")
                else:
                    out.write(f"*P {stitch['node']} {stitch['port']}\n")
                    for name, pin, cell in stitch["ties"]:
                        out.write(f"*I {name}:{pin} {TOP_PINS[pin]} *D {cell}\n")
                continue
            if section in ("*CAP", "*RES") and words and words[0].isdigit():
                port = port_nets[index]
                words = [stitch["node"] if word == port else word for word in words]
                if section == "*RES":
                    resistors = int(words[0])
                out.write(" ".join(words) + "\n")
                continue
            out.write(line)
    out.close()
    if nets != count:
        fail(f"wrote {nets} nets of the {count} in {spef_path}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# mutant_model.py : single-clock proof model of the engine
# ==============================================================================
"""usage: mutant_model.py IN.json OUT.json TOP"""

import json
import sys


def main(source, target, top):
    design = json.load(open(source))
    if top not in design["modules"]:
        sys.exit("mutant_model: no module %s in %s" % (top, source))
    module = design["modules"][top]
    cells = module["cells"]
    ports = module["ports"]
    netnames = module["netnames"]

    next_bit = 1 + max(
        bit
        for item in list(cells.values()) + list(ports.values())
        for bits in (item.get("connections", {}).values() if "connections" in item else [item["bits"]])
        for bit in bits
        if isinstance(bit, int)
    )
    for net in netnames.values():
        next_bit = max(next_bit, 1 + max([b for b in net["bits"] if isinstance(b, int)] or [0]))

    def fresh(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    def add_port(name, direction, bits):
        ports[name] = {"direction": direction, "bits": bits}
        netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def add_cell(name, kind, parameters, directions, connections):
        cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def binary(kind, name, left, right):
        width = len(left)
        out = fresh(width)
        add_cell(name, kind,
                 {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": width},
                 {"A": "input", "B": "input", "Y": "output"},
                 {"A": left, "B": right, "Y": out})
        return out

    def select(name, condition, when_true, when_false):
        width = len(when_true)
        out = fresh(width)
        add_cell(name, "$mux", {"WIDTH": width},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"},
                 {"A": when_false, "B": when_true, "S": condition, "Y": out})
        return out

    clk_smp = ports["clk_smp"]["bits"][0]
    clk_ring = ports["clk_ring"]["bits"][0]

    # Clock gates, replaced by enables on clk_smp
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != "ICGx2_ASAP7_75t_L":
            continue
        pins = cell["connections"]
        if pins["CLK"][0] != clk_smp:
            sys.exit("mutant_model: gate %s is not on clk_smp" % name)
        enable = binary("$or", name + "$enable", pins["ENA"], pins["SE"])
        gates[pins["GCLK"][0]] = enable
        del cells[name]

    def clock_enable(bit):
        if bit == clk_smp:
            return ["1"]
        if bit in gates:
            return gates[bit]
        sys.exit("mutant_model: clock net %r is neither clk_smp nor a gate" % bit)

    # Register names, so that the cut ports of two copies match
    register_name = {}
    for net, item in netnames.items():
        if not item.get("hide_name"):
            register_name.setdefault(tuple(item["bits"]), net)

    # Flops
    cut = 0
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind in ("$dlatch", "$adff", "$aldff", "$dffsr", "$sr", "$ff"):
            sys.exit("mutant_model: unexpected %s %s" % (kind, name))
        if kind not in ("$dff", "$dffe"):
            continue
        pins = cell["connections"]
        if cell["parameters"].get("CLK_POLARITY", 1) in (0, "0", "00000000000000000000000000000000"):
            sys.exit("mutant_model: falling-edge flop %s" % name)
        clock = pins["CLK"][0]
        # Ring flops are cut, so the clk_smp half is proved for any
        # behaviour of the ring half at any clock ratio.
        if clock == clk_ring:
            label = register_name.get(tuple(pins["Q"]))
            if label is None:
                sys.exit("mutant_model: ring flop %s has no name" % name)
            label = "".join(ch if ch.isalnum() else "_" for ch in label)
            add_port("cut_ring_q_" + label, "input", pins["Q"])
            data = pins["D"]
            if kind == "$dffe":
                data = select(name + "$hold", pins["EN"], data, pins["Q"])
            add_port("cut_ring_d_" + label, "output", data)
            cut += 1
            del cells[name]
            continue
        enable = clock_enable(clock)
        if enable == ["1"]:
            continue
        if kind == "$dffe":
            enable = binary("$and", name + "$gated", enable, pins["EN"])
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        pins["EN"] = enable
        pins["CLK"] = [clk_smp]

    # Bank macros. Their read data becomes an input, and their pins are
    # compared with the address and data held at zero in an edge that neither
    # reads nor writes, since the macro takes them only then.
    for index, (name, cell) in enumerate(sorted((n, c) for n, c in cells.items()
                                                if c["type"] == "fakeregfile_128x64")):
        pins = cell["connections"]
        if pins["rclk"] != pins["wclk"]:
            sys.exit("mutant_model: macro %s has two clocks" % name)
        edge = clock_enable(pins["rclk"][0])
        read = binary("$and", name + "$read", edge, pins["ren_in"])
        write = binary("$and", name + "$write", edge, pins["wen_in"])
        zero7 = ["0"] * 7
        zero64 = ["0"] * 64
        data = binary("$and", name + "$data", pins["wdata_in"], pins["wmask_in"])
        prefix = "cut_bank_%d_" % index
        add_port(prefix + "read", "output", read)
        add_port(prefix + "write", "output", write)
        add_port(prefix + "raddr", "output", select(name + "$raddr", read, pins["raddr_in"], zero7))
        add_port(prefix + "waddr", "output", select(name + "$waddr", write, pins["waddr_in"], zero7))
        add_port(prefix + "wmask", "output", select(name + "$wmask", write, pins["wmask_in"], zero64))
        add_port(prefix + "wdata", "output", select(name + "$wdata", write, data, zero64))
        add_port(prefix + "rdata", "input", pins["rdata_out"])
        del cells[name]

    left = sorted({c["type"] for c in cells.values() if not c["type"].startswith("$")})
    if left:
        sys.exit("mutant_model: cells left that the model cannot hold: %s" % ", ".join(left))

    design["modules"] = {top: module}
    json.dump(design, open(target, "w"))
    print("mutant_model: %d gates, %d ring flops cut, %d cells" % (len(gates), cut, len(cells)))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3])

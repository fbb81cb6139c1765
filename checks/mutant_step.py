#!/usr/bin/env python3
# ==============================================================================
# mutant_step.py : next-state miter of a clean and a mutated model
# ==============================================================================
"""usage: mutant_step.py CLEAN.json MUTANT.json OUT.json"""

import json
import sys


def named_bits(module):
    names = {}
    for net, item in sorted(module["netnames"].items(), key=lambda pair: (pair[1].get("hide_name", 0), pair[0])):
        for index, bit in enumerate(item["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, (net, index))
    return names


FLOPS = ("$dff", "$dffe", "$_DFF_P_", "$_DFFE_PP_")


def enable_pin(cell):
    return {"$dffe": "EN", "$_DFFE_PP_": "E"}.get(cell["type"])


def highest(module):
    bits = [b for item in module["netnames"].values() for b in item["bits"] if isinstance(b, int)]
    bits += [b for cell in module["cells"].values() for pins in cell["connections"].values()
             for b in pins if isinstance(b, int)]
    return max(bits)


def flops(module):
    return {name: cell for name, cell in module["cells"].items() if cell["type"] in FLOPS}


def observed(module):
    """Register bits in the sequential fan-in of the outputs, by name"""
    names = named_bits(module)
    driver = {}
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    driver[bit] = cell
    seen_cells = set()
    seen_bits = set()
    found = set()
    work = [b for p in module["ports"].values() if p["direction"] == "output" for b in p["bits"]]
    while work:
        bit = work.pop()
        if not isinstance(bit, int) or bit in seen_bits:
            continue
        seen_bits.add(bit)
        cell = driver.get(bit)
        if cell is None or id(cell) in seen_cells:
            continue
        seen_cells.add(id(cell))
        if cell["type"] in FLOPS and len(cell["connections"]["Q"]) != 1:
            sys.exit("mutant_step: the model must be bit level")
        if cell["type"] in FLOPS:
            found.update(names[q] for q in cell["connections"]["Q"])
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                work.extend(bits)
    return found


# The model of one RTL copy holds its top module alone
def only_module(path):
    modules = json.load(open(path))["modules"]
    if len(modules) != 1:
        sys.exit("mutant_step: %s holds %d modules, not one" % (path, len(modules)))
    return next(iter(modules.values()))


def main(clean_path, mutant_path, target):
    clean = only_module(clean_path)
    mutant = only_module(mutant_path)

    # Clean state bits by register name
    clean_names = named_bits(clean)
    state = {}
    for cell in flops(clean).values():
        for bit in cell["connections"]["Q"]:
            if bit not in clean_names:
                sys.exit("mutant_step: a clean register bit has no name")
            state[clean_names[bit]] = bit

    offset = highest(clean) + 1

    # Mutant nets: inputs and register outputs become the clean ones
    mutant_names = named_bits(mutant)
    alias = {}
    for name, port in mutant["ports"].items():
        if port["direction"] == "input":
            for bit, same in zip(port["bits"], clean["ports"][name]["bits"]):
                alias[bit] = same
    mutant_flops = flops(mutant)
    for cell in mutant_flops.values():
        for bit in cell["connections"]["Q"]:
            key = mutant_names.get(bit)
            if key not in state:
                sys.exit("mutant_step: mutant register %r has no clean counterpart" % (key,))
            alias[bit] = state[key]

    def rename(bits):
        return [b if not isinstance(b, int) else alias.get(b, b + offset) for b in bits]

    cells = dict(clean["cells"])
    for name, cell in mutant["cells"].items():
        if name in mutant_flops:
            continue
        copy = dict(cell)
        copy["connections"] = {pin: rename(bits) for pin, bits in cell["connections"].items()}
        cells["mutant:" + name] = copy

    next_bit = offset + highest(mutant) + 1

    def fresh(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    def add(name, kind, parameters, connections, outputs):
        directions = {pin: ("output" if pin in outputs else "input") for pin in connections}
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}

    def next_state(name, cell, pins):
        enable = enable_pin(cell)
        if enable is None:
            return pins["D"]
        out = fresh(len(pins["D"]))
        add(name + "$next", "$mux", {"WIDTH": len(out)},
            {"A": pins["Q"], "B": pins["D"], "S": pins[enable], "Y": out}, ("Y",))
        return out

    # Next state of every register bit, clean and mutant
    clean_next = {}
    for name, cell in flops(clean).items():
        for bit, value in zip(cell["connections"]["Q"], next_state("clean:" + name, cell, cell["connections"])):
            clean_next[bit] = value
    # Registers that reach no output in either copy are left out: the others
    # depend only on each other, so equal next states keep them equal.
    compared = observed(clean) | observed(mutant)
    left = []
    right = []
    skipped = []
    for name, cell in mutant_flops.items():
        pins = {pin: rename(bits) for pin, bits in cell["connections"].items()}
        pins["Q"] = [alias[b] for b in cell["connections"]["Q"]]
        for bit, value, key in zip(pins["Q"], next_state("mutant:" + name, cell, pins),
                                   [mutant_names[b] for b in cell["connections"]["Q"]]):
            if key in compared:
                left.append(clean_next[bit])
                right.append(value)
            else:
                skipped.append(key)

    # Outputs, clean and mutant
    for name, port in clean["ports"].items():
        if port["direction"] == "output":
            left += port["bits"]
            right += rename(mutant["ports"][name]["bits"])

    differ = fresh(1)
    add("step$differ", "$ne", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(left), "B_WIDTH": len(right),
                               "Y_WIDTH": 1}, {"A": left, "B": right, "Y": differ}, ("Y",))

    ports = {name: port for name, port in clean["ports"].items() if port["direction"] == "input"}
    ports["differ"] = {"direction": "output", "bits": differ}
    module = {"attributes": {}, "ports": ports, "cells": cells,
              "netnames": {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}}
                           for name, port in ports.items()}}
    for net, item in clean["netnames"].items():
        module["netnames"].setdefault(net, item)
    json.dump({"modules": {"step": module}}, open(target, "w"))
    print("mutant_step: %d register and output bits compared" % len(left))
    names = sorted({"%s[%d]" % key for key in skipped})
    print("mutant_step: %d register bits reach no output: %s" % (len(names), " ".join(names[:40])))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])

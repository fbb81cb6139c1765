# ==============================================================================
# scan_shift.py : scan shift bench arguments from a netlist
# ==============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
SCAN_IN = re.compile(r"\binput\s+\[(\d+):(\d+)\]\s+scan_in\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire|assign)\b")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def cell_counts(path):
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
    counts = {}
    for statement in text.split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            modules += declaration.group(1) == "module"
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: cannot read '{statement.strip()[:80]}'")
        counts[instance.group(1)] = counts.get(instance.group(1), 0) + 1
    if modules != 1:
        raise NetlistError(f"{path} holds {modules} modules, and a flat netlist has one")
    return chains, counts


# ------------------------------------------------------------------------------
# Bench arguments
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the scan shift bench's arguments for a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("arguments", help="simulator arguments to write")
    arguments = parser.parse_args()

    chains, counts = cell_counts(arguments.netlist)
    scan = sum(n for cell, n in counts.items() if SCAN_FLOP.match(cell))
    plain = sum(n for cell, n in counts.items() if PLAIN_FLOP.match(cell))
    if scan == 0:
        raise NetlistError(f"{arguments.netlist} holds no scan flops")
    with open(arguments.arguments, "w") as handle:
        handle.write(f"-GSCAN_CHAINS={chains}\n+scan_flops={scan}\n")
    print(f"scan_shift: {arguments.netlist} has {chains} chains and {scan} scan flops")
    if plain:
        print(f"scan_shift: {plain} flops without scan are on no chain")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"scan_shift: FAIL {error}", file=sys.stderr)
        sys.exit(1)

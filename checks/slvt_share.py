# ==============================================================================
# slvt_share.py : share of SLVT cells in a netlist
# ==============================================================================

import argparse
import re
import sys

MAXIMUM_SHARE = 25.0

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire|assign)\b")
FLAVOUR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class NetlistError(Exception):
    pass


def cell_counts(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("endmodule", ";")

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
    if not counts:
        raise NetlistError(f"{path} holds no cells")
    return counts


# Every kit cell counts but taps, fill and decap cells; macros are left out.
def share(path):
    counts = cell_counts(path)
    flavours = {}
    physical = 0
    macros = 0
    for cell, count in counts.items():
        kit = KIT_CELL.match(cell)
        if not kit:
            macros += count
        elif PHYSICAL.match(cell):
            physical += count
        else:
            flavour = FLAVOUR[kit.group(1)]
            flavours[flavour] = flavours.get(flavour, 0) + count
    counted = sum(flavours.values())
    if counted == 0:
        raise NetlistError(f"{path} holds no standard cells")
    slvt = flavours.get("SLVT", 0)
    percent = 100.0 * slvt / counted

    print(f"slvt_share: {path}")
    for flavour in sorted(flavours):
        print(f"  {flavour:<6} {flavours[flavour]:8d} {100.0 * flavours[flavour] / counted:6.2f}%")
    print(f"  {'cells':<6} {counted:8d}  counted")
    print(f"  {'taps':<6} {physical:8d}  tap, fill and decap cells, not counted")
    print(f"  {'macros':<6} {macros:8d}  not counted")
    verdict = "PASS" if percent <= MAXIMUM_SHARE else "FAIL"
    print(f"slvt_share: {verdict} {slvt} of {counted} cells SLVT, "
          f"{percent:.2f}% against at most {MAXIMUM_SHARE:.0f}%")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT share of flat netlists.")
    parser.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()
    results = [share(path) for path in arguments.netlist]
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"slvt_share: FAIL {error}", file=sys.stderr)
        sys.exit(1)

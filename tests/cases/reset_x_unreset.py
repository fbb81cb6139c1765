# ==============================================================================
# reset_x_unreset.py : stream copy whose tlast register misses its reset
# ==============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The reset branch that clears the output register's tlast loses that line,
# so tlast keeps its unknown start value while no beat leaves.
pattern = re.compile(r"(if \(reset\) begin\n(?:(?![^\n]*\bend\b)[^\n]*\n)*?)[ \t]*output_last\s*<=\s*1'b0;\n")
spoiled, count = pattern.subn(r"\1", text, count=1)
if count != 1:
    sys.exit(f"reset_x_unreset: no reset of output_last in {source}")

with open(target, "w") as handle:
    handle.write(spoiled)
print(f"reset_x_unreset: {target} keeps output_last out of its reset")

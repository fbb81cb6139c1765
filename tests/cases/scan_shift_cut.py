# ==============================================================================
# scan_shift_cut.py : netlist copy with one scan chain link cut
# ==============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Scan flops in file order, with their scan input and output nets
flops = []
for match in re.finditer(r"\n\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S):
    pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)", match.group(2)))
    if "SI" in pins and "QN" in pins:
        flops.append((match, pins["SI"].strip(), pins["QN"].strip()))
outputs = {qn for _match, _si, qn in flops}
links = [(match, si) for match, si, _qn in flops if si in outputs]
if len(links) < 3:
    sys.exit(f"scan_shift_cut: only {len(links)} flop-to-flop links in {source}")

# The middle link in file order leaves its flop's scan input open.
match, si = links[len(links) // 2]
statement = match.group(0)
cut = re.sub(r"\.SI\(" + re.escape(si) + r"\s*\)", ".SI(scan_link_cut)", statement, count=1)
if cut == statement:
    sys.exit(f"scan_shift_cut: could not rewrite the scan input of {match.group(1)}")
text = text[:match.start()] + cut + text[match.end():]
text = re.sub(r"(\n\s*wire\s)", r"\n wire scan_link_cut;\1", text, count=1)

with open(target, "w") as handle:
    handle.write(text)
print(f"scan_shift_cut: scan input of {match.group(1)} cut from {si}")

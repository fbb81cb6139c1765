# ==============================================================================
# scan_shift_unchained.py : netlist copy with one functional flop off its chain
# ==============================================================================

import re
import sys

UNSCANNED_HEADER = "# Functional flops on no scan chain: cell, reason"
PLAIN_FLOP       = "DFFHQNx1_ASAP7_75t_L"

if len(sys.argv) != 4:
    sys.exit("usage: scan_shift_unchained.py NETLIST OUTPUT LIST")
source, target, listing = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

# Scan flops in file order, with their pins
flops = []
for match in re.finditer(r"\n\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)", match.group(3))}
    if {"CLK", "D", "QN", "SI", "SE"} <= set(pins):
        flops.append((match, pins))
by_output = {pins["QN"]: index for index, (_match, pins) in enumerate(flops)}

# A flop whose output feeds the next flop's scan input directly, taken from
# the register block where there is one
links = [(by_output[pins["SI"]], index) for index, (_match, pins) in enumerate(flops) if pins["SI"] in by_output]
if len(links) < 3:
    sys.exit(f"scan_shift_unchained: only {len(links)} flop-to-flop links in {source}")
in_registers = [link for link in links if flops[link[0]][0].group(2).lstrip("\\").startswith("u_regs.")]
taken, following = (in_registers or links)[len(in_registers or links) // 2]
taken_match, taken_pins = flops[taken]
following_match, following_pins = flops[following]
name = taken_match.group(2).lstrip("\\")

# The taken flop becomes a flop without scan, and the next flop's scan input
# takes the taken flop's scan input, so the chain closes one flop shorter.
plain = (f"\n {PLAIN_FLOP} {taken_match.group(2)} (.CLK({taken_pins['CLK']} ), .D({taken_pins['D']} ), "
         f".QN({taken_pins['QN']} ));")
statement = following_match.group(0)
relinked = re.sub(r"\.SI\(" + re.escape(following_pins["SI"]) + r"\s*\)",
                  lambda _match: f".SI({taken_pins['SI']} )", statement, count=1)
if relinked == statement:
    sys.exit(f"scan_shift_unchained: could not rewrite the scan input of {following_match.group(2)}")
edits = sorted([(taken_match.start(), taken_match.end(), plain),
                (following_match.start(), following_match.end(), relinked)], reverse=True)
for start, end, replacement in edits:
    text = text[:start] + replacement + text[end:]

with open(target, "w") as handle:
    handle.write(text)
with open(listing, "w") as handle:
    handle.write(f"{UNSCANNED_HEADER}\n{name} taken off its chain in a spoiled copy of the netlist\n")
print(f"scan_shift_unchained: {name} off its chain, {following_match.group(2).lstrip(chr(92))} "
      f"now shifts from {taken_pins['SI']}")

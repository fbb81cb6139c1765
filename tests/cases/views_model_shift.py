# ==============================================================================
# views_model_shift.py : timing model copy with one arc moved
# ==============================================================================

import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

if len(sys.argv) != 6:
    sys.exit("usage: views_model_shift.py MODEL OUTPUT PIN TIMING_TYPE PS")
source, target, pin, kind, shift = sys.argv[1:5] + [float(sys.argv[5])]
with open(source) as handle:
    text = handle.read()


def group_end(start):
    """Index just past the brace that closes the group opened after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit(f"views_model_shift: unbalanced braces in {source}")


def moved(match):
    """The table's rows with every value moved by the shift."""
    rows = []
    for row in re.findall(r'"([^"]*)"', match.group(2)):
        cells = [float(value) for value in row.split(",")]
        rows.append('"' + ",".join(f"{round(value + shift, 6):g}" for value in cells) + '"')
    if not rows:
        sys.exit(f"views_model_shift: unparsed table '{match.group(0)}'")
    return match.group(1) + ",\\\n ".join(rows) + ")"


# Timing groups of the pin with the given type
found = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), text)
if not found:
    sys.exit(f"views_model_shift: {source} has no pin {pin}")
pin_end = group_end(found.end())
groups = []
for match in re.finditer(r"\btiming\s*\(\s*\)", text[found.end():pin_end]):
    start = found.end() + match.start()
    end = group_end(start)
    if re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(kind), text[start:end]):
        groups.append((start, end))
if not groups:
    sys.exit(f"views_model_shift: {pin} has no {kind} arc")

# Every delay and constraint table of those groups, last first so that the
# offsets of the earlier ones hold
tables = 0
for start, end in reversed(groups):
    body = text[start:end]
    pattern = r"(\b(?:%s)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()([^)]*)\)" % "|".join(TABLES)
    changed, count = re.subn(pattern, moved, body)
    tables += count
    text = text[:start] + changed + text[end:]
if not tables:
    sys.exit(f"views_model_shift: the {kind} arcs of {pin} hold no delay or constraint table")

with open(target, "w") as handle:
    handle.write(text)
print(f"views_model_shift: {tables} tables in {len(groups)} {kind} arcs of {pin} moved by {shift:g} ps")

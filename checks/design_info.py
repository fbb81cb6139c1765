#!/usr/bin/env python3
# ==============================================================================
# design_info.py : fields of a design description for the checks
# ==============================================================================

import json
import os
import re
import sys

FIELDS = ("top", "files", "inc", "defines", "lanes", "period", "sdc", "bench-files", "bench-inc", "bench-defines",
          "bench-tests")


def fail(message):
    print(f"design_info: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# LANES as the top module sets it, with the top's includes read in
def lanes(design, root):
    for path in design["files"]:
        text = open(os.path.join(root, path)).read()
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+" + re.escape(design["top"]) + r"\b(.*?)\bendmodule\b", text, re.S)
        if module:
            found = re.search(r"\bparameter\s+LANES\s*=\s*(\d+)", module.group(1))
            if not found:
                fail(f"module {design['top']} in {path} sets no LANES")
            return found.group(1)
    fail(f"no file of the description holds module {design['top']}")


# The bench's defines as NAME=VALUE, or NAME for a define without a value
def defines(table):
    words = []
    for name, value in sorted((table or {}).items()):
        words.append(name if value is None or value == "" else f"{name}={value}")
    return words


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in FIELDS:
        fail(f"usage: design_info.py DESCRIPTION {'|'.join(FIELDS)}")
    path, field = sys.argv[1], sys.argv[2]
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read the design description {path}: {error}")
    root = os.environ.get("JDE_ROOT", ".")
    bench = design.get("bench") or {}
    model = design.get("model")

    if field == "top":
        words = [design["top"]]
    elif field == "files":
        words = design["files"]
    elif field == "inc":
        words = design.get("inc") or []
    elif field == "lanes":
        words = [lanes(design, root)]
    elif field == "period":
        words = [design["clocks"][0]["period_ns"]]
    elif field == "sdc":
        words = design["flow"]["sdc"][:1]
    elif field == "bench-files":
        words = bench["files"] + ([model] if model and model not in bench["files"] else [])
    elif field == "bench-inc":
        words = (design.get("inc") or []) + (bench.get("inc") or [])
    elif field == "defines":
        words = defines(design.get("defines"))
    elif field == "bench-defines":
        words = defines({**(design.get("defines") or {}), **(bench.get("defines") or {})})
    else:
        words = [argument.replace("+test=", "") for argument in bench["plusargs"]]
    if field in ("top", "files", "lanes", "period", "sdc", "bench-files", "bench-tests") and not words:
        fail(f"{path} gives no {field}")
    print(" ".join(str(word) for word in words))


if __name__ == "__main__":
    try:
        main()
    except (KeyError, TypeError, IndexError) as error:
        fail(f"{sys.argv[1]} lacks {error}")

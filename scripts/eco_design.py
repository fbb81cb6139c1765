# ==============================================================================
# eco_design.py : design description of the patched sources
# ==============================================================================
"""Point a copied design description at the copy of the sources it sits in."""

import json
import sys


def moved(path, prefix):
    for folder in ("rtl/", "tb/", "model/"):
        if path.startswith(folder):
            return f"{prefix}/{path}"
    if path in ("rtl", "tb", "model"):
        return f"{prefix}/{path}"
    return path


def main():
    if len(sys.argv) != 4:
        print("usage: eco_design.py DESIGN_JSON PREFIX OUTPUT")
        return 1
    path, prefix, output = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3]
    with open(path) as handle:
        design = json.load(handle)
    design["files"] = [moved(name, prefix) for name in design["files"]]
    design["inc"] = [moved(name, prefix) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name, prefix) for name in bench.get(key, [])]
    design["model"] = moved(design["model"], prefix)
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {output} names the sources under {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write the design description of the patched copy with its paths taken from the project's root."""
import json
import sys

source, root, out = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(f) for f in design["files"]]
design["inc"] = [moved(f) for f in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(f) for f in design["bench"][key]]
for key in ("spec", "model"):
    design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(f) for f in design["flow"]["sdc"]]
json.dump(design, open(out, "w"), indent=2)

#!/usr/bin/env python3
"""Point a copied design.json at the RTL and bench files beside it."""
import json
import sys

path, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(path) as handle:
    design = json.load(handle)

design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{folder}/{name}" for name in design["bench"]["inc"]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

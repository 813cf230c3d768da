#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design file of the patched copy
# ============================================================================
"""Print design.json with the sources, bench and data moved into the copy."""

import json
import sys

design_path, copy_root = sys.argv[1], sys.argv[2].rstrip("/")

with open(design_path) as stream:
    design = json.load(stream)


def moved(path):
    return f"{copy_root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")

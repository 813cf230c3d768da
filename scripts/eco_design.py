#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design file of the patched copy
# ============================================================================
"""Print design.json with the sources, bench and data moved into the copy."""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design")
parser.add_argument("copy_root")
parser.add_argument("--test", action="append", default=[],
                    help="bench run that the copy's patches add")
arguments = parser.parse_args()

copy_root = arguments.copy_root.rstrip("/")

with open(arguments.design) as stream:
    design = json.load(stream)


def moved(path):
    return f"{copy_root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["bench"]["plusargs"] += [f"+test={name}" for name in arguments.test]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")

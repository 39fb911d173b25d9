#!/usr/bin/env python3
# ============================================================================
# patch_design.py
# Design description of the patched source copy
# ============================================================================

"""Writes a design.json for a patched copy of the sources, with every source
and testbench path made relative to the project root, so that the sign-off
command, which reads paths from the root, takes the copy's files."""

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
parser.add_argument("output", help="design.json to write")
args = parser.parse_args()

copy = Path(args.copy)
design = json.loads((copy / "design.json").read_text())

# Sources and testbench
# RTL and testbench come from the copy. Bench data, the specification and
# the model stay at the root.
def moved(name):
    if not (copy / name).is_file():
        sys.exit(f"patch_design: {copy / name} is missing from the copy")
    return str(copy / name)

design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]

Path(args.output).write_text(json.dumps(design, indent=2) + "\n")

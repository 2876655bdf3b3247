#!/usr/bin/env python3
"""Writes the design description of a change: the patched copy's own description, with the
RTL and testbench files taken from the copy."""
import json
import sys

source, output = sys.argv[1:3]
with open(f"{source}/design.json") as file:
    design = json.load(file)

design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")

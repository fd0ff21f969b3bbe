#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_copy.py
# Design description of the patched sources
# ----------------------------------------------------------------------
"""Writes the design description of an ECO's patched copy: the RTL and
bench files are taken from the copy's folder, and the bench runs that
the bench patch adds are appended. The data, model and specification
stay those of the project root. A copy of a copy (ECO 2 on the grade)
names the folder that the description's files lie in."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--release-source", default="",
                    help="the folder that the description's files lie in, if not the project root")
parser.add_argument("--runs", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)

def moved(name):
    if args.release_source:
        prefix = args.release_source.rstrip("/") + "/"
        if not name.startswith(prefix):
            raise SystemExit(f"design_copy: {name} is not under {prefix}")
        name = name[len(prefix):]
    return f"{args.source}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]

with open(args.runs) as file:
    runs = [line.strip() for line in file if line.strip() and not line.startswith("#")]
for run in runs:
    if run in design["bench"]["plusargs"]:
        raise SystemExit(f"design_copy: bench run {run} is already listed")
    design["bench"]["plusargs"].append(run)

with open(args.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")

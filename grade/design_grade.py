#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_grade.py
# Design description of a speed grade's sources
# ----------------------------------------------------------------------
"""Writes the design description of a speed grade from that of the
release it grades: the RTL and bench files are taken from the grade's
copy of the sources, the core clock gets the grade's period, and the
flow's constraints are the grade's. Bench runs, data, model and
specification stay those of the release."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the release's design description")
parser.add_argument("--release-source", required=True, help="the folder its files lie in")
parser.add_argument("--source", required=True, help="the grade's copy of that folder")
parser.add_argument("--clock", required=True, help="the clock port that the grade speeds up")
parser.add_argument("--period-ns", required=True, type=float)
parser.add_argument("--sdc", required=True, nargs="+")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def moved(name):
    prefix = args.release_source.rstrip("/") + "/"
    if not name.startswith(prefix):
        raise SystemExit(f"design_grade: {name} does not lie under {prefix}")
    return args.source.rstrip("/") + "/" + name[len(prefix):]


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]

clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    raise SystemExit(f"design_grade: no single clock on port {args.clock}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns
design["flow"]["sdc"] = args.sdc

with open(args.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")

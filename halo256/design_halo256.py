#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_halo256.py
# Design description of the one-macro halo derivative's sources
# ----------------------------------------------------------------------
"""Writes the design description of the derivative from that of the
release that it derives from: the RTL and bench files are taken from the
derivative's copy of the sources, the four-macro halo wrapper is replaced
in the file list by the one-macro wrapper, the macro list names the
256x256 macro in place of the 256x64 one, and the flow's constraints are
the derivative's. Clocks, bench runs, data, model and specification stay
those of the release."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the release's design description")
parser.add_argument("--release-source", required=True, help="the folder its files lie in")
parser.add_argument("--source", required=True, help="the derivative's copy of that folder")
parser.add_argument("--replace-file", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                    help="an RTL file of the release and the one that takes its place")
parser.add_argument("--replace-macro", nargs=2, action="append", default=[], metavar=("OLD", "NEW"))
parser.add_argument("--sdc", required=True, nargs="+")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def moved(name):
    prefix = args.release_source.rstrip("/") + "/"
    if not name.startswith(prefix):
        raise SystemExit(f"design_halo256: {name} does not lie under {prefix}")
    return args.source.rstrip("/") + "/" + name[len(prefix):]


files = [moved(name) for name in design["files"]]
for old, new in args.replace_file:
    old_path = args.source.rstrip("/") + "/" + old
    if files.count(old_path) != 1:
        raise SystemExit(f"design_halo256: {old} is not listed once")
    files[files.index(old_path)] = args.source.rstrip("/") + "/" + new
design["files"] = files
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]

for old, new in args.replace_macro:
    if design["macros"].count(old) != 1:
        raise SystemExit(f"design_halo256: macro {old} is not listed once")
    design["macros"][design["macros"].index(old)] = new

design["flow"]["sdc"] = args.sdc

with open(args.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")

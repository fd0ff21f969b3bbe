#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cut_scan_link.py
# Netlist with one scan link tied low
# ----------------------------------------------------------------------
"""Ties the first scan input pin of a netlist to 0, in place."""

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

link = re.compile(r"\.SI\(([^()]+)\)")
match = link.search(text)
if not match:
    sys.exit(f"{path}: no scan input pin found")

text = text[:match.start()] + ".SI(1'b0)" + text[match.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"Fault: scan input on {match.group(1).strip()} tied to 0")

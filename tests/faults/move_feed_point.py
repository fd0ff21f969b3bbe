#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_feed_point.py
# Feed-point list with one point moved
# ----------------------------------------------------------------------
"""Moves the first feed point of a sources file 1 um north, in place."""

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

point = re.compile(r'\["(M\d)", ([0-9.]+), ([0-9.]+)\]')
match = point.search(text)
if not match:
    sys.exit(f"{path}: no feed point found")

layer, x, y = match.group(1), match.group(2), float(match.group(3))
moved = f'["{layer}", {x}, {y + 1.0:.3f}]'
text = text[:match.start()] + moved + text[match.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"Fault: feed point {match.group(0)} moved to {moved}")

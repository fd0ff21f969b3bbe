#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_released_pin.py
# Released pin list with one pin moved
# ----------------------------------------------------------------------
"""Moves the first pin of a grade's pin list 0.128 um along its edge,
in place."""

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

pin = re.compile(r"^  (\{\S+\}) (M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", re.M)
match = pin.search(text)
if not match:
    sys.exit(f"{path}: no pin found")

name, layer = match.group(1), match.group(2)
x1, y1, x2, y2 = (int(match.group(index)) for index in range(3, 7))
moved = f"  {name} {layer} {x1} {y1 + 128} {x2} {y2 + 128}"
text = text[:match.start()] + moved + text[match.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"Fault: pin {name} moved to {moved.strip()}")

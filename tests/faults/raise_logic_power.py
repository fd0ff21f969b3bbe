#!/usr/bin/env python3
# ----------------------------------------------------------------------
# raise_logic_power.py
# Fault: the logic's power raised in a power table
# ----------------------------------------------------------------------

import sys

path = sys.argv[1]
factor = float(sys.argv[2]) if len(sys.argv) > 2 else 1.3

lines = open(path).read().splitlines()
raised = 0
for index, text in enumerate(lines[1:], start=1):
    fields = text.split("\t")
    if fields[1].startswith(("fakeram", "fakeregfile")):
        continue
    fields[2:6] = ["%.9e" % (factor * float(value)) for value in fields[2:6]]
    lines[index] = "\t".join(fields)
    raised += 1

if not raised:
    sys.exit("raise_logic_power: no logic row in %s" % path)
open(path, "w").write("\n".join(lines) + "\n")
print("raise_logic_power: %d rows of %s raised %.2f times" % (raised, path, factor))

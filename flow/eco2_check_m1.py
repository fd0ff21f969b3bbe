#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco2_check_m1.py
# M1 of a metal-only change against its start
# ----------------------------------------------------------------------
"""Compares the M1 geometry of two DEFs of the same placement: no M1
wire or patch may differ, and every V1 via that the change adds or
removes must have its M1 enclosure inside the M1 shape of the cell pin
that it lands on, so that the drawn M1, merged with the cells' own,
stays the same."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--lef", required=True, nargs="+")
args = parser.parse_args()

# ======================================================================
# Views
# ======================================================================

macros = {}
via_m1 = {}
for path in args.lef:
    text = open(path).read()
    for name, body in re.findall(r"^VIA (\w+)(?: DEFAULT| Default)?\s*\n(.*?)^END \1", text, re.M | re.S):
        rects = []
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if match and layer == "M1":
                rects.append(tuple(float(value) for value in match.groups()))
        if rects:
            via_m1[name] = rects
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
            rects = []
            layer = None
            for line in pin_body.splitlines():
                match = re.match(r"\s*LAYER (\S+)", line)
                if match:
                    layer = match.group(1)
                match = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                if match and layer == "M1":
                    rects.append(tuple(float(value) for value in match.groups()))
            pins[pin] = rects
        macros[name] = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), pins


def read_def(path):
    """Units, components and the M1 statements of every net."""
    units = 1000
    components = []
    wiring = collections.defaultdict(collections.Counter)
    section = None
    net = None
    previous = (0, 0)
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                name, macro, x, y, orient = match.groups()
                components.append((name, macro, int(x), int(y), orient))
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            text = line.strip().rstrip(";").strip()
            if "+ ROUTED" in text:
                text = text[text.index("+ ROUTED"):].replace("+ ROUTED", "NEW", 1)
            match = re.match(r"NEW (\S+) (.*)$", text)
            if not match:
                continue
            layer, rest = match.groups()
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0]):
                last = points[-1] if points else previous
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if points:
                previous = points[-1]
            via = re.search(r"\)\s+(\w+)\s*$", rest)
            if via and via.group(1) in via_m1:
                wiring[net][("via", via.group(1), points[-1])] += 1
            elif layer == "M1":
                wiring[net][("wire", " ".join(rest.split()))] += 1
    return units, components, wiring


units, components, start = read_def(args.start)
_, final_components, final = read_def(args.final)
if components != final_components:
    sys.exit("M1 check: FAIL, the components differ from the start")

# ======================================================================
# Pin shapes by place
# ======================================================================

BIN = 5 * units
shapes_at = collections.defaultdict(list)
for name, macro, x, y, orient in components:
    if macro not in macros:
        continue
    (width, height), pins = macros[macro]
    for pin, rects in pins.items():
        for x1, y1, x2, y2 in rects:
            if orient == "N":
                box = (x1, y1, x2, y2)
            elif orient == "FS":
                box = (x1, height - y2, x2, height - y1)
            elif orient == "S":
                box = (width - x2, height - y2, width - x1, height - y1)
            elif orient == "FN":
                box = (width - x2, y1, width - x1, y2)
            else:
                sys.exit(f"M1 check: FAIL, orientation {orient} of {name} not handled")
            box = (x + round(box[0] * units), y + round(box[1] * units),
                   x + round(box[2] * units), y + round(box[3] * units))
            for bin_x in range(box[0] // BIN, box[2] // BIN + 1):
                for bin_y in range(box[1] // BIN, box[3] // BIN + 1):
                    shapes_at[(bin_x, bin_y)].append((name, pin, box))


def inside_pin(rect):
    """The pin whose M1 shapes cover the rectangle, point by point."""
    candidates = collections.defaultdict(list)
    for name, pin, box in shapes_at[(rect[0] // BIN, rect[1] // BIN)]:
        candidates[(name, pin)].append(box)
    for key, boxes in candidates.items():
        covered = all(any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)
                      for x in range(rect[0], rect[2] + 1) for y in range(rect[1], rect[3] + 1))
        if covered:
            return key
    return None

# ======================================================================
# Differences
# ======================================================================

faults = []
added = removed = 0
for net in sorted(set(start) | set(final)):
    before, after = start.get(net, collections.Counter()), final.get(net, collections.Counter())
    for kind, change in (("removed", before - after), ("added", after - before)):
        for key, count in change.items():
            if key[0] == "wire":
                faults.append(f"{net}: M1 wire {kind} ({key[1]})")
                continue
            _, via, (x, y) = key
            for x1, y1, x2, y2 in via_m1[via]:
                rect = (x + round(x1 * units), y + round(y1 * units), x + round(x2 * units), y + round(y2 * units))
                pin = inside_pin(rect)
                if pin is None:
                    faults.append(f"{net}: {via} {kind} at {x} {y} reaches M1 beyond a pin")
            if kind == "added":
                added += count
            else:
                removed += count

if faults:
    for fault in faults[:20]:
        print(f"  FAIL  {fault}")
    print(f"M1 check: fail ({len(faults)} changes beyond the cells' M1)")
    sys.exit(1)
print(f"M1 check: pass ({added} V1 vias added and {removed} removed, each with its M1 enclosure "
      f"inside the pin it lands on; no M1 wire changed)")

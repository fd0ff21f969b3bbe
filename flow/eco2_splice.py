#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco2_splice.py
# ECO 2 wiring into the edited DEF
# ----------------------------------------------------------------------
"""Writes the edited DEF with ECO 2's wiring: the cuts taken off leaving
pins are dropped from their nets with the wiring that then leads
nowhere, each tap net's wiring joins the net that it taps, and the new
nets get theirs. Every other line of the edited DEF is kept as it is."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True, help="the DEF after the netlist edits")
parser.add_argument("--routed", required=True, help="the scratch DEF with the new wiring")
parser.add_argument("--cuts", required=True, help="cuts taken off leaving pins")
parser.add_argument("--taps", required=True, help="tap nets and the nets they join")
parser.add_argument("--changes", required=True, help="the pin changes of the edit, with its new nets")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def records(path):
    with open(path) as file:
        return [line.split() for line in file if line.strip() and not line.startswith("#")]


def net_blocks(lines):
    """Line ranges of each net in the NETS section: name -> (first, last)."""
    blocks = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            first = index
        if name is not None and line.rstrip().endswith(";"):
            blocks[name] = (first, index)
            name = None
    return blocks


def unescape(name):
    return name.replace("\\", "")


def routing(lines, first, last):
    """The routing statements of a net, each as NEW ..., without the end."""
    statements = []
    started = False
    for line in lines[first:last + 1]:
        text = line.strip().rstrip(";").strip()
        if "+ ROUTED" in text:
            started = True
            text = text[text.index("+ ROUTED"):].replace("+ ROUTED", "NEW", 1)
        elif not started:
            continue
        if not text.startswith("NEW "):
            sys.exit(f"splice: routing line not understood: {line.rstrip()}")
        statements.append(text)
    return statements


def write_net(lines, first, last, statements):
    """The net's lines with its routing replaced by the statements."""
    head = []
    for line in lines[first:last + 1]:
        if "+ ROUTED" in line or line.strip().startswith("NEW "):
            break
        head.append(line.rstrip("\n"))
    head[-1] = head[-1].rstrip().rstrip(";").rstrip()
    if not statements:
        return [head[-1] + " ;\n"] if len(head) == 1 else [h + "\n" for h in head[:-1]] + [head[-1] + " ;\n"]
    body = ["      + ROUTED " + statements[0][4:]] + ["      " + text for text in statements[1:]]
    body[-1] += " ;"
    return [h + "\n" for h in head] + [b + "\n" for b in body]


# ======================================================================
# Wiring that leads nowhere
# ======================================================================

def shape_of(text, previous):
    """Layer set and geometry of one routing statement."""
    match = re.match(r"NEW (\S+) (.*)$", text)
    layer, rest = match.groups()
    points = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0]):
        last = points[-1] if points else previous
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    via = re.search(r"\)\s+(VIA\d\d)\s*$", rest)
    if via:
        if len(points) != 1:
            sys.exit(f"splice: a via with a wire in one statement: {text}")
        bottom, top = "M" + via.group(1)[3], "M" + via.group(1)[4]
        return {"kind": "via", "layers": (bottom, top), "point": points[0]}
    if "RECT" in rest:
        return {"kind": "patch", "layers": (layer,), "point": points[0]}
    if len(points) != 2:
        sys.exit(f"splice: routing statement not understood: {text}")
    return {"kind": "wire", "layers": (layer,), "ends": points}


def on_wire(point, wire):
    (x1, y1), (x2, y2) = wire["ends"]
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2) \
        and (x1 == x2 == point[0] or y1 == y2 == point[1])


def touches(point, layer, shapes, live, skip):
    for index in live:
        if index == skip:
            continue
        other = shapes[index]
        if layer not in other["layers"] or other["kind"] == "patch":
            continue
        if other["kind"] == "via" and other["point"] == point:
            return True
        if other["kind"] == "wire" and on_wire(point, other):
            return True
    return False


def needs(shape):
    """The (point, layer) contacts that a shape must keep."""
    if shape["kind"] == "wire":
        return [(end, shape["layers"][0]) for end in shape["ends"]]
    if shape["kind"] == "via":
        return [(shape["point"], layer) for layer in shape["layers"]]
    return [(shape["point"], shape["layers"][0])]


def trim(statements, cut_indices):
    """Statements left once the cuts go, with all that then leads nowhere.
    A contact that had nothing to touch before (a pin) stays satisfied."""
    shapes = []
    previous = (0, 0)
    for text in statements:
        shape = shape_of(text, previous)
        shapes.append(shape)
        previous = shape["point"] if "point" in shape else shape["ends"][-1]
    everything = set(range(len(shapes)))
    pinned = {index: [not touches(point, layer, shapes, everything, index) for point, layer in needs(shape)]
              for index, shape in enumerate(shapes)}
    live = everything - set(cut_indices)
    changed = True
    while changed:
        changed = False
        for index in sorted(live):
            for (point, layer), pin in zip(needs(shapes[index]), pinned[index]):
                if not pin and not touches(point, layer, shapes, live, index):
                    live.discard(index)
                    changed = True
                    break
    return [text for index, text in enumerate(statements) if index in live]


edited = open(args.edited).read().splitlines(keepends=True)
routed = open(args.routed).read().splitlines(keepends=True)
edited_blocks = {unescape(name): span for name, span in net_blocks(edited).items()}
routed_blocks = {unescape(name): span for name, span in net_blocks(routed).items()}

new_wiring = {}

# Cuts off the leaving pins, and what then leads nowhere
cuts = {}
for net, via, x, y in records(args.cuts):
    cuts.setdefault(net, []).append((via, x, y))
trimmed = 0
for net, net_cuts in cuts.items():
    if net not in edited_blocks:
        sys.exit(f"splice: net {net} is not in the edited DEF")
    statements = routing(edited, *edited_blocks[net])
    indices = []
    for via, x, y in net_cuts:
        pattern = re.compile(r"NEW \S+ \( %s %s \) %s$" % (x, y, re.escape(via)))
        found = [index for index, text in enumerate(statements) if pattern.match(text)]
        if len(found) != 1:
            sys.exit(f"splice: cut {via} at {x} {y} found {len(found)} times in {net}")
        indices += found
    kept = trim(statements, indices)
    trimmed += len(statements) - len(kept) - len(indices)
    new_wiring[net] = kept

# Tap wiring joins the tapped net
for tap, net, *_ in records(args.taps):
    if tap not in routed_blocks:
        sys.exit(f"splice: tap net {tap} is not in the routed DEF")
    tap_statements = routing(routed, *routed_blocks[tap])
    if not tap_statements:
        sys.exit(f"splice: tap net {tap} has no wiring")
    statements = new_wiring[net] if net in new_wiring else routing(edited, *edited_blocks[net])
    new_wiring[net] = statements + tap_statements

# New nets take their wiring whole
for net in [words[1] for words in records(args.changes) if words[0] == "new"]:
    if net not in routed_blocks or net not in edited_blocks:
        sys.exit(f"splice: new net {net} is missing")
    statements = routing(routed, *routed_blocks[net])
    if not statements:
        sys.exit(f"splice: new net {net} has no wiring")
    new_wiring[net] = statements

output = []
index = 0
spans = sorted((edited_blocks[net], net) for net in new_wiring)
for (first, last), net in spans:
    output.extend(edited[index:first])
    output.extend(write_net(edited, first, last, new_wiring[net]))
    index = last + 1
output.extend(edited[index:])

with open(args.output, "w") as file:
    file.writelines(output)
print(f"ECO: spliced the wiring of {len(new_wiring)} nets, {trimmed} statements trimmed behind the cuts")

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# path_classes.py
# Worst setup slack by path class
# ----------------------------------------------------------------------
"""Groups the endpoint list of report_paths.tcl into the specification's
path classes (section 17.1) and prints each class's worst slack and its
endpoints under zero and under the given margin. A line that matches no
pattern of the list, or a list without its closing line, stops the
script."""

import argparse
import re
import sys

# Class, start pattern, end pattern; the first match wins
CLASSES = (
    ("gather width stage",                r"u_gather\.",          r"u_gather\.u_renorm\.u_width\."),
    ("gather shift stage",                r"u_gather\.",          r"u_gather\.u_renorm\.u_shift\."),
    ("lane partial products",             r"u_clover\.",          r"u_lane\.k[123]_(low|high)"),
    ("lane complex product",              r"u_clover\.",          r"u_lane\.product_(real|imag)"),
    ("lane accumulate",                   r"u_clover\.",          r"u_lane\.(matrix_sum|vector_sum|vector_difference|sum_real|sum_imag)"),
    ("clover renormaliser",               r"u_clover\.",          r"u_clover\.u_(width|shift)\."),
    ("merge spin sums",                   r"u_merge\.",           r"u_merge\.sum_chain"),
    ("merge renormaliser",                r"u_merge\.",           r"u_merge\.u_(width|shift)\."),
    ("SRAM read",                         r"\.u_macro/",          r"."),
    ("SRAM input",                        r".",                   r"\.u_macro/"),
    ("network interface input",           r"^ni_",                r"."),
    ("network interface output",          r".",                   r"^ni_"),
    ("DMA ports",                         r"^dma_",               r"."),
    ("AHB ports",                         r"^ahb_",               r"."),
    ("scan ports",                        r"^scan_",              r"."),
    ("other registers",                   r".",                   r"."),
)


# Output ports, by the prefix of their name
OUTPUTS = {"hop": "hop engine ports", "dma": "DMA ports", "ahb": "AHB ports", "scan": "scan ports"}


def classify(start, end):
    if start.startswith("hop_"):
        return "hop engine ports"
    if "/" not in end and end.split("_")[0] in OUTPUTS:
        return OUTPUTS[end.split("_")[0]]
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    raise SystemExit(f"path_classes: no class for {start} -> {end}")


parser = argparse.ArgumentParser()
parser.add_argument("paths")
parser.add_argument("--margin", type=float, default=20.0, help="ps")
args = parser.parse_args()

lines = open(args.paths).read().splitlines()
if not lines or lines[-1] != "# complete":
    sys.exit(f"path_classes: {args.paths} has no closing line")
classes = {}
for line in lines:
    if line.startswith("#"):
        print(line)
        continue
    words = line.split()
    if len(words) != 3:
        sys.exit(f"path_classes: unparsed line {line}")
    slack, start, end = float(words[0]), words[1], words[2]
    classes.setdefault(classify(start, end), []).append((slack, start, end))

print(f"{'class':<36} {'worst':>8} {'< 0':>6} {'< ' + format(args.margin, 'g'):>6}  worst path")
for name, paths in sorted(classes.items(), key=lambda item: min(item[1])[0]):
    worst = min(paths)
    failing = sum(1 for path in paths if path[0] < 0)
    near = sum(1 for path in paths if path[0] < args.margin)
    print(f"{name:<36} {worst[0]:>8.1f} {failing:>6} {near:>6}  {worst[1]} -> {worst[2]}")

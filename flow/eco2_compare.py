#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco2_compare.py
# Registers whose next state an RTL change alters
# ----------------------------------------------------------------------
"""Compares two gate netlists of the same design by random simulation:
registers are matched by instance name, their outputs, the input ports
and the SRAM outputs get the same random words in both, and the next
state of every register, each output port and each SRAM input is
compared. Scan is held off. Lists what differs; the edit checks that
list against its own."""

import argparse
import gzip
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="the layout's netlist")
parser.add_argument("--new", required=True, help="the changed RTL's synthesis")
parser.add_argument("--liberty", nargs="+", help="default: the slow corner's views of the platform")
parser.add_argument("--held", nargs="*", default=["scan_en=0", "scan_mode=0"])
parser.add_argument("--scenario", action="append", default=[],
                    help="more ports held for one more round of patterns, as PORT=VALUE,...")
parser.add_argument("--words", type=int, default=4, help="rounds of 64 random patterns")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# ======================================================================
# Liberty functions
# ======================================================================

def liberty_groups(text):
    """Cells with their pins' directions and functions, and flop groups."""
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
        depth, index = 1, match.end()
        while depth:
            char = text[index]
            depth += char == "{"
            depth -= char == "}"
            index += 1
        body = text[match.end():index]
        cell = {"pins": {}, "ff": None}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            depth, end = 1, pin.end()
            while depth:
                depth += body[end] == "{"
                depth -= body[end] == "}"
                end += 1
            pin_body = body[pin.end():end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            cell["pins"][pin.group(1)] = (direction.group(1) if direction else "",
                                          function.group(1) if function else None)
        ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
        if ff:
            next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3))
            cell["ff"] = (ff.group(1), ff.group(2), next_state.group(1))
        cells[match.group(1)] = cell
    return cells


def python_expression(function):
    """A Liberty function as a Python expression over bit words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", function)
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if operand_start and previous is not None and (previous == ")" or previous == "'" or re.match(r"\w", previous)):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token == "'":
            # postfix negation of the operand just written
            depth, index = 0, len(output) - 1
            while True:
                depth += output[index] == ")"
                depth -= output[index] == "("
                if depth == 0:
                    break
                index -= 1
            output.insert(index, "~")
        elif token in "*&":
            output.append("&")
        elif token in "+|":
            output.append("|")
        elif token == "1":
            output.append("ALL")
        elif token == "0":
            output.append("0")
        elif re.match(r"\w", token):
            output.append(f"v[{token!r}]")
        else:
            output.append(token)
        previous = token
    return " ".join(output)


def platform_libraries():
    script = "source flow/settings/platform.tcl; puts [join $SLOW_LIB_FILES \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


library = {}
for path in args.liberty or platform_libraries():
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        library.update(liberty_groups(file.read()))

# ======================================================================
# Netlists
# ======================================================================

def read_netlist(path):
    text = open(path).read()
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", text, re.M)
    instances = []
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((cell, name.lstrip("\\").strip(), pins))
    return ports, assigns, instances


def assignments(items):
    return {name: int(value, 0) for name, value in (item.split("=") for item in items if item)}


held = assignments(args.held)
ALL = (1 << (64 * args.words)) - 1
rng = random.Random(2026)
leaf_words = {}


def leaf(key):
    if key not in leaf_words:
        leaf_words[key] = rng.getrandbits(64 * args.words)
    return leaf_words[key]


netlists = {}


def simulate(path, scenario):
    """Values of every compare point of one netlist, with the ports of the
    scenario held too."""
    if path not in netlists:
        netlists[path] = read_netlist(path)
    ports, assigns, instances = netlists[path]
    nets = {"1'b0": 0, "1'b1": ALL, "1'h0": 0, "1'h1": ALL}
    for port, kind in ports.items():
        if kind == "input":
            base = port.split("[")[0]
            bit = int(port.split("[")[1][:-1]) if "[" in port else 0
            if port in scenario or base in scenario:
                value = scenario.get(port, scenario.get(base))
                nets[port] = ALL if (value >> (0 if port in scenario else bit)) & 1 else 0
            elif base in held:
                nets[port] = ALL if held[base] else 0
            else:
                nets[port] = leaf(("port", port))
    gates = []
    points = {}
    for cell, name, pins in instances:
        entry = library.get(cell)
        if entry is None:
            sys.exit(f"compare: no Liberty view of {cell}")
        if entry["ff"]:
            # The word is the data that the register holds; a cell whose
            # state is the complement of its data stores it inverted.
            state, state_negated, next_state = entry["ff"]
            inverted = eval(compile(python_expression(next_state), cell, "eval"), {"ALL": ALL},
                            {"v": {"D": ALL, "SE": 0, "SI": 0}}) & ALL == 0
            word = leaf(("register", name))
            stored = ALL & ~word if inverted else word
            for pin, (direction, function) in entry["pins"].items():
                if direction == "output" and pin in pins:
                    nets[pins[pin]] = stored if function.strip() == state else ALL & ~stored
            points[("register", name)] = (next_state, pins, inverted)
            continue
        outputs = [pin for pin, (direction, function) in entry["pins"].items()
                   if direction == "output" and pin in pins and pins[pin]]
        if any(entry["pins"][pin][1] is None for pin in outputs):
            # a macro or a clock gate: its outputs are free, its inputs compared
            for pin in outputs:
                nets[pins[pin]] = leaf(("box", name, pin))
            for pin, (direction, function) in entry["pins"].items():
                if direction == "input" and pin in pins and cell.startswith("fakeram"):
                    points[("macro", name, pin)] = ("", {pin: pins[pin]}, False)
            continue
        inputs = {pin: net for pin, net in pins.items() if entry["pins"].get(pin, ("", None))[0] == "input"}
        for pin in outputs:
            gates.append((pins[pin], compile(python_expression(entry["pins"][pin][1]), cell, "eval"), inputs))
    for target, source in assigns:
        gates.append((target.strip(), None, source.strip()))

    # Gates in an order that their inputs allow
    pending = gates
    while pending:
        waiting = []
        for net, code, pins in pending:
            if code is None:
                if pins in nets:
                    nets[net] = nets[pins]
                else:
                    waiting.append((net, code, pins))
                continue
            values = {}
            ready = True
            for pin, pin_net in pins.items():
                if pin_net in nets:
                    values[pin] = nets[pin_net]
                elif pin_net:
                    ready = False
                    break
            if ready:
                nets[net] = eval(code, {"ALL": ALL}, {"v": values}) & ALL
            else:
                waiting.append((net, code, pins))
        if len(waiting) == len(pending):
            missing = sorted({pin_net for net, code, pins in waiting if code is not None
                              for pin_net in pins.values() if pin_net and pin_net not in nets})
            sys.exit(f"compare: {len(waiting)} gates of {path} wait on undriven nets or a loop: "
                     f"{' '.join(missing[:8])}")
        pending = waiting

    values = {}
    for key, (next_state, pins, inverted) in points.items():
        if key[0] == "macro":
            values[key] = nets.get(next(iter(pins.values())), 0)
        else:
            inputs = {pin: nets.get(net, 0) for pin, net in pins.items()}
            value = eval(compile(python_expression(next_state), "ff", "eval"), {"ALL": ALL}, {"v": inputs}) & ALL
            values[key] = ALL & ~value if inverted else value
    for port, kind in ports.items():
        if kind == "output" and not port.startswith("scan_out"):
            values[("port", port)] = nets.get(port, 0)
    return values


# Random ports seldom make a bus transfer, so each scenario holds one
differs = set()
for text in [""] + args.scenario:
    scenario = assignments(text.split(","))
    leaf_words.clear()
    old = simulate(args.old, scenario)
    new = simulate(args.new, scenario)
    differs |= {" ".join(key[1:]) for key in old.keys() & new.keys() if old[key] != new[key]}
    print(f"Compare: {text or 'all ports free'}: {len(old.keys() & new.keys())} points")

# ======================================================================
# Differences
# ======================================================================

differs = sorted(differs)
only_old = sorted(" ".join(key[1:]) for key in old.keys() - new.keys() if key[0] == "register")
only_new = sorted(" ".join(key[1:]) for key in new.keys() - old.keys() if key[0] == "register")

with open(args.output, "w") as file:
    file.write(f"# Compare points that differ between {args.old} and {args.new}, "
               f"by {64 * args.words} random patterns, written by flow/eco2_compare.py\n")
    file.write(f"# compared: {len(old.keys() & new.keys())} points in each of {1 + len(args.scenario)} rounds\n")
    for line in differs:
        file.write(f"differs {line}\n")
    for line in only_old:
        file.write(f"only_in_old {line}\n")
    for line in only_new:
        file.write(f"only_in_new {line}\n")

print(f"Compare: {len(differs)} points differ: {' '.join(differs)}")
# Registers that only the layout has are its spare flops; one that only
# the synthesis has would be new logic, which the change does not make.
if only_new:
    print(f"Compare: FAIL, registers only in the new synthesis: {' '.join(only_new[:10])}")
    sys.exit(1)

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py
# File checks of the hand-off views, and the verdict
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
TIMING_STEPS = ("func", "shift", "func_model", "shift_model")

# Die edge of each interface's pins
EDGES = (
    (r"hop_", "west"),
    (r"ni_", "north"),
    (r"dma_|scan_|core_clk$|core_rst_n$", "south"),
    (r"ahb_|hclk$", "east"),
)

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_load", "set_driving_cell", "set_input_transition", "set_max_transition",
    "set_max_capacitance", "set_max_fanout",
}
SDC_QUERIES = r"get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells|all_inputs|all_outputs|all_clocks"
SDC_WORD = re.compile(r"-?\d+(\.\d+)?|-\w+|\{\}|\[(%s)( \{\})?\]|\w+" % SDC_QUERIES)

failures = []


def item(name, passed, detail):
    report(f"  {'pass' if passed else 'FAIL'}  {name:<22} {detail}")


def report(line):
    print(line)
    if not line.startswith("  pass  "):
        failures.append(line)


class Unparsed(Exception):
    pass


def numbered_lines(path):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            yield number, line.rstrip("\n")


# ======================================================================
# Readers
# ======================================================================

def read_lef(path):
    """Size, pins {name: [direction, use, [(layer, box)]]} and
    obstructions [(layer, box)] of an abstract's one macro."""
    size, pins, obstructions = None, {}, []
    context, pin, layer = ["top"], None, None
    sections = set()
    for number, line in numbered_lines(path):
        words = line.split()
        where = context[-1]
        if not words or words[0].startswith("#"):
            continue
        if where == "top" and words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
            continue
        if where == "top" and words == ["UNITS"]:
            context.append("units")
        elif where == "units" and words[:2] == ["DATABASE", "MICRONS"]:
            continue
        elif where == "units" and words == ["END", "UNITS"]:
            context.pop()
        elif where == "top" and words[0] == "MACRO" and len(words) == 2:
            context.append("macro")
            sections.add("MACRO")
        elif where == "top" and words == ["END", "LIBRARY"]:
            sections.add("END LIBRARY")
        elif where == "macro" and words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY") and words[-1] == ";":
            continue
        elif where == "macro" and len(words) == 5 and words[0] == "SIZE" and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
            sections.add("SIZE")
        elif where == "macro" and words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = [None, None, []]
            context.append("pin")
            sections.add("PIN")
        elif where == "macro" and words == ["OBS"]:
            context.append("obs")
            sections.add("OBS")
        elif where == "macro" and words[0] == "END" and len(words) == 2:
            context.pop()
        elif where == "pin" and words[0] in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
            pins[pin][0 if words[0] == "DIRECTION" else 1] = words[1]
        elif where == "pin" and words == ["PORT"]:
            context.append("port")
        elif where == "pin" and words == ["END", pin]:
            context.pop()
        elif where in ("port", "obs") and words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
        elif where in ("port", "obs") and words[0] == "RECT" and len(words) == 6 and words[5] == ";":
            box = tuple(float(word) for word in words[1:5])
            (pins[pin][2] if where == "port" else obstructions).append((layer, box))
        elif where in ("port", "obs") and words == ["END"]:
            context.pop()
        else:
            raise Unparsed(f"{os.path.basename(path)} line {number}: {line.strip()}")
    missing = {"MACRO", "SIZE", "PIN", "OBS", "END LIBRARY"} - sections
    if missing or context != ["top"]:
        raise Unparsed(f"{os.path.basename(path)} lacks {', '.join(sorted(missing)) or 'its closing END'}")
    return size, pins, obstructions


def read_liberty(path):
    """Signal pins {name: direction} and supply pins {name: type} of the
    one cell of a timing model."""
    pins, supplies, types, buses = {}, {}, {}, {}
    stack, pending = [], False
    for number, line in numbered_lines(path):
        text = line.strip()
        if pending:
            pending = re.fullmatch(r'"[^"]*",\s*\\', text) is not None
            if not pending and not re.fullmatch(r'"[^"]*"\s*\);', text):
                raise Unparsed(f"{os.path.basename(path)} line {number}: {text}")
            continue
        if not text or re.fullmatch(r"/\*.*\*/", text):
            continue
        group = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        attribute = re.fullmatch(r"(\w+)\s*:\s*(.+?)\s*;", text)
        if group:
            stack.append(group.groups())
        elif text == "}":
            if not stack:
                raise Unparsed(f"{os.path.basename(path)} line {number}: unmatched }}")
            stack.pop()
        elif attribute:
            key, value = attribute.group(1), attribute.group(2).strip('"')
            kind, name = stack[-1] if stack else ("", "")
            if key == "direction" and kind == "pin" and len(stack) in (3, 4):
                pins[name] = value
            elif key == "direction" and kind == "bus":
                buses.setdefault(name, [None, value])[1] = value
            elif key == "bus_type" and kind == "bus":
                buses.setdefault(name, [None, None])[0] = value
            elif key in ("bit_from", "bit_to") and kind == "type":
                types.setdefault(name, {})[key] = int(value)
            elif key == "pg_type" and kind == "pg_pin":
                supplies[name] = value
        elif re.fullmatch(r"\w+\s*\(.*\)\s*;", text):
            continue
        elif re.fullmatch(r'\w+\s*\(\s*"[^"]*",\s*\\', text):
            pending = True
        else:
            raise Unparsed(f"{os.path.basename(path)} line {number}: {text}")
    if stack or pending:
        raise Unparsed(f"{os.path.basename(path)} ends inside {stack[-1][0] if stack else 'a table'}")
    for name, (bus_type, direction) in buses.items():
        bits = types.get(bus_type, {})
        if "bit_from" not in bits:
            raise Unparsed(f"{os.path.basename(path)} lacks the type of bus {name}")
        for index in range(min(bits.values()), max(bits.values()) + 1):
            pins.setdefault(f"{name}[{index}]", direction)
    if not pins or not supplies:
        raise Unparsed(f"{os.path.basename(path)} lacks a cell with pins and supply pins")
    return pins, supplies


def read_netlist(path):
    """Ports {bit name: direction} of the top module."""
    ports, listed = {}, None
    header = True
    for number, line in numbered_lines(path):
        text = line.strip()
        if not header:
            if text == "endmodule":
                return ports
            continue
        if not text or text.startswith("//"):
            continue
        opening = re.fullmatch(r"module (\w+) \((.*)", text)
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text)
        if opening and listed is None:
            listed = opening.group(2)
        elif listed is not None and not listed.endswith(");") and re.fullmatch(r"[\w, ]*(\);)?", text):
            listed += " " + text
        elif declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = direction
        elif re.match(r"wire\s", text) and ports:
            header = False
        else:
            raise Unparsed(f"{os.path.basename(path)} line {number}: {text}")
    raise Unparsed(f"{os.path.basename(path)} lacks the port declarations or endmodule")


def read_sdc(path):
    """Commands of a written SDC, continuation lines joined."""
    commands, pending = [], ""
    for number, line in numbered_lines(path):
        if not pending and re.fullmatch(r"\s*(#.*)?", line):
            continue
        pending += line.rstrip("\\") + " "
        if not line.endswith("\\"):
            commands.append((number, " ".join(pending.split())))
            pending = ""
    return commands


# ======================================================================
# Checks
# ======================================================================

def check_sdc(path, clocks, inputs, outputs):
    """Plain SDC: known commands and words only, no machine path, every
    data port constrained and the mean arrival resolved."""
    name = os.path.basename(path)
    delays = {"set_input_delay": set(), "set_output_delay": set(), "set_load": set(), "set_driving_cell": set()}
    created, referenced, constants, seen = set(), set(), set(), set()
    for number, command in read_sdc(path):
        words = command.split(" ", 1)
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        if words[0] not in SDC_COMMANDS or SDC_WORD.sub("", bare).strip():
            raise Unparsed(f"{name} line {number}: {command[:80]}")
        if re.search(r"(^|[\s{\"])/[A-Za-z]", command):
            raise Unparsed(f"{name} line {number} names a machine path")
        seen.add(words[0])
        ports = re.findall(r"\[get_ports \{(\S+)\}\]", command)
        if words[0] == "create_clock":
            created.add(re.search(r"-name (\S+)", command).group(1))
        elif words[0] == "set_case_analysis":
            constants.update(ports)
        elif words[0] in delays:
            delays[words[0]].update(ports)
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command)
            if clock and "-reference_pin" in command:
                referenced.add(clock.group(1))
    faults = []
    needed = {"create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis"}
    faults += [f"no {command}" for command in sorted(needed - seen)]
    faults += [f"no clock {clock}" for clock in sorted(set(clocks) - created)]
    faults += [f"{clock} delays without a reference pin" for clock in sorted(set(clocks) - referenced)]
    data_inputs = set(inputs) - set(clocks) - constants
    for command, ports in (("set_input_delay", data_inputs), ("set_driving_cell", data_inputs),
                           ("set_output_delay", outputs), ("set_load", outputs)):
        left = sorted(set(ports) - delays[command])
        if left:
            faults.append(f"{len(left)} ports without {command}, first {left[0]}")
    if faults:
        raise Unparsed(f"{name}: {'; '.join(faults)}")
    return (f"{name}: plain SDC, clocks {' '.join(sorted(created))}, delays on "
            f"{len(delays['set_input_delay'])} inputs and {len(delays['set_output_delay'])} outputs, "
            f"budgets from reference pins")


def band_edges(width):
    """x of the band's edges, from the floorplan settings: the core is the
    die less the margin on every side."""
    script = "source flow/settings/floorplan.tcl; puts \"$CORE_MARGIN $BAND_FIRST $BAND_LAST $BAND_LAYER\""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    margin, first, last, layer = result.stdout.split()
    core = width - 2 * float(margin)
    return (round(float(margin) + float(first) * core, 3), round(float(margin) + float(last) * core, 3), layer)


def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    if x1 <= 0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0:
        return "south"
    if y2 >= height:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="File checks of the hand-off views, and the verdict")
    parser.add_argument("--views", required=True)
    parser.add_argument("--checks", required=True, help="folder of the timing steps' results")
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--reference-lef", help="the LEF of the release whose place on the chip this block takes")
    args = parser.parse_args()
    design, views = args.design, args.views

    # Files
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    names += [f"{design}{part}_{corner}.lib" for part in ("", "_shift") for corner in CORNERS]
    names += [f"{design}_{corner}.spef" for corner in CORNERS]
    names += [f"{design}_{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    item("files", not missing, f"{len(names) - len(missing)} of {len(names)} views present"
         + (f", missing {' '.join(missing)}" if missing else ""))

    def parsed(label, reader, path, *extra):
        try:
            return reader(path, *extra)
        except (OSError, Unparsed, ValueError) as error:
            item(label, False, str(error))
            return None

    lef = parsed("lef_parsed", read_lef, os.path.join(views, f"{design}.lef"))
    if lef:
        item("lef_parsed", True, f"{design}.lef: {len(lef[1])} pins, {len(lef[2])} obstructions")
    netlist = parsed("netlist_parsed", read_netlist, os.path.join(views, f"{design}.v"))
    if netlist:
        item("netlist_parsed", True, f"{design}.v: {len(netlist)} port bits")
    models = {}
    for part in ("", "_shift"):
        for corner in CORNERS:
            name = f"{design}{part}_{corner}.lib"
            models[name] = parsed("liberty_parsed", read_liberty, os.path.join(views, name))
    if all(models.values()):
        item("liberty_parsed", True, f"{len(models)} models, {len(next(iter(models.values()))[0])} pins each")

    # Constraints of each mode
    for mode, own in zip(MODES, args.sdc):
        label = f"sdc_plain_{mode}"
        if netlist is None:
            item(label, False, "cannot run without the netlist")
            continue
        clocks = re.findall(r"^create_clock -name (\S+)", open(own).read(), re.M)
        inputs = [port for port, direction in netlist.items() if direction == "input"]
        outputs = [port for port, direction in netlist.items() if direction == "output"]
        detail = parsed(label, check_sdc, os.path.join(views, f"{design}_{mode}.sdc"), clocks, inputs, outputs)
        if detail:
            item(label, True, detail)

    # Pins of the abstract, the netlist and the models
    if lef:
        size, pins, obstructions = lef
        signals = {name: entry[0].lower() for name, entry in pins.items() if entry[1] not in ("POWER", "GROUND")}
        supplies = {name: entry[1] for name, entry in pins.items() if entry[1] in ("POWER", "GROUND")}
    if lef and netlist:
        faults = []
        others = [("netlist", netlist, {})] + [(name, model[0], model[1]) for name, model in models.items() if model]
        for label, other, other_supplies in others:
            for name in sorted(set(signals) | set(other)):
                if signals.get(name) != other.get(name):
                    faults.append(f"{name} {signals.get(name, 'absent')} in the LEF, {other.get(name, 'absent')} in {label}")
            for name, kind in other_supplies.items():
                if supplies.get(name) != {"primary_power": "POWER", "primary_ground": "GROUND"}.get(kind):
                    faults.append(f"supply {name} of {label} not in the LEF")
        unread = [name for name, model in models.items() if not model]
        buses = {re.sub(r"\[\d+\]$", "", name) for name in signals}
        detail = (f"{len(faults)} differences, first: {faults[0]}" if faults else
                  f"{len(signals)} signal bits in {len(buses)} ports and {len(supplies)} supplies agree "
                  f"in name, direction and width")
        item("pins_agree", not faults and not unread,
             detail + (f"; not compared: {' '.join(unread)}" if unread else ""))
    else:
        item("pins_agree", False, "cannot run without the LEF and the netlist")

    if lef:
        # Edges
        counts, misplaced = {}, []
        for name in sorted(signals):
            expected = next((edge for pattern, edge in EDGES if re.match(pattern, name)), "none")
            found = {edge_of(box, size) for layer, box in pins[name][2]}
            counts[expected] = counts.get(expected, 0) + 1
            if found != {expected}:
                misplaced.append(f"{name} on {'/'.join(sorted(found)) or 'no shape'}, not {expected}")
        item("pin_edges", not misplaced, ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
             + (f"; {len(misplaced)} off their edge, first {misplaced[0]}" if misplaced else "; all on their edge"))

        # The band
        low, high, layer = band_edges(size[0])
        level = layer[1:]
        band_layers = {layer, f"V{int(level) - 1}", f"V{level}"}
        shapes = [(name, box) for name, entry in pins.items() for shape_layer, box in entry[2] if shape_layer in band_layers]
        shapes += [("obstruction", box) for shape_layer, box in obstructions if shape_layer in band_layers]
        inside = [f"{name} x {box[0]:g}-{box[2]:g}" for name, box in shapes if box[0] < high and box[2] > low]
        item("band_open", not inside, f"no shape on {' '.join(sorted(band_layers))} over x {low:g}-{high:g} um"
             if not inside else f"{len(inside)} shape(s) in the band over x {low:g}-{high:g} um, first {inside[0]}")
    else:
        for label in ("pin_edges", "band_open"):
            item(label, False, "cannot run without the LEF")

    # Outline and pins against the released block's
    if args.reference_lef:
        reference = parsed("released_place", read_lef, args.reference_lef)
        if lef and reference:
            released_size, released_pins = reference[0], reference[1]
            differences, names = [], []
            if size != released_size:
                differences.append(f"outline {size[0]:g} x {size[1]:g} um, released {released_size[0]:g} x {released_size[1]:g}")
                names.append("outline")
            for name in sorted(set(pins) | set(released_pins)):
                own, released = pins.get(name), released_pins.get(name)
                if own is None or released is None:
                    differences.append(f"{name} {'absent' if own is None else 'present'} here, "
                                       f"{'absent' if released is None else 'present'} in the release")
                    names.append(name)
                elif own[:2] != released[:2] or sorted(own[2]) != sorted(released[2]):
                    differences.append(f"{name} differs in direction, use, layer or shape")
                    names.append(name)
            item("released_place", not differences,
                 f"outline {size[0]:g} x {size[1]:g} um and {len(pins)} pins equal to "
                 f"{os.path.basename(args.reference_lef)}'s" if not differences else
                 f"{len(differences)} differences from the release ({' '.join(names[:10])}), first: {differences[0]}")
        elif reference:
            item("released_place", False, "cannot run without the LEF")

    # Timing steps
    for step in TIMING_STEPS:
        path = os.path.join(args.checks, f"{step}.items")
        lines = open(path).read().splitlines() if os.path.isfile(path) else []
        if not lines or lines[-1] != "# complete":
            item(f"step_{step}", False, f"timing step {step} stopped before its end")
        for line in lines:
            if not line.startswith("# "):
                report(line)

    print(f"Views check: {'pass' if not failures else f'fail ({len(failures)})'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_split.py
# Workload power by unit, class and register group
# ----------------------------------------------------------------------

import argparse
import collections
import gzip
import json
import re
import sys

# ======================================================================
# Units
# ======================================================================

#        instance prefix       unit
UNITS = [("u_gather",          "gather"),
         ("u_halo_rx",         "halo receiver"),
         ("u_merge",           "merge"),
         ("u_clover.",         "clover engine"),
         ("u_dma",             "DMA"),
         ("u_cdc",             "configuration and AHB"),
         ("u_ahb",             "configuration and AHB"),
         ("u_core_reset_sync", "configuration and AHB"),
         ("u_hclk_reset_sync", "configuration and AHB")]

MACRO_UNITS = {"u_halo":    "halo macro",
               "u_even0":   "even macro 0",
               "u_even1":   "even macro 1",
               "u_odd0":    "odd macro 0",
               "u_odd1":    "odd macro 1",
               "u_clover0": "clover macro 0",
               "u_clover1": "clover macro 1",
               "u_clover2": "clover macro 2"}

UNIT_ORDER = ["gather", "halo receiver", "merge", "clover engine", "DMA",
              "configuration and AHB", "top level", "clock tree"] + list(MACRO_UNITS.values())

CLASSES = ["flop clock pins", "flop data", "combinational", "clock buffers and gates",
           "leakage", "macro clock", "macro access"]

CLOCK_PORTS = ("core_clk", "hclk", "scan_clk")


def unit_of_name(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    for prefix, unit in MACRO_UNITS.items():
        if name.startswith(prefix + "."):
            return unit
    return None


def flop_master(master):
    return master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))


def macro_master(master):
    return master.startswith(("fakeram", "fakeregfile"))


def clock_cell(master):
    return master.startswith(("BUF", "INV", "CKINV", "ICG", "AO22", "HB"))


# ======================================================================
# Netlist
# ======================================================================

def read_directions(lef_files):
    directions = collections.defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        for text in open(path):
            words = text.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, directions):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "assign", "//")):
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            continue
        master, name, connections = head.group(1), unescape(head.group(2)), head.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
            value = value.strip()
            if value.startswith("{"):
                nets = [unescape(n) for n in value[1:-1].split(",")]
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
            elif value:
                pins[pin] = unescape(value)
        instances[name] = (master, pins)
    missing = sorted({m for m, _ in instances.values() if m not in directions})
    if missing:
        sys.exit("power_split: no LEF direction for masters %s" % ", ".join(missing[:10]))
    return instances


def connectivity(instances, directions):
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions[master].get(pin, directions[master].get(base, "INPUT"))
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    return drivers, sinks


# ======================================================================
# Clock network
# ======================================================================

def trace_clocks(instances, sinks):
    clock_pins = set(CLOCK_PORTS)
    clock_cells = {}
    flop_gate = {}
    flop_root = {}
    frontier = [(port, port, None) for port in reversed(CLOCK_PORTS)]
    seen = set()
    while frontier:
        net, root, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks.get(net, []):
            master, pins = instances[name]
            clock_pins.add("%s.%s" % (name, pin))
            if flop_master(master) or macro_master(master):
                if pin in ("CLK", "clk"):
                    flop_gate[name] = gate
                    flop_root[name] = root
                continue
            if master.startswith("ICG") and pin != "CLK":
                continue
            if not clock_cell(master):
                continue
            clock_cells[name] = master
            for out_pin, out_net in pins.items():
                if out_pin in ("Y", "GCLK"):
                    clock_pins.add("%s.%s" % (name, out_pin))
                    clock_pins.add(out_net)
                    frontier.append((out_net, root, name if master.startswith("ICG") else gate))
    return clock_pins, clock_cells, flop_gate, flop_root


def clock_cell_units(instances, sinks, clock_cells, unit_of):
    below = {}

    def units_below(name):
        if name in below:
            return below[name]
        found = set()
        below[name] = found
        master, pins = instances[name]
        for out_pin in ("Y", "GCLK"):
            for sink, pin in sinks.get(pins.get(out_pin, ""), []):
                if sink in clock_cells:
                    found |= units_below(sink)
                else:
                    found.add(unit_of.get(sink, "top level"))
        return found

    units = {}
    for name in clock_cells:
        found = units_below(name)
        units[name] = found.pop() if len(found) == 1 else "clock tree"
    return units


# ======================================================================
# Units of the combinational cells
# ======================================================================

def label_cells(instances, drivers, sinks, clock_cells):
    unit_of = {}
    for name, (master, pins) in instances.items():
        unit = unit_of_name(name)
        if unit and (flop_master(master) or macro_master(master) or master.startswith("ICG")):
            unit_of[name] = unit

    # Backward from the registers and macros that read each cell
    logic = [n for n, (m, p) in instances.items()
             if n not in unit_of and n not in clock_cells and not m.startswith(("TAP", "FILLER", "DECAP"))]
    for _ in range(64):
        changed = 0
        for name in logic:
            if name in unit_of:
                continue
            master, pins = instances[name]
            votes = collections.Counter()
            for pin, net in pins.items():
                if drivers.get(net, (None,))[0] != name:
                    continue
                for sink, _ in sinks.get(net, []):
                    if sink in unit_of:
                        votes[unit_of[sink]] += 1
            if votes:
                unit_of[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break

    # Forward from the registers that drive the rest
    for _ in range(64):
        changed = 0
        for name in logic:
            if name in unit_of:
                continue
            master, pins = instances[name]
            votes = collections.Counter()
            for pin, net in pins.items():
                driver = drivers.get(net, (None,))[0]
                if driver and driver != name and driver in unit_of:
                    votes[unit_of[driver]] += 1
            if votes:
                unit_of[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return unit_of


# ======================================================================
# Activity
# ======================================================================

def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for text in open(path):
        found = pattern.match(text)
        if found:
            rates[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return rates


def read_power(path):
    table = {}
    for index, text in enumerate(open(path)):
        if index == 0:
            continue
        name, cell, internal, switching, leakage, total = text.rstrip("\n").split("\t")
        table[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return table


# ======================================================================
# Register activity of the RTL workload
# ======================================================================

def normal(name):
    return re.sub(r"\[\d+\]", "", name)


def read_vcd(path, clock):
    """Register groups of the RTL that change at each rising edge of the clock."""
    codes = collections.defaultdict(set)
    scope = []
    clock_code = None
    stream = open(path)
    for text in stream:
        words = text.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            kind, code, name = words[1], words[3], words[4]
            if len(scope) == 1 and name == clock:
                clock_code = code
            if kind in ("reg", "logic", "bit") and len(scope) >= 2 and scope[1] == "dut":
                codes[code].add(normal(".".join(scope[2:] + [name])))
        elif words[0] == "$enddefinitions":
            break
    if clock_code is None:
        sys.exit("power_split: no %s at the bench's top in %s" % (clock, path))

    values = {}
    changed = set()
    changes = collections.Counter()
    busy = collections.defaultdict(list)
    edges = 0
    clock_value = "0"
    for text in stream:
        if not text or text[0] in "#$":
            continue
        if text[0] in "bBrR":
            value, code = text[1:].split()
        else:
            value, code = text[0], text[1:].strip()
        if code == clock_code:
            if value == "1" and clock_value != "1":
                edges += 1
                for group in changed:
                    changes[group] += 1
                    busy[group].append(edges)
                changed = set()
            clock_value = value
            continue
        if code in codes:
            if code in values and values[code] != value:
                changed |= codes[code]
            values[code] = value
    known = {g for names in codes.values() for g in names}
    return edges, changes, busy, known


def group_of(flop):
    base = flop.split("$")[0]
    return re.sub(r"\[\d+\]", "[]", base)


def rtl_name(group):
    return normal(group.replace("[]", ""))


# ======================================================================
# Tables
# ======================================================================

def table(title, header, rows, formats):
    widths = [max(len(str(h)), *(len(f % r[i]) if isinstance(f, str) else len(f(r[i]))
                                  for r in rows)) if rows else len(h)
              for i, (h, f) in enumerate(zip(header, formats))]
    rule = "  ".join("=" * w for w in widths)
    lines = [title, "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for r in rows:
        cells = [(f % r[i]) if isinstance(f, str) else f(r[i]) for i, f in enumerate(formats)]
        lines.append("  ".join(c.ljust(w) for c, w in zip(cells, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock-pins", required=True, help="written for the power run")
    parser.add_argument("--power", help="instances.tsv of the power run")
    parser.add_argument("--clock-power", help="instances_clock_only.tsv of the power run")
    parser.add_argument("--activity", help="activity of the final netlist")
    parser.add_argument("--vcd", help="RTL workload run")
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--output")
    parser.add_argument("--json")
    parser.add_argument("--signoff-power", help="instances.tsv of the sign-off's power run")
    parser.add_argument("--limit-mw", type=float, help="most logic power of the sign-off's run")
    parser.add_argument("--reference", help="power_split.json of the level to be cut")
    parser.add_argument("--reduction", type=float, default=0.0, help="least cut against the reference")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    instances = read_netlist(args.netlist, directions)
    drivers, sinks = connectivity(instances, directions)
    clock_pins, clock_cells, flop_gate, flop_root = trace_clocks(instances, sinks)
    with open(args.clock_pins, "w") as out:
        out.write("\n".join(sorted(clock_pins)) + "\n")
    if not args.power:
        print("power_split: %d clock pins, %d clock cells, %d clocked sinks"
              % (len(clock_pins), len(clock_cells), len(flop_gate)))
        return

    unit_of = label_cells(instances, drivers, sinks, clock_cells)
    cell_units = clock_cell_units(instances, sinks, clock_cells, unit_of)
    whole = read_power(args.power)
    clock_only = read_power(args.clock_power)
    activity = read_activity(args.activity)
    missing = [n for n in instances if n not in whole]
    if missing:
        sys.exit("power_split: %d instances have no power, first %s" % (len(missing), missing[0]))

    # Unit by class, in mW
    split = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (master, pins) in instances.items():
        cell, internal, switching, leakage, total = whole[name]
        _, clock_internal, clock_switching, _, _ = clock_only[name]
        if name in clock_cells:
            unit = cell_units[name]
        else:
            unit = unit_of.get(name, "top level")
        split[unit]["leakage"] += leakage
        dynamic = internal + switching
        if macro_master(master):
            split[unit]["macro clock"] += clock_internal + clock_switching
            split[unit]["macro access"] += dynamic - clock_internal - clock_switching
        elif flop_master(master):
            split[unit]["flop clock pins"] += clock_internal
            split[unit]["flop data"] += dynamic - clock_internal
        elif name in clock_cells:
            split[unit]["clock buffers and gates"] += dynamic
        else:
            split[unit]["combinational"] += dynamic

    rows = []
    for unit in UNIT_ORDER:
        values = [1e3 * split[unit][c] for c in CLASSES]
        rows.append([unit] + values + [sum(values)])
    totals = [sum(r[i] for r in rows) for i in range(1, len(CLASSES) + 2)]
    rows.append(["total"] + totals)
    logic = 1e3 * sum(whole[name][4] for name, (master, pins) in instances.items() if not macro_master(master))
    text = [table("Workload power at TT by unit and class, in mW (macros from their Liberty views).",
                  ["unit"] + CLASSES + ["total"], rows, ["%s"] + ["%.3f"] * (len(CLASSES) + 1))]
    text.append("Logic (every class but the macros' own, with the cells that drive them): %.3f mW.\n" % logic)

    # Register groups
    groups = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if flop_master(master) and not name.startswith("spare"):
            groups[group_of(name)].append(name)
    edges = changes = busy = None
    if args.vcd:
        edges, changes, busy, known = read_vcd(args.vcd, "core_clk")
    group_rows = []
    records = []
    for group, flops in groups.items():
        unit = unit_of.get(flops[0], "top level")
        gates = sorted({flop_gate.get(f) or "none" for f in flops})
        roots = sorted({flop_root.get(f) or "none" for f in flops})
        clock_rate = sum(activity.get(f + ".CLK", (0, 0))[0] for f in flops) / len(flops)
        root_rate = activity[roots[0]][0] if len(roots) == 1 and roots[0] in activity else float("nan")
        open_share = clock_rate / root_rate
        clock_mw = 1e3 * sum(clock_only[f][1] for f in flops)
        total_mw = 1e3 * sum(whole[f][4] for f in flops)
        load_share = float("nan")
        if edges:
            name = rtl_name(group)
            if name in known:
                load_share = changes[name] / edges
        wasted = float("nan")
        if load_share == load_share and open_share == open_share and open_share > 0:
            wasted = clock_mw * max(0.0, 1.0 - min(load_share, open_share) / open_share)
        gate_label = gates[0] if len(gates) == 1 else "%d gates" % len(gates)
        group_rows.append([group, unit, len(flops), gate_label.replace(".u_icg", ""), load_share,
                           open_share, clock_mw, wasted, total_mw])
        records.append({"group": group, "unit": unit, "flops": len(flops), "gates": gates,
                        "roots": roots, "load_share": load_share, "open_share": open_share,
                        "clock_mw": clock_mw, "wasted_mw": wasted, "total_mw": total_mw})
    group_rows.sort(key=lambda r: -(r[7] if r[7] == r[7] else r[6]))

    # Clock gating at the core_clk flops
    core = [r for r in records if r["roots"] == ["core_clk"]]
    flops = sum(r["flops"] for r in core)
    gated = sum(r["flops"] for r in core if r["gates"] != ["none"])
    removed = sum(r["flops"] * (1.0 - r["open_share"]) for r in core) / flops
    gate_count = sum(1 for m, _ in instances.values() if m.startswith("ICG"))
    text.append("Clock gating: %d gates; %d of %d core_clk flops (%.1f%%) behind a gate; the gates remove "
                "%.1f%% of the clock edges at the core_clk flops.\n"
                % (gate_count, gated, flops, 100.0 * gated / flops, 100.0 * removed))

    percent = lambda v: "n/a" if v != v else "%.1f" % (100 * v)
    removed_percent = lambda v: "n/a" if v != v else "%.1f" % (100 * (1.0 - v))
    text.append(table("Register groups by the clock power spent on edges that load nothing "
                      "(load, open and removed in % of the clock's cycles, power in mW).",
                      ["group", "unit", "flops", "gate", "load %", "open %", "removed %", "clock mW",
                       "idle-edge mW", "total mW"],
                      [r[:6] + [r[5]] + r[6:] for r in group_rows],
                      ["%s", "%s", "%d", "%s", percent, percent, removed_percent, "%.3f",
                       lambda v: "n/a" if v != v else "%.3f" % v, "%.3f"]))

    # Idle stretches by unit
    if edges:
        unit_busy = collections.defaultdict(set)
        for group, flops in groups.items():
            unit = unit_of.get(flops[0], "top level")
            for cycle in busy.get(rtl_name(group), []):
                unit_busy[unit].add(cycle)
        idle_rows = []
        for unit in UNIT_ORDER[:6]:
            cycles = sorted(unit_busy[unit])
            gaps = []
            last = 0
            for c in cycles + [edges + 1]:
                if c - last - 1 > 0:
                    gaps.append((c - last - 1, last + 1))
                last = c
            gaps.sort(reverse=True)
            idle = sum(g for g, _ in gaps)
            long_idle = sum(g for g, _ in gaps if g >= 16)
            top = ", ".join("%d from %d" % g for g in gaps[:3])
            idle_rows.append([unit, 100.0 * idle / edges, 100.0 * long_idle / edges, top])
        text.append(table("Cycles of the RTL workload (%d core_clk cycles) in which no register of a unit "
                          "changes, in %%, with the three longest stretches." % edges,
                          ["unit", "idle %", "in stretches of 16 or more %", "longest stretches (cycles from cycle)"],
                          idle_rows, ["%s", "%.1f", "%.1f", "%s"]))

    # Logic of the sign-off's power run, by the same classes
    signoff_logic = None
    verdict = None
    if args.signoff_power:
        signoff = read_power(args.signoff_power)
        missing = [n for n in instances if n not in signoff]
        if missing:
            sys.exit("power_split: %d instances have no power in %s, first %s"
                     % (len(missing), args.signoff_power, missing[0]))
        parts = collections.defaultdict(float)
        for name, (master, pins) in instances.items():
            if macro_master(master):
                continue
            kind = "flops" if flop_master(master) else "clock network" if name in clock_cells else "combinational"
            parts[kind] += 1e3 * signoff[name][4]
        signoff_logic = sum(parts.values())
        text.append("Logic of the sign-off's power run (%s): flops %.3f, combinational %.3f, clock network %.3f, "
                    "total %.3f mW.\n" % (args.signoff_power, parts["flops"], parts["combinational"],
                                           parts["clock network"], signoff_logic))
        faults = []
        if args.limit_mw is not None and signoff_logic > args.limit_mw:
            faults.append("%.3f mW over the limit of %.3f mW" % (signoff_logic, args.limit_mw))
        if args.reference:
            reference = json.load(open(args.reference))
            if reference.get("signoff_logic_mw") is None:
                sys.exit("power_split: %s has no logic of a sign-off's power run" % args.reference)
            ceiling = (1.0 - args.reduction) * reference["signoff_logic_mw"]
            text.append("Against the reference (%s): %.3f mW, cut %.1f%%, ceiling %.3f mW at %.0f%% less.\n"
                        % (args.reference, reference["signoff_logic_mw"],
                           100.0 * (1.0 - signoff_logic / reference["signoff_logic_mw"]), ceiling,
                           100.0 * args.reduction))
            if signoff_logic > ceiling:
                faults.append("%.3f mW over %.3f mW, %.0f%% under the reference"
                              % (signoff_logic, ceiling, 100.0 * args.reduction))
        if args.limit_mw is not None or args.reference:
            verdict = "Power report: " + ("FAIL (%s)" % "; ".join(faults) if faults else
                                          "pass (logic %.3f mW)" % signoff_logic)
            text.append(verdict + "\n")

    report = "\n".join(text)
    if args.output:
        open(args.output, "w").write(report)
    print(report)
    if args.json:
        json.dump({"split": {u: dict(v) for u, v in split.items()}, "logic_mw": logic,
                   "signoff_logic_mw": signoff_logic,
                   "gates": gate_count, "gated_flops": gated, "core_flops": flops, "removed_share": removed,
                   "groups": records},
                  open(args.json, "w"), indent=1)
    if verdict and "FAIL" in verdict:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Standard-cell power of a signed-off database, broken down by cause."""

import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict


class Refused(Exception):
    pass


def refuse(message):
    raise Refused(message)


def need_file(path):
    if not os.path.isfile(path):
        refuse(f"missing file {path}")
    return path


# sign-off power table

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    table = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            refuse(f"{path}: columns {header}, expected {POWER_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                refuse(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                refuse(f"{path}:{number}: unparsed line {line.strip()[:80]}")
            table[fields[0]] = (fields[1], *values)
    if not table:
        refuse(f"{path}: no instances")
    return table


# sign-off activity annotation

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}


def read_activity(path):
    activity = {}
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = ACTIVITY_LINE.match(text)
            if match:
                try:
                    rate, probability = float(match.group(2)), float(match.group(3))
                except ValueError:
                    refuse(f"{path}:{number}: unparsed line {text[:80]}")
                activity[match.group(1).replace("\\", "")] = (rate, probability)
            elif text not in ACTIVITY_TRAILER:
                refuse(f"{path}:{number}: unparsed line {text[:80]}")
    if not activity:
        refuse(f"{path}: no activity")
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        refuse(f"no activity for pin {key}")
    return activity[key]


# sign-off figures

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def read_figures(path):
    with open(need_file(path)) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError):
            refuse(f"{path}: no figures")
    for name in FIGURES:
        if name not in figures:
            refuse(f"{path}: figure {name} missing")
    return figures


# final netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PASSIVE_CELLS = ("FILLER", "TAPCELL", "DECAP")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlist(path):
    with open(need_file(path)) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            refuse(f"{path}: netlist ends early")
        position += 1
        return tokens[position - 1]

    def expect(token):
        found = take()
        if found != token:
            refuse(f"{path}: unparsed netlist near '{found}' (expected '{token}')")

    def signal():
        token = take()
        if token == "{":
            parts = []
            while True:
                parts.extend(signal())
                token = take()
                if token == "}":
                    return parts
                if token != ",":
                    refuse(f"{path}: unparsed concatenation near '{token}'")
        if token[0].isdigit():
            return [None]
        name = token.lstrip("\\")
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = take()
            expect("]")
            name = f"{name}[{index}]"
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            while take() != ";":
                pass
        elif token == "endmodule":
            break
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                expect(":")
                low = int(take())
                expect("]")
                width = (high, low)
            names = []
            while True:
                names.append(take().lstrip("\\"))
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    refuse(f"{path}: unparsed declaration near '{separator}'")
            if token != "wire":
                for name in names:
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            netlist.ports[f"{name}[{bit}]"] = token
                    else:
                        netlist.ports[name] = token
        elif token == "assign":
            left = signal()
            expect("=")
            right = signal()
            expect(";")
            for target, source in zip(left, right):
                if target and source and target != source:
                    netlist.alias[target] = source
        else:
            cell = token
            instance = take().lstrip("\\")
            expect("(")
            connections = {}
            while tokens[position] != ")":
                expect(".")
                pin = take()
                expect("(")
                nets = signal() if tokens[position] != ")" else [None]
                expect(")")
                connections[pin] = nets
                if tokens[position] == ",":
                    take()
            expect(")")
            expect(";")
            netlist.cells[instance] = cell
            netlist.pins[instance] = connections
    if not netlist.cells:
        refuse(f"{path}: no instances")

    for instance, connections in netlist.pins.items():
        cell = netlist.cells[instance]
        if cell.startswith(PASSIVE_CELLS):
            continue
        # A free spare cell's outputs are open; it only leaks.
        if connections and not OUTPUT_PINS & set(connections) and not instance.startswith("spare_"):
            refuse(f"{path}: no known output pin on {instance} ({cell})")
        for pin, nets in connections.items():
            for bit, name in enumerate(nets):
                if name is None:
                    continue
                name = netlist.net(name)
                nets[bit] = name
                if pin in OUTPUT_PINS:
                    netlist.driver[name] = (instance, pin)
                else:
                    netlist.loads[name].append((instance, pin))
    return netlist


# Liberty clock-pin energy

def liberty_groups(text, start):
    """Position of the brace that closes the group whose '{' is at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    refuse("unbalanced Liberty group")


def table_values(block, kind):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not match:
        return None
    body = match.group(1)
    values = [float(v) for v in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?",
                                            re.search(r"values\s*\((.*?)\)", body, re.S).group(1).replace("\\", ""))]
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    slews = [float(v) for v in index.group(1).split(",")] if index else [0.0]
    return slews, values


def interpolate(table, slew):
    slews, values = table
    if len(values) == 1:
        return values[0]
    if slew <= slews[0]:
        return values[0]
    for low, high, low_value, high_value in zip(slews, slews[1:], values, values[1:]):
        if slew <= high:
            return low_value + (high_value - low_value) * (slew - low) / (high - low)
    return values[-1]


def clock_pin_energy(liberty_dir, cells, slews):
    """Energy per clock cycle (fJ, rise plus fall, both supply pins) of each cell's
    CLK pin, averaged over the states with SE low, at each slew in ps."""
    found = {}
    wanted = set(cells)
    for name in sorted(os.listdir(need_file_dir(liberty_dir))):
        if "_SEQ_" not in name or "_TT_" not in name or not wanted - set(found):
            continue
        path = os.path.join(liberty_dir, name)
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in wanted - set(found):
            match = re.search(r"cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
            if not match:
                continue
            body = text[match.end() - 1:liberty_groups(text, match.end() - 1)]
            pin = re.search(r"pin\s*\(\s*\"?CLK\"?\s*\)\s*\{", body)
            if not pin:
                refuse(f"{path}: {cell} has no CLK pin")
            pin_body = body[pin.end() - 1:liberty_groups(body, pin.end() - 1)]
            states = defaultdict(lambda: [0.0] * len(slews))
            for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_body):
                block = pin_body[group.end() - 1:liberty_groups(pin_body, group.end() - 1)]
                when = re.search(r'when\s*:\s*"([^"]*)"', block)
                condition = when.group(1) if when else ""
                if "!SE" not in condition and re.search(r"\bSE\b", condition):
                    continue
                for kind in ("rise_power", "fall_power"):
                    table = table_values(block, kind)
                    if table is None:
                        refuse(f"{path}: {cell} CLK internal_power without {kind}")
                    for index, slew in enumerate(slews):
                        states[condition][index] += interpolate(table, slew)
            if not states:
                refuse(f"{path}: {cell} CLK pin has no internal power with SE low")
            found[cell] = [sum(state[index] for state in states.values()) / len(states)
                           for index in range(len(slews))]
    missing = wanted - set(found)
    if missing:
        refuse(f"{liberty_dir}: no TT Liberty for {', '.join(sorted(missing))}")
    return found


def need_file_dir(path):
    if not os.path.isdir(path):
        refuse(f"missing folder {path}")
    return path


# classification

REGISTER_PREFIXES = ("SDF", "DFF")
LATCH_PREFIXES = ("DHL", "DLL")
BUFFER_PREFIXES = ("BUF", "INV", "HB")


def is_register(cell):
    return cell.startswith(REGISTER_PREFIXES)


def is_buffer(cell):
    return cell.startswith(BUFFER_PREFIXES)


def unit_of(instance):
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(u_merge|u_write_buffer)?", instance)
    if match:
        return {"u_merge": "lane merge", "u_write_buffer": "lane write buffer"}.get(match.group(2), "lane")
    head = instance.split(".")[0]
    if head in ("u_input", "u_bound", "u_output", "u_l2_pipe"):
        return head[2:].replace("l2_pipe", "L2 pipe")
    if head in ("u_raster_reset", "u_fabric_reset"):
        return "resets"
    return "top"


def rtl_signal(instance):
    name = re.sub(r"\$_.*$", "", instance)
    path, _, leaf = name.rpartition(".")
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    path = re.sub(r"\[\d+\]", "[*]", path)
    return f"{path}.{leaf}" if path else leaf


def flow_kind(instance, cell):
    for pattern, kind in ((r"^hold\d+$", "hold"), (r"^rebuffer\d+$", "rebuffer"),
                          (r"^load_slew\d+$", "load slew"), (r"^remap\d+$", "remap"),
                          (r"^input\d+$", "input port buffer"), (r"^output\d+$", "output port buffer"),
                          (r"^scan_en_", "scan_en tree"), (r"^scan_(in|out)_", "scan port"),
                          (r"^scan_lockup", "scan lockup")):
        if re.match(pattern, instance):
            return kind
    return None


# clock network

def trace_clocks(netlist, roots):
    """Walk each clock from its port through buffers, inverters and gates.
    Returns tree cells, gates and clocked sinks with their clock, gate and
    level, the cell that drives each of them, and any other loads."""
    tree, gates, sinks, parent, others = {}, {}, {}, {}, []
    for clock in roots:
        if clock not in netlist.loads:
            refuse(f"clock port {clock} drives nothing in the netlist")
        work = [(clock, None, 0, None)]
        while work:
            net, gate, level, driver = work.pop()
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cells[instance]
                if is_buffer(cell) and pin == "A":
                    tree[instance] = (clock, gate, level + 1)
                    parent[instance] = driver
                    work.append((netlist.pins[instance]["Y"][0], gate, level + 1, instance))
                elif cell.startswith("ICG") and pin == "CLK":
                    gates[instance] = (clock, gate, level)
                    parent[instance] = driver
                    work.append((netlist.pins[instance]["GCLK"][0], instance, 0, instance))
                elif pin in ("CLK", "clk") and (is_register(cell) or cell.startswith(LATCH_PREFIXES)
                                                 or cell.startswith("fakeram")):
                    sinks[instance] = (clock, gate, level)
                    parent[instance] = driver
                else:
                    others.append((clock, instance, pin))
    return tree, gates, sinks, parent, others


def tree_shares(sinks, parent, power):
    """Share of the tree cells and gates above each sink, each cell's power
    split evenly over the sinks below it."""
    below = defaultdict(int)
    for sink in sinks:
        node = parent[sink]
        while node is not None:
            below[node] += 1
            node = parent[node]
    shares = {}
    for sink in sinks:
        total, node = 0.0, parent[sink]
        while node is not None:
            total += power[node][4] / below[node]
            node = parent[node]
        shares[sink] = total
    return shares


# table output

def table(title, header, rows, note=None):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print("  " + "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                           for index, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  " + "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    if note:
        print(f"  ({note})")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(value):
    return f"{value:.3f}"


# analysis

def analyse(args):
    design_dir = os.path.join(args.signoff, args.design)
    power = read_power(args.power or os.path.join(design_dir, "power", "instances.tsv"))
    activity = read_activity(args.activity or os.path.join(design_dir, "activity", "activity.tcl"))
    figures = read_figures(os.path.join(design_dir, "report.json"))
    netlist = read_netlist(args.netlist)

    missing = [name for name, cell in netlist.cells.items()
               if not cell.startswith(PASSIVE_CELLS) and name not in power]
    if missing:
        refuse(f"{len(missing)} netlist instances have no power row, first {missing[0]}")
    extra = [name for name, row in power.items()
             if name not in netlist.cells and not row[0].startswith(PASSIVE_CELLS)]
    if extra:
        refuse(f"{len(extra)} power rows are not in the netlist, first {extra[0]}")

    clock_rate = {clock: activity.get(clock, (None,))[0] for clock in ("clk", "fab_clk")}
    for clock, rate in clock_rate.items():
        if not rate:
            refuse(f"no activity for clock port {clock}")
    frequency = {clock: rate / 2 for clock, rate in clock_rate.items()}

    print(f"generated by scripts/power_causes.py: power causes of {args.design} ({args.label})")
    print(f"read: {design_dir}/power/instances.tsv, activity/activity.tcl, report.json; {args.netlist}; "
          f"Liberty {args.liberty}")
    print(f"clk {frequency['clk'] / 1e6:.1f} MHz, fab_clk {frequency['fab_clk'] / 1e6:.1f} MHz on the workload "
          f"({figures.get('workload_ns', 0):.0f} ns)")

    # standard-cell power
    banks = {name: row for name, row in power.items() if row[0].startswith("fakeram")}
    if len(banks) != args.banks:
        refuse(f"{len(banks)} banks in the power table, expected {args.banks}")
    bank_liberty = sum(row[4] for row in banks.values())
    total = figures["power_mw"] * 1e-3
    standard = total - bank_liberty - args.banks * args.bank_limit_mw * 1e-3
    listed = sum(row[4] for name, row in power.items() if name not in banks)
    if abs(listed - standard) > 0.005 * standard:
        refuse(f"standard-cell rows sum to {mw(listed)} mW, sign-off figures give {mw(standard)} mW")
    table("standard-cell power", ["figure", "mW"], [
        ["sign-off power_mw", f"{figures['power_mw']:.3f}"],
        [f"banks, Liberty ({args.banks})", mw(bank_liberty)],
        [f"banks, limit {args.bank_limit_mw} mW each", f"{args.banks * args.bank_limit_mw:.3f}"],
        ["standard cells", mw(standard)],
        ["  sum of the instance rows", mw(listed)],
        ["  sign-off clock + sequential + combinational",
         f"{figures['clock_power_mw'] + figures['sequential_power_mw'] + figures['combinational_power_mw']:.3f}"],
    ])

    # clock network
    tree, gates, sinks, parent, others = trace_clocks(netlist, ("clk", "fab_clk"))
    shares = tree_shares(sinks, parent, power)
    gate_names = sorted(gates)
    for gate in gate_names:
        for pin in ("CLK", "ENA", "GCLK"):
            pin_activity(activity, gate, pin)
    registers = {name: sinks[name] for name in sinks if is_register(netlist.cells[name])}
    if not registers:
        refuse("no registers on the clock trees")
    # Free spare flops have their clock tied low; any other flop must be clocked.
    unclocked = [name for name, cell in netlist.cells.items()
                 if is_register(cell) and name not in registers and not name.startswith("spare_")]
    if unclocked:
        refuse(f"{len(unclocked)} registers are not reached from a clock port, first {unclocked[0]}")

    def output_rate(instance):
        pin = "QN" if "QN" in netlist.pins[instance] else "Q"
        return pin_activity(activity, instance, pin)

    def clock_pin_rate(instance):
        return pin_activity(activity, instance, "CLK")[0]

    # clock-pin energy: Liberty, and the sign-off's own figure for registers whose data never moves
    register_cells = sorted({netlist.cells[name] for name in registers})
    slews = [10.0, 20.0, 40.0]
    energy = clock_pin_energy(args.liberty, register_cells, slews)
    idle_energy = defaultdict(list)
    for name in registers:
        d_rate = pin_activity(activity, name, "D")[0]
        si_rate = activity.get(f"{name}.SI", (0.0,))[0]
        if output_rate(name)[0] == 0 and d_rate == 0 and si_rate == 0 and clock_pin_rate(name) > 0:
            idle_energy[netlist.cells[name]].append(power[name][1] / (clock_pin_rate(name) / 2) * 1e15)
    rows = []
    for cell in register_cells:
        samples = sorted(idle_energy[cell])
        median = f"{samples[len(samples) // 2]:.3f}" if samples else "-"
        rows.append([cell, *(f"{value:.3f}" for value in energy[cell]), len(samples), median])
    table("register clock-pin energy per cycle (fJ)",
          ["cell", *(f"Liberty {int(s)} ps" for s in slews), "idle registers", "sign-off, idle median"], rows,
          "Liberty: CLK internal_power rise plus fall, VDD and VSS groups, mean over the states with SE low; "
          "sign-off: internal power of registers whose D, SI and output never toggle, over clock cycles")

    def clock_pin_power(instance):
        return energy[netlist.cells[instance]][1] * 1e-15 * clock_pin_rate(instance) / 2

    # registers per unit
    per_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, (clock, gate, level) in registers.items():
        row = per_unit[unit_of(name)]
        row[0 if gate else 1] += 1
        row[2 if gate else 3] += clock_pin_power(name)
        row[4] += power[name][4]
        row[5] += shares[name]
    units = ["input", "bound", "lane", "lane merge", "lane write buffer", "output", "L2 pipe", "resets", "top"]
    rows = []
    for unit in units + sorted(set(per_unit) - set(units)):
        if unit in per_unit:
            gated, free, gated_clock, free_clock, total_power, tree_share = per_unit[unit]
            rows.append([unit, gated, free, mw(gated_clock), mw(free_clock), mw(total_power), mw(tree_share)])
    sums = [sum(row[i] for row in per_unit.values()) for i in range(6)]
    rows.append(["all", sums[0], sums[1], mw(sums[2]), mw(sums[3]), mw(sums[4]), mw(sums[5])])
    table("registers per unit (lanes summed over four)",
          ["unit", "gated", "free tree", "clock pins gated mW", "clock pins free mW", "registers total mW",
           "tree and gate share mW"], rows,
          "clock pins from Liberty at 20 ps and each pin's toggle rate; each tree cell and gate is shared "
          "evenly among the sinks below it")

    # gates: open share against data share
    gate_groups = defaultdict(list)
    for gate in gate_names:
        group = re.sub(r"\[\d+\]", "[*]", gate.rsplit(".u_icg", 1)[0])
        gate_groups[group].append(gate)
    behind = defaultdict(list)
    for name, (clock, gate, level) in registers.items():
        if gate:
            behind[gate].append(name)
    rows = []
    gate_rows = {}
    for group, members in sorted(gate_groups.items()):
        clock = gates[members[0]][0]
        opens = [pin_activity(activity, gate, "GCLK")[0] / 2 / frequency[gates[gate][0]] for gate in members]
        enable = [pin_activity(activity, gate, "ENA")[1] for gate in members]
        flops = [name for gate in members for name in behind[gate]]
        if not flops:
            refuse(f"clock gate group {group} clocks no register")
        rates = [output_rate(name)[0] / frequency[clock] for name in flops]
        busiest = max(rates)
        mean = sum(rates) / len(rates)
        gate_power = sum(power[gate][4] for gate in members)
        pins = sum(clock_pin_power(name) for name in flops)
        flop_power = sum(power[name][4] for name in flops)
        gate_rows[group] = (len(members), len(flops), sum(opens) / len(opens), busiest, mean, gate_power, pins)
        rows.append([group, clock, len(members), len(flops), share(sum(opens) / len(opens)),
                     share(sum(enable) / len(enable)), share(busiest), share(mean),
                     mw(gate_power), mw(pins), mw(flop_power)])
    table("clock gates: share of cycles open against share in which their registers change",
          ["gate group", "clock", "gates", "registers", "open", "enable high", "busiest Q", "mean Q",
           "gates mW", "clock pins mW", "registers mW"], rows,
          "open = GCLK toggle rate / 2 over the clock; busiest Q = the fastest output toggle rate over the "
          "clock, a lower bound on the share of cycles that load new data, since a bit that is loaded "
          "with its old value does not toggle")

    # registers on the free tree or behind gates that are nearly always open, by RTL signal
    free_signals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, "", 0.0, 0.0])
    for name, (clock, gate, level) in registers.items():
        open_share = (pin_activity(activity, gate, "GCLK")[0] / 2 / frequency[clock]) if gate else 1.0
        if open_share < args.always_open:
            continue
        signal = rtl_signal(name)
        row = free_signals[signal]
        row[0] += 1
        row[1] += clock_pin_power(name)
        row[2] += power[name][4]
        row[3] = max(row[3], output_rate(name)[0] / frequency[clock])
        row[4] = "gated" if gate else "free"
        row[5] += output_rate(name)[0] / frequency[clock]
        row[6] += shares[name]
    rows = []
    for signal, (count, pins, total_power, busiest, kind, rate_sum, tree_share) in sorted(
            free_signals.items(), key=lambda item: -item[1][2] - item[1][6]):
        rows.append([signal, kind, count, mw(pins), mw(total_power), mw(tree_share),
                     share(busiest), share(rate_sum / count)])

    def column(selection, index):
        return f"{sum(float(r[index]) for r in selection):.3f}"

    shown = rows[:args.top]
    rest = rows[args.top:]
    if rest:
        shown.append([f"({len(rest)} more signals)", "", sum(r[2] for r in rest),
                      column(rest, 3), column(rest, 4), column(rest, 5), "", ""])
    shown.append(["all", "", sum(r[2] for r in rows), column(rows, 3), column(rows, 4), column(rows, 5), "", ""])
    table(f"registers clocked in at least {args.always_open:.0%} of cycles, by RTL signal",
          ["signal", "clock", "bits", "clock pins mW", "registers mW", "tree share mW", "busiest Q", "mean Q"],
          shown)

    # clock trees by clock and level
    levels = defaultdict(lambda: [0, 0, 0.0])
    for name, (clock, gate, level) in tree.items():
        if name.startswith("bank_clock_buffer"):
            key = (clock, "bank clock buffers", 0)
        elif gate:
            key = (clock, "below gates", level)
        else:
            key = (clock, "root", level)
        row = levels[key]
        row[0 if netlist.cells[name].startswith("BUF") or netlist.cells[name].startswith("HB") else 1] += 1
        row[2] += power[name][4]
    rows = [[clock, where, level, buffers, inverters, mw(watts)]
            for (clock, where, level), (buffers, inverters, watts) in sorted(levels.items())]
    tree_power = {clock: sum(power[n][4] for n, v in tree.items() if v[0] == clock) for clock in frequency}
    gate_power = {clock: sum(power[n][4] for n, v in gates.items() if v[0] == clock) for clock in frequency}
    pin_power = {clock: sum(clock_pin_power(n) for n, v in registers.items() if v[0] == clock) for clock in frequency}
    for clock in ("clk", "fab_clk"):
        count = sum(1 for v in tree.values() if v[0] == clock)
        rows.append([clock, "tree cells, all", "", count, "", mw(tree_power[clock])])
        rows.append([clock, "clock gates", "", sum(1 for v in gates.values() if v[0] == clock), "",
                     mw(gate_power[clock])])
        rows.append([clock, "register clock pins", "",
                     sum(1 for v in registers.values() if v[0] == clock), "", mw(pin_power[clock])])
    table("clock trees by clock and level",
          ["clock", "part", "level", "buffers", "inverters", "mW"], rows,
          "tree cell power is the sign-off instance total, with the switching of the nets they drive; "
          "register clock pins from Liberty at 20 ps")
    stray = sorted({(clock, netlist.cells[instance], pin) for clock, instance, pin in others})
    if stray:
        table("other loads on the clock networks", ["clock", "cell", "pin"], [list(s) for s in stray])

    # hold and repair buffers by cause
    def forward_ends(net, seen):
        ends = []
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if is_buffer(cell) and pin == "A" and instance not in tree:
                if instance not in seen:
                    seen.add(instance)
                    ends.extend(forward_ends(netlist.pins[instance]["Y"][0], seen))
            else:
                ends.append((instance, pin))
        if net in netlist.ports and netlist.ports[net] == "output":
            ends.append(("port", net))
        return ends

    def backward_source(net):
        for _ in range(64):
            if net in netlist.ports and netlist.ports[net] == "input":
                return ("port", net)
            if net not in netlist.driver:
                return ("undriven", net)
            instance, pin = netlist.driver[net]
            cell = netlist.cells[instance]
            if is_buffer(cell) and flow_kind(instance, cell):
                net = netlist.pins[instance]["A"][0]
                continue
            return (instance, pin)
        return ("loop", net)

    def end_class(instance, pin, source):
        if instance == "port":
            return "output port " + re.sub(r"\[\d+\]$", "", pin)
        cell = netlist.cells[instance]
        if cell.startswith("fakeram"):
            return "bank input"
        if pin == "SI":
            return "scan input SI"
        if pin == "SE":
            return "scan enable"
        if cell.startswith("ICG"):
            return "clock gate enable"
        if is_register(cell) and pin == "D":
            if source[0] == "port":
                port = re.sub(r"\[\d+\]$", "", source[1])
                return f"D from port {port}"
            return f"D, {unit_of(instance)}"
        return "logic"

    buffers = defaultdict(lambda: [0, 0.0])
    hold_detail = defaultdict(lambda: [0, 0.0])
    for name, cell in netlist.cells.items():
        kind = flow_kind(name, cell)
        if not kind or kind in ("scan port", "scan lockup"):
            continue
        buffers[kind][0] += 1
        buffers[kind][1] += power[name][4]
        if kind in ("hold", "rebuffer", "load slew", "remap", "input port buffer", "output port buffer") \
                and is_buffer(cell):
            output = netlist.pins[name]["Y"][0]
            source = backward_source(netlist.pins[name]["A"][0])
            classes = sorted({end_class(i, p, source) for i, p in forward_ends(output, set())})
            cause = classes[0] if len(classes) == 1 else "mixed: " + ", ".join(classes)
            hold_detail[(kind, cause)][0] += 1
            hold_detail[(kind, cause)][1] += power[name][4]
    rows = [[kind, count, mw(watts)] for kind, (count, watts) in sorted(buffers.items(), key=lambda i: -i[1][1])]
    table("flow-inserted cells by kind", ["kind", "cells", "mW"], rows)
    rows = [[kind, cause, count, mw(watts)] for (kind, cause), (count, watts) in
            sorted(hold_detail.items(), key=lambda i: (i[0][0], -i[1][1]))]
    table("hold and repair buffers by the endpoints they reach",
          ["kind", "endpoint", "buffers", "mW"], rows,
          "each buffer is followed through later buffers to the pins it reaches, and D endpoints are "
          "split by the source behind the chain")

    # combinational logic by unit and RTL block
    def probability_high(instance):
        pin = "QN" if "QN" in netlist.pins[instance] else "Q"
        probability = pin_activity(activity, instance, pin)[1]
        return 1 - probability if pin == "QN" else probability

    def flop(pattern):
        found = [name for name in registers if re.fullmatch(pattern, re.sub(r"\$_.*$", "", name))]
        if not found:
            refuse(f"no register matches {pattern}")
        return found

    d_footprint = probability_high(flop(r"u_input\.d_footprint")[0])
    lane_active = [probability_high(flop(rf"g_lane\[{l}\]\.u_lane\.r_active")[0]) for l in range(4)]
    l2_valid = probability_high(flop(r"u_l2_pipe\.stage1_valid")[0])
    accept = pin_activity(activity, "u_input.u_input_gate.u_icg", "GCLK")[0] / 2 / frequency["clk"]
    unit_valid = {"input": accept, "bound": d_footprint, "lane": sum(lane_active) / 4,
                  "lane merge": sum(lane_active) / 4, "lane write buffer": sum(lane_active) / 4,
                  "output": d_footprint, "L2 pipe": l2_valid}
    table("valid rates on the workload (share of cycles)", ["signal", "share"], [
        ["accept (input gate open)", share(accept)],
        ["d_footprint high", share(d_footprint)],
        *[[f"lane {l} r_active high", share(a)] for l, a in enumerate(lane_active)],
        ["L2 stage1_valid high", share(l2_valid)],
    ])

    blocks = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell in netlist.cells.items():
        if cell.startswith(PASSIVE_CELLS) or cell.startswith("fakeram") or is_register(cell):
            continue
        if cell.startswith("ICG") or name in tree or flow_kind(name, cell) or cell.startswith(LATCH_PREFIXES):
            continue
        if name.startswith(("clkbuf", "bank_clock_buffer", "fabric_clock_delay")):
            continue
        path = re.sub(r"\[\d+\]", "[*]", name.rpartition(".")[0]) or "(top)"
        row = blocks[(unit_of(name), path)]
        row[0] += 1
        row[1] += power[name][1]
        row[2] += power[name][2]
        row[3] += power[name][4]
    rows = []
    for (unit, path), (count, internal, switching, watts) in sorted(blocks.items(), key=lambda i: -i[1][3]):
        rows.append([path, unit, count, mw(internal), mw(switching), mw(watts),
                     share(unit_valid[unit]) if unit in unit_valid else "-"])
    rows.append(["all", "", sum(r[0] for r in blocks.values()), mw(sum(r[1] for r in blocks.values())),
                 mw(sum(r[2] for r in blocks.values())), mw(sum(r[3] for r in blocks.values())), ""])
    table("combinational cells by RTL block (synthesis names)",
          ["block", "unit", "cells", "internal mW", "switching mW", "total mW", "valid share"], rows,
          "the cells of a block are those that synthesis named inside it; flow-inserted buffers are apart")

    # banks
    rows = []
    for name in sorted(banks):
        ce = pin_activity(activity, name, "ce_in")[1]
        we = pin_activity(activity, name, "we_in")[1]
        lane = int(re.match(r"g_lane\[(\d+)\]", name).group(1))
        bank = int(re.search(r"g_bank\[(\d+)\]", name).group(1))
        gate = f"g_lane[{lane}].u_lane.g_bank[{bank}].u_read_gate.u_icg"
        reads = pin_activity(activity, gate, "ENA")[1]
        rows.append([name.rsplit(".u_bank", 1)[0], share(ce), share(we), share(ce - we), share(reads),
                     share(lane_active[lane] / 3), mw(banks[name][4])])
    sources = []
    for label, pattern in (("bank data (s_pick_bank)", r"g_lane\[{l}\]\.u_lane\.s_pick_bank\[\d+\]"),
                           ("W record (s_pick_w)", r"g_lane\[{l}\]\.u_lane\.s_pick_w"),
                           ("buffer entry (s_pick_entry)", r"g_lane\[{l}\]\.u_lane\.s_pick_entry\[\d+\]"),
                           ("M bypass (s_bypass)", r"g_lane\[{l}\]\.u_lane\.s_bypass"),
                           ("valid bit set (r_valid_bit)", r"g_lane\[{l}\]\.u_lane\.r_valid_bit")):
        values = [sum(probability_high(name) for name in flop(pattern.format(l=l))) for l in range(4)]
        sources.append([label, *(share(value) for value in values)])
    table("record source at S, share of cycles high (held while the lane is idle)",
          ["source", "lane 0", "lane 1", "lane 2", "lane 3"], sources,
          "s_pick_* are behind the S gate and keep their value in idle cycles, so each share "
          "approximates the share of active footprints")

    table("banks: accesses per cycle on the workload",
          ["bank", "ce high", "we high", "reads (ce - we)", "read register loads", "lane active / 3", "Liberty mW"],
          rows, "ce and we from their static probability; the Liberty energy sits on the clock pin and "
          "does not depend on ce")

    # summary for the record
    summary = {
        "standard_mw": standard * 1e3,
        "tree_mw": {c: v * 1e3 for c, v in tree_power.items()},
        "gates_mw": {c: v * 1e3 for c, v in gate_power.items()},
        "clock_pins_mw": {c: v * 1e3 for c, v in pin_power.items()},
        "registers": len(registers),
        "gated_registers": sum(1 for v in registers.values() if v[1]),
    }
    print()
    print("summary " + json.dumps(summary, sort_keys=True))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--design", required=True, help="configuration name under it")
    parser.add_argument("--label", default="", help="run name for the title")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the TT Liberty")
    parser.add_argument("--activity", help="activity file instead of the sign-off's")
    parser.add_argument("--power", help="power table instead of the sign-off's")
    parser.add_argument("--banks", type=int, default=12)
    parser.add_argument("--bank-limit-mw", type=float, default=3.0)
    parser.add_argument("--always-open", type=float, default=0.9)
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()
    try:
        analyse(args)
    except Refused as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

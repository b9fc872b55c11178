#!/usr/bin/env python3
"""Functional ECO patch: the gates of a new synthesis that the routed database lacks."""

import argparse
import glob
import gzip
import hashlib
import re
import sys

from netlist import Netlist, OUTPUT_PINS, Unreadable

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
CLOCK_PINS = {"CLK", "clk"}

# Patterns per net. A net whose pattern has fewer ones or zeros than RARE is
# never taken as equal to a database net: such nets (wide compares, say) agree
# by chance.
WIDTH = 1024
MASK = (1 << WIDTH) - 1
RARE = 8

# Scan is off in the function that the patch must keep, and the chains'
# outputs are the layout's own.
HELD = {"scan_en": 0}
INSERTED = re.compile(r"^scan_out\[")


def bits(net):
    if net.startswith("{"):
        return [bit for bit in net[1:-1].split(",") if bit]
    return [net]


def inputs(pins):
    return {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}


def outputs(pins):
    return {pin: net for pin, net in pins.items() if pin in OUTPUT_PINS}


def read_functions(patterns):
    """Output functions of every cell in the Liberty files, as Python expressions."""
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as library:
                for line in library:
                    found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if found:
                        cell, pin = found.group(1), None
                        continue
                    found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if found:
                        pin = found.group(1)
                        continue
                    found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if found and cell and pin:
                        text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        functions.setdefault(cell, {})[pin] = text
    if not functions:
        raise Unreadable(f"no cell functions in {' '.join(patterns)}")
    return functions


def source_pattern(key):
    """Random pattern of a register output, port or macro output, the same on both sides."""
    if key in HELD:
        return MASK if HELD[key] else 0
    seed = hashlib.sha256(key.encode()).digest()
    value = 0
    counter = 0
    while value.bit_length() < WIDTH:
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "big")).digest(), "big")
        counter += 1
    return value & MASK


def simulate(netlist, functions):
    """Pattern of every net, with register outputs, inputs and macro outputs as sources."""
    value = {"1'b0": 0, "1'b1": MASK}
    for port, kind in netlist.ports.items():
        if kind == "input":
            value[port] = source_pattern(port)
    for name, (cell, pins) in netlist.cells.items():
        if SEQUENTIAL.match(cell):
            for pin, net in outputs(pins).items():
                for position, bit in enumerate(reversed(bits(net))):
                    value[bit] = source_pattern(f"{name}/{pin}/{position}")
    pending = {}
    waiting = {}
    ready = []
    for name, (cell, pins) in netlist.cells.items():
        if SEQUENTIAL.match(cell):
            continue
        missing = [net for net in inputs(pins).values() if net not in value]
        pending[name] = len(missing)
        for net in missing:
            waiting.setdefault(net, []).append(name)
        if not missing:
            ready.append(name)
    compiled = {}
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        cell, pins = netlist.cells[name]
        if cell not in functions:
            raise Unreadable(f"{cell} of {name} has no function in the Liberty files")
        arguments = {pin: value[net] for pin, net in inputs(pins).items()}
        for pin, net in outputs(pins).items():
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile(functions[cell][pin], key[0], "eval")
            value[net] = eval(compiled[key], {}, arguments) & MASK
            for follower in waiting.get(net, []):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
    if done != len(pending):
        stuck = [name for name, count in pending.items() if count]
        raise Unreadable(f"{len(stuck)} gates have an input without a driver or sit in a loop, e.g. {stuck[:3]}")
    return value


def database_name(name):
    """A Verilog name as the database holds it: an escaped name keeps its brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def informative(pattern):
    ones = bin(pattern).count("1")
    return RARE <= ones <= WIDTH - RARE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files (globs) with the cell functions")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell for a net that the database has inverted")
    parser.add_argument("--out", required=True)
    parser.add_argument("--leave-out", default="", help="registers whose changed inputs are left alone (a bad case)")
    args = parser.parse_args()

    try:
        functions = read_functions(args.liberty)
        new = Netlist(args.new)
        layout = Netlist(args.layout)
        # A free spare cell (named spare_, no output connected) is no part of
        # the database's function, and a spare flop is no register of it.
        free = [name for name, (cell, pins) in layout.cells.items()
                if database_name(name).startswith("spare_") and not outputs(pins)]
        for name in free:
            del layout.cells[name]
        layout._index()
        new_value = simulate(new, functions)
        layout_value = simulate(layout, functions)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    # Database nets by pattern. A port's own net is taken last, so that new
    # loads hang on the input buffer.
    by_pattern = {}
    for net, pattern in layout_value.items():
        if not informative(pattern) or net in ("1'b0", "1'b1"):
            continue
        if net in by_pattern and net in layout.ports:
            continue
        if pattern not in by_pattern or by_pattern[pattern] in layout.ports:
            by_pattern[pattern] = net

    # changed and new registers
    failures = []
    sinks = []
    new_registers = []
    for name, (cell, pins) in new.cells.items():
        if not SEQUENTIAL.match(cell):
            continue
        if name not in layout.cells:
            if not SCAN_TWIN.match(cell):
                failures.append(f"new register {name} is a {cell}, which has no scan twin")
                continue
            new_registers.append(name)
            sinks.extend((name, pin, net) for pin, net in inputs(pins).items() if pin not in CLOCK_PINS)
            continue
        layout_pins = layout.cells[name][1]
        for pin, net in inputs(pins).items():
            if pin in CLOCK_PINS:
                continue
            new_bits = bits(net)
            layout_bits = bits(layout_pins.get(pin, ""))
            if len(layout_bits) != len(new_bits):
                failures.append(f"pin {pin} of {name} differs in width")
                continue
            for position, (bit, layout_bit) in enumerate(zip(new_bits, layout_bits)):
                if new_value[bit] != layout_value.get(layout_bit):
                    label = pin if len(new_bits) == 1 else f"{pin}[{len(new_bits) - 1 - position}]"
                    sinks.append((name, label, bit))
    for name, (cell, pins) in layout.cells.items():
        if re.match(r"^(DFF|SDF|fakeram)", cell) and name not in new.cells:
            failures.append(f"register {name} of the database is gone")
    for port, kind in new.ports.items():
        if kind == "output" and not INSERTED.match(port) and port in new_value and port in layout_value and new_value[port] != layout_value[port]:
            failures.append(f"output {port} changed")
    left_out = [sink for sink in sinks if args.leave_out and re.search(args.leave_out, sink[0])]
    sinks = [sink for sink in sinks if sink not in left_out]

    # selected changes
    # Where a register's new next state equals its old one whenever a new
    # register is at one value, one gate takes the old net and selects the
    # change in: a database net, its inverse or a constant. The old cone and
    # its timing then stay as they were, and only the other inputs need a
    # copy of the new synthesis's cone.
    selects = []
    for name in new_registers:
        output = new.cells[name][1]["QN"]
        selects.append((name, output, 1, new_value[output] ^ MASK))
        selects.append((name, output, 0, new_value[output]))
    masked = {}
    selected = []
    coned = []
    for sink in sinks:
        name, pin, net = sink
        if name in new_registers or pin != "D":
            coned.append(sink)
            continue
        old_net = layout.cells[name][1]["D"]
        target = new_value[net]
        difference = target ^ layout_value[old_net]
        choice = None
        for register, output, active, mask in selects:
            if difference & ~mask & MASK:
                continue
            ones = bin(target & mask).count("1")
            width = bin(mask).count("1")
            if ones == width:
                choice = ("one", register, output, active, None)
            elif ones == 0:
                choice = ("zero", register, output, active, None)
            elif RARE <= ones <= width - RARE:
                if (register, active) not in masked:
                    table = {}
                    for candidate, pattern in layout_value.items():
                        if candidate not in layout.ports:
                            table.setdefault(pattern & mask, candidate)
                    masked[(register, active)] = table
                table = masked[(register, active)]
                if (target & mask) in table:
                    choice = ("net", register, output, active, table[target & mask])
                elif (~target & mask) in table:
                    choice = ("inverse", register, output, active, table[~target & mask])
            if choice:
                break
        if choice:
            selected.append((sink, old_net, choice))
        else:
            coned.append(sink)
    sinks = coned

    # the cone of each changed input, back to nets that the database has
    patch = []
    inverted = {}
    names = {}
    stack = [net for _, _, net in sinks]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        pattern = new_value[net]
        if pattern in by_pattern:
            names[net] = by_pattern[pattern]
            continue
        if (pattern ^ MASK) in by_pattern:
            inverted[net] = by_pattern[pattern ^ MASK]
            continue
        driver = new.driver.get(net)
        if driver is None:
            failures.append(f"net {net} has no driver and no equal in the database")
            continue
        name, _ = driver
        cell, pins = new.cells[name]
        if SEQUENTIAL.match(cell):
            if name not in new_registers:
                failures.append(f"register output {net} has no equal in the database")
            continue
        patch.append(name)
        stack.extend(inputs(pins).values())

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    def net_name(net):
        if net not in names:
            names[net] = f"eco_net_{len(names)}"
        return database_name(names[net])

    with open(args.out, "w") as out:
        out.write("kind\tname\tmaster\tconnections\n")
        for count, name in enumerate(sorted(patch)):
            cell, pins = new.cells[name]
            connections = " ".join(f"{pin}={net_name(net)}" for pin, net in sorted(pins.items()))
            out.write(f"cell\teco_cell_{count}\t{cell}\t{connections}\n")
        for count, (net, source) in enumerate(sorted(inverted.items())):
            out.write(f"cell\teco_inverter_{count}\t{args.inverter}\tA={database_name(source)} Y={net_name(net)}\n")
        levels = {}
        inverses = {}
        for count, ((name, pin, net), old_net, (kind, register, output, active, source)) in enumerate(selected):
            # the register's own output is its inactive level; the other level comes from an inverter
            if (output, 0) not in levels:
                levels[(output, 1)] = net_name(output)
                levels[(output, 0)] = f"eco_select_{len(levels) // 2}"
                out.write(f"cell\teco_select_inverter_{len(levels) // 2}\t{args.inverter}\t"
                          f"A={levels[(output, 1)]} Y={levels[(output, 0)]}\n")
            on = levels[(output, 0 if active else 1)]
            off = levels[(output, 1 if active else 0)]
            result = f"eco_net_choice_{count}"
            old = database_name(old_net)
            if kind == "one":
                out.write(f"cell\teco_choice_{count}\tOR2x2_ASAP7_75t_R\tA={on} B={old} Y={result}\n")
            elif kind == "zero":
                out.write(f"cell\teco_choice_{count}\tAND2x2_ASAP7_75t_R\tA={off} B={old} Y={result}\n")
            else:
                value = database_name(source)
                if kind == "inverse":
                    if source not in inverses:
                        inverses[source] = f"eco_inverse_{len(inverses)}"
                        out.write(f"cell\teco_inverse_inverter_{len(inverses)}\t{args.inverter}\t"
                                  f"A={value} Y={inverses[source]}\n")
                    value = inverses[source]
                out.write(f"cell\teco_choice_{count}\tAO22x1_ASAP7_75t_R\tA1={on} A2={value} B1={off} B2={old} Y={result}\n")
            out.write(f"connect\t{database_name(name)}\t{pin}\t{result}\n")
        for name in sorted(new_registers):
            cell, pins = new.cells[name]
            size, vt = SCAN_TWIN.match(cell).groups()
            connections = " ".join(f"{pin}={net_name(net)}" for pin, net in sorted(pins.items()) if pin in ("D", "QN"))
            siblings = [other for other, (other_cell, other_pins) in new.cells.items()
                        if other != name and other in layout.cells and SEQUENTIAL.match(other_cell)
                        and other_pins.get("CLK") == pins["CLK"]]
            if not siblings:
                print(f"FAIL new register {name} shares its clock with no register of the database")
                return 1
            out.write(f"register\t{database_name(name)}\tSDFHx{size}_ASAP7_75t_{vt}\t{connections}\n")
            out.write(f"clock\t{database_name(name)}\t-\t{' '.join(database_name(other) for other in siblings)}\n")
        for name, pin, net in sinks:
            if name not in new_registers:
                out.write(f"connect\t{database_name(name)}\t{pin}\t{net_name(net)}\n")

    changed = sorted({name for name, _, _ in sinks if name not in new_registers}
                     | {sink[0] for sink, _, _ in selected})
    print(f"eco patch: {len(changed)} changed registers, {len(selected)} inputs by a selecting gate, "
          f"{sum(1 for s in sinks if s[0] not in new_registers)} by cones of {len(patch)} gates and {len(inverted)} inverters, "
          f"{len(new_registers)} new registers"
          + (f"; left out {len(left_out)} inputs of registers matching {args.leave_out}" if left_out else ""))
    for name in changed:
        print(f"changed {name}")
    for name in sorted(new_registers):
        print(f"new {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

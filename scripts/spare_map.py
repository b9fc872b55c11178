#!/usr/bin/env python3
"""Maps an ECO patch onto the free spare cells of a routed database."""

import argparse
import itertools
import re
import sys

from eco_patch import database_name, read_functions
from netlist import Netlist, OUTPUT_PINS, Unreadable

SPARE = re.compile(r"^spare_(\w+?)_(\d+)_(\w+)$")
TIES = ("low", "high")


def truth_table(expression, pins):
    """Output column of a Liberty function over its input pins, in the order given."""
    code = compile(expression, "function", "eval")
    column = []
    for values in itertools.product((0, 1), repeat=len(pins)):
        column.append(eval(code, {}, dict(zip(pins, values))) & 1)
    return tuple(column)


def input_pins(functions, cell):
    output = next(iter(functions[cell]))
    names = set(re.findall(r"[A-Za-z_]\w*", functions[cell][output]))
    return output, sorted(names)


def fits(target, target_pins, functions, spare_cell):
    """Input assignment by which the spare computes the target: {spare pin: target pin or None (stays tied low)}."""
    output, spare_pins = input_pins(functions, spare_cell)
    if len(spare_pins) < len(target_pins):
        return None
    code = compile(functions[spare_cell][output], "function", "eval")
    for chosen in itertools.permutations(spare_pins, len(target_pins)):
        mapping = dict(zip(chosen, target_pins))
        column = []
        for values in itertools.product((0, 1), repeat=len(target_pins)):
            arguments = {pin: 0 for pin in spare_pins}
            for spare_pin, target_pin in mapping.items():
                arguments[spare_pin] = values[target_pins.index(target_pin)]
            column.append(eval(code, {}, arguments) & 1)
        if tuple(column) == target:
            return {pin: mapping.get(pin) for pin in spare_pins}
    return None


def read_def_places(path):
    places = {}
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    places[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
    if not places:
        raise Unreadable(f"no placed components in {path}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch of the new synthesis")
    parser.add_argument("--def", dest="layout_def", required=True, help="the base's final DEF")
    parser.add_argument("--layout", required=True, help="the base's final netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files (globs) with the cell functions")
    parser.add_argument("--leave-out", type=int, default=-1, help="connection number to leave out (a bad case)")
    parser.add_argument("--reach", type=float, default=80000, help="widest span (half perimeter) of a patch net, in database units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        functions = read_functions(args.liberty)
        places = read_def_places(args.layout_def)
        layout = Netlist(args.layout)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    # free spares: no output pin connected
    spares = {}
    for name, (cell, pins) in layout.cells.items():
        key = database_name(name)
        found = SPARE.match(key)
        if not found or found.group(3) in TIES:
            continue
        if any(pin in OUTPUT_PINS and net for pin, net in pins.items()):
            continue
        spares[key] = cell
    cells_of_spares = {cell for cell in spares.values()}

    # patch
    gates = []
    connects = []
    failures = []
    with open(args.patch) as patch:
        next(patch)
        for line in patch:
            kind, name, master, connections = line.rstrip("\n").split("\t")
            if kind == "cell":
                pins = dict(item.split("=", 1) for item in connections.split())
                gates.append((name, master, pins))
            elif kind == "connect":
                connects.append((name, master, connections))
            else:
                failures.append(f"patch line {kind} {name}: a new register needs a spare flop in its clock's leaf, which this mapping does not take")

    # where each net's database pins are
    def place(instance):
        if instance not in places:
            return None
        return places[instance][1], places[instance][2]

    net_points = {}
    for net, (driver, _) in layout.driver.items():
        point = place(database_name(driver))
        if point:
            net_points.setdefault(database_name(net), []).append(point)
    for net, loads in layout.loads.items():
        for load, _ in loads:
            point = place(database_name(load))
            if point:
                net_points.setdefault(database_name(net), []).append(point)
    for register, pin, net in connects:
        point = place(register)
        if point is None:
            failures.append(f"register {register} is not in the layout")
            continue
        net_points.setdefault(net, []).append(point)

    # each gate sits at the mean of the database pins on its nets, and a
    # net between patch gates takes the mean of those gates
    targets = {}
    for _ in range(8):
        for name, master, pins in gates:
            points = []
            for net in pins.values():
                points.extend(net_points.get(net, []))
                for other, _, other_pins in gates:
                    if other != name and other in targets and net in other_pins.values():
                        points.append(targets[other])
            if points:
                targets[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name, _, _ in gates:
        if name not in targets:
            failures.append(f"patch gate {name} touches no placed pin")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    # map each gate onto the nearest free spare that computes its function,
    # or onto one that computes its inverse, followed by a spare inverter
    taken = set()
    uses = []
    count = {}

    # Where drive matters (an inverter or buffer on a patch net), the weakest
    # drive counts as a spare 10 um further away.
    def weak(cell):
        return re.match(r"^(INV|BUF)x[12]_", cell) is not None

    def nearest(cells, point, prefer_large=False):
        best = None
        for spare, cell in spares.items():
            if spare in taken or cell not in cells:
                continue
            x, y = places[spare][1], places[spare][2]
            distance = abs(x - point[0]) + abs(y - point[1])
            if prefer_large and weak(cell):
                distance += 10000
            if best is None or distance < best[0]:
                best = (distance, spare)
        return best

    inverters = {cell for cell in cells_of_spares if re.match(r"^INV", cell)}
    for name, master, pins in sorted(gates, key=lambda gate: gate[0]):
        if master not in functions:
            print(f"FAIL {master} of {name} has no function in the Liberty files")
            return 1
        output, target_pins = input_pins(functions, master)
        column = truth_table(functions[master][output], target_pins)
        inverse = tuple(1 - value for value in column)
        choices = []
        for cell in sorted(cells_of_spares):
            if cell in functions:
                direct = fits(column, target_pins, functions, cell)
                if direct is not None:
                    choices.append((cell, direct, False))
                inverted = fits(inverse, target_pins, functions, cell)
                if inverted is not None and inverters:
                    choices.append((cell, inverted, True))
        best = None
        for cell, assignment, needs_inverter in choices:
            found = nearest({cell}, targets[name])
            if found is None:
                continue
            # an inverter costs as much as a spare a little further away
            cost = found[0] + (20000 if needs_inverter else 0)
            if best is None or cost < best[0]:
                best = (cost, found[1], cell, assignment, needs_inverter)
        if best is None:
            print(f"FAIL no free spare computes {master} ({name}) or its inverse")
            return 1
        _, spare, cell, assignment, needs_inverter = best
        taken.add(spare)
        spare_output = input_pins(functions, cell)[0]
        out_net = pins[output]
        connections = {pin: pins[target] for pin, target in assignment.items() if target is not None}
        if needs_inverter:
            middle = f"eco_spare_net_{len(uses)}"
            connections[spare_output] = middle
            uses.append((spare, cell, name, connections))
            found = nearest(inverters, targets[name], prefer_large=True)
            if found is None:
                print(f"FAIL no free spare inverter left for {name}")
                return 1
            inverter = found[1]
            taken.add(inverter)
            inverter_cell = spares[inverter]
            inverter_output, (inverter_input,) = input_pins(functions, inverter_cell)
            uses.append((inverter, inverter_cell, name, {inverter_input: middle, inverter_output: out_net}))
        else:
            connections[spare_output] = out_net
            uses.append((spare, cell, name, connections))
        count[cell] = count.get(cell, 0) + 1

    # buffering
    # A patch net that spans more than REACH gets spare buffers, as repair
    # would buffer it, and new loads on a database net that reach further
    # than REACH hang on a spare buffer beside its driver.
    buffers = {spare for spare, cell in spares.items() if re.match(r"^BUF", cell) and spare not in taken}
    load_pins = {}
    drivers = {}
    for index, (spare, cell, name, connections) in enumerate(uses):
        spare_output = input_pins(functions, cell)[0]
        for pin, net in connections.items():
            if pin == spare_output:
                drivers[net] = (places[spare][1], places[spare][2])
            else:
                load_pins.setdefault(net, []).append(("use", index, pin, (places[spare][1], places[spare][2])))
    for index, (register, pin, net) in enumerate(connects):
        load_pins.setdefault(net, []).append(("connect", index, pin, place(register)))

    def retarget(load, net):
        kind, index, pin, _ = load
        if kind == "use":
            uses[index][3][pin] = net
        else:
            register, register_pin, _ = connects[index]
            connects[index] = (register, register_pin, net)

    def far(point, loads):
        return max((abs(l[3][0] - point[0]) + abs(l[3][1] - point[1]) for l in loads), default=0)

    def span(point, loads):
        xs = [point[0]] + [l[3][0] for l in loads]
        ys = [point[1]] + [l[3][1] for l in loads]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def insert_buffer(net, where, loads):
        """The nearest free spare buffer to a point, driving the loads from the net."""
        best = None
        for buffer in buffers - taken:
            x, y = places[buffer][1], places[buffer][2]
            distance = abs(x - where[0]) + abs(y - where[1]) + (10000 if weak(spares[buffer]) else 0)
            if best is None or distance < best[0]:
                best = (distance, buffer)
        if best is None:
            raise Unreadable(f"no free spare buffer left for net {net}")
        buffer = best[1]
        taken.add(buffer)
        cell = spares[buffer]
        buffer_output, (buffer_input,) = input_pins(functions, cell)
        branch = f"eco_spare_buffered_{len(uses)}"
        uses.append((buffer, cell, f"buffer of {net}", {buffer_input: net, buffer_output: branch}))
        count[cell] = count.get(cell, 0) + 1
        for load in loads:
            retarget(load, branch)
        return branch, (places[buffer][1], places[buffer][2])

    def hang(net, point, loads, strong):
        # A net that spans more than REACH is first driven by a spare buffer
        # beside its weak driver. Its loads are then split in two, and the
        # half further from the driver gets a buffer at its centre, until
        # every net spans REACH or less.
        if not loads or span(point, loads) <= args.reach:
            return
        if not strong:
            branch, where = insert_buffer(net, point, loads)
            hang(branch, where, loads, True)
            return
        if len(loads) == 1:
            return
        near, distant = split(loads)

        def centre(group):
            return (sum(l[3][0] for l in group) / len(group), sum(l[3][1] for l in group) / len(group))

        def distance(group):
            x, y = centre(group)
            return abs(x - point[0]) + abs(y - point[1])

        if distance(near) > distance(distant):
            near, distant = distant, near
        branch, where = insert_buffer(net, centre(distant), distant)
        hang(branch, where, distant, True)
        hang(net, point, near, True)

    def split(loads):
        xs = [l[3][0] for l in loads]
        ys = [l[3][1] for l in loads]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        ordered = sorted(loads, key=lambda l: l[3][axis])
        middle = len(ordered) // 2
        return [ordered[:middle], ordered[middle:]]

    database_drivers = {database_name(net): driver for net, driver in layout.driver.items()}
    try:
        for net in sorted(load_pins):
            loads = load_pins[net]
            if net in drivers:
                hang(net, drivers[net], loads, False)
                continue
            driver = database_drivers.get(net)
            point = place(database_name(driver[0])) if driver else None
            if point is None or far(point, loads) <= args.reach:
                continue
            # isolate the database net: its new loads go behind a buffer beside its driver
            branch, where = insert_buffer(net, point, loads)
            hang(branch, where, loads, True)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    lines = []
    for spare, cell, name, connections in uses:
        for pin, net in sorted(connections.items()):
            lines.append(f"pin\t{spare}\t{pin}\t{net}\t{name}")
    for register, pin, net in connects:
        lines.append(f"connect\t{register}\t{pin}\t{net}\t-")
    if 0 <= args.leave_out < len(lines):
        print(f"left out: {lines[args.leave_out]}")
        del lines[args.leave_out]
    with open(args.out, "w") as out:
        out.write("kind\tinstance\tpin\tnet\tpatch_gate\n")
        out.write("\n".join(lines) + "\n")

    distances = []
    for spare, cell, name, _ in uses:
        if name in targets:
            x, y = places[spare][1], places[spare][2]
            distances.append((abs(x - targets[name][0]) + abs(y - targets[name][1])) / 1000.0)
    print(f"spare map: {len(gates)} patch gates on {len(uses)} spares "
          f"({', '.join(f'{cell} {n}' for cell, n in sorted(count.items()))}), "
          f"{len(connects)} register inputs moved, {len(spares) - len(taken)} spares left free, "
          f"farthest {max(distances, default=0):.1f} um from its pins' mean")
    for spare, cell, name, _ in uses:
        print(f"uses {spare} ({cell}) for {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

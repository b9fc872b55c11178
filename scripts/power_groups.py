#!/usr/bin/env python3
"""Sign-off power of one database split by cell group and by unit."""

import argparse
import gzip
import itertools
import json
import math
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE_MW = 0.05

PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE")
SPARE_PREFIX = "spare_"

# group names, in table order
TREE = "clock tree buffers and inverters"
GATES = "clock gates"
REGISTERS = "registers (flops and latches)"
LOGIC = "combinational logic"
REBUILT = "logic rebuilt by timing repair"
HOLD = "hold buffers"
REPAIR = "repair buffers and inverters"
PORTS = "port buffers"
SCAN_ENABLE = "scan enable tree"
TIES = "tie cells"
SPARES = "free spare cells"
OTHER = "other flow cells"
PHYSICAL = "fill, tap and end cells"
GROUPS = [TREE, GATES, REGISTERS, LOGIC, REBUILT, HOLD, REPAIR, PORTS, SCAN_ENABLE, TIES, SPARES, OTHER, PHYSICAL]

# generated names, first match wins
NAMED_GROUPS = [
    (TREE, re.compile(r"^(clkbuf_|clkload|bank_clock_buffer|fabric_clock_delay_)")),
    (HOLD, re.compile(r"^hold\d+$")),
    (REPAIR, re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap)\d+$")),
    (REBUILT, re.compile(r"^(remap|clone)\d+$")),
    (PORTS, re.compile(r"^(input\d+|output\d+|scan_in_buffer_\d+|scan_out_driver_\d+|scan_out_buffer_\d+)$")),
    (SCAN_ENABLE, re.compile(r"^scan_en_(root|tree_\d+_\d+)$")),
    (LOGIC, re.compile(r"^_\d+_$")),
]

UNITS = ["input", "bound", "lane 0", "lane 1", "lane 2", "lane 3", "output",
         "L2 stage 1", "L2 stage 2", "resets", "clock tree", "spare cells", "unassigned"]
LANE = re.compile(r"^g_lane\[(\d)\]\.")
L2_STAGE = re.compile(r"\.(?:g_group\[\d+\]\.)?(?:stage([12])_|u_gate([12])\.)")


class Refused(Exception):
    pass


def mw(watts):
    return watts * 1e3


# sign-off report

def read_report(path):
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Refused(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Refused(f"{path} lacks the figures {', '.join(missing)}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise Refused(f"{path} holds no power check")
    texts = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    run = re.search(r"on the run (test=\S+(?: \+\S+)*), mode (\S+), corner (\S+)", texts.get("total", ""))
    if not run:
        raise Refused(f"{path}: the power check's total item names no workload, mode and corner")
    periods = {}
    for name, value in figures.items():
        clock = re.fullmatch(r"period_(.+)_ns", name)
        if clock:
            periods[clock.group(1)] = value
    if not periods:
        raise Refused(f"{path} holds no clock period figures")
    simulated = {}
    for name, text in texts.items():
        if name.startswith("period/"):
            speed = re.search(r"runs (\S+) at ([\d.]+) ns", text)
            if not speed:
                raise Refused(f"{path}: power item {name} names no simulated period")
            simulated[speed.group(1)] = float(speed.group(2))
    return {
        "name": report.get("name", "?"),
        "version": report.get("version", "?"),
        "verdict": report.get("verdict", "?"),
        "status": power.get("status", "?"),
        "figures": figures,
        "workload": run.group(1),
        "mode": run.group(2),
        "corner": run.group(3),
        "annotated": texts.get("annotated", "not stated"),
        "periods": periods,
        "simulated": simulated,
    }


def read_instances(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    rows = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Refused(f"{path} lacks the columns {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Refused(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            name, cell, *numbers = [fields[position] for position in index]
            try:
                internal, switching, leakage, total = (float(value) for value in numbers)
            except ValueError:
                raise Refused(f"{path}:{number}: unparsed power values {numbers}")
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                raise Refused(f"{path}:{number}: negative or non-finite power for {name}")
            if abs(total - internal - switching - leakage) > 1e-6 * total + 1e-15:
                raise Refused(f"{path}:{number}: total_w of {name} is not the sum of its parts")
            if not name or not cell or name in rows:
                raise Refused(f"{path}:{number}: empty or repeated instance {name!r}")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise Refused(f"{path} holds no instance rows")
    return rows


def read_signoff_groups(path):
    """Instance lists that sign-off split its clock and sequential figures by."""
    groups = {"clock": set(), "sequential": set()}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if line.startswith("GROUP "):
            parts = line.split(" ", 2)
            if len(parts) != 3 or parts[1] not in groups:
                raise Refused(f"{path}: unparsed line {line[:100]}")
            groups[parts[1]].add(parts[2])
    if not groups["clock"] or not groups["sequential"]:
        raise Refused(f"{path} lists no clock or no sequential instances")
    if "SCRIPT FINISHED" not in lines:
        raise Refused(f"{path} did not finish")
    return groups


def read_liberty_list(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    found = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not found:
        raise Refused(f"{path} names no Liberty files")
    return re.findall(r'"([^"]+)"', found.group(1))


def read_adders(path):
    try:
        limits = tomllib.loads(path.read_text())
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Refused(f"{path}: {error}")
    adders = limits.get("power", {}).get("macro_mw", {})
    if not isinstance(adders, dict) or not all(isinstance(value, (int, float)) for value in adders.values()):
        raise Refused(f"{path}: [power] macro_mw is not a table of numbers")
    return adders


# netlist and pin directions

def read_directions(paths):
    directions = {}
    blocks = set()
    areas = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Refused(f"cannot read LEF {path}: {error.strerror}")
        macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.S | re.M)
        if not macros:
            raise Refused(f"LEF {path} defines no macro")
        for cell, body in macros:
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[re.sub(r"\[\d+\]$", "", pin)] = direction.group(1).lower() if direction else "input"
            directions[cell] = pins
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(cell)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                areas[cell] = float(size.group(1)) * float(size.group(2))
    return directions, blocks, areas


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net for part in text[1:-1].split(",") for net in split_nets(part)]
    if not text or re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ_]+", text):
        return []
    return [text.lstrip("\\").strip()]


def read_netlist(path, directions):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Refused(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    cells = {}
    connections = {}
    drivers = {}
    loads = {}
    ports = {}
    aliases = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire"):
            if head == "wire":
                continue
            declaration = re.fullmatch(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            _, msb, lsb, names = declaration.groups()
            for name in names.replace(",", " ").split():
                name = name.lstrip("\\")
                if msb is None:
                    ports[name] = head
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = head
            continue
        if head == "assign":
            assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not assign:
                raise Refused(f"{path}: unparsed assign {statement[:100]}")
            target, source = (split_nets(side) for side in assign.groups())
            if len(target) == 1 and len(source) == 1:
                aliases[target[0]] = source[0]
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise Refused(f"{path}: unparsed statement {' '.join(statement.split())[:100]}")
        cell, name, body = instance.groups()
        name = name.lstrip("\\")
        if cell not in directions:
            raise Refused(f"{path}: cell {cell} of {name} has no LEF")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
            direction = directions[cell].get(pin)
            if direction is None:
                raise Refused(f"{path}: {name} connects pin {pin} that {cell} does not have")
            pins[pin] = (direction, split_nets(nets))
        cells[name] = cell
        connections[name] = pins
        for pin, (direction, nets) in pins.items():
            for net in nets:
                if direction == "output":
                    drivers.setdefault(net, []).append(name)
                else:
                    loads.setdefault(net, []).append(name)
    if modules != 1 or not cells:
        raise Refused(f"{path}: one flat module with cells expected, found {modules} modules")
    for target, source in aliases.items():
        loads.setdefault(source, []).extend(loads.pop(target, []))
    return {"cells": cells, "pins": connections, "drivers": drivers, "loads": loads, "ports": ports}


# spare cells

def free_spares(netlist):
    """Spare cells that no change has wired in: inputs on a spare tie, outputs open, a tie loading spares only."""
    cells = netlist["cells"]
    free = set()
    for name, cell in cells.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        pins = netlist["pins"][name].values()
        inputs = [net for direction, nets in pins if direction == "input" for net in nets]
        loads = [load for direction, nets in pins if direction == "output" for net in nets
                 for load in netlist["loads"].get(net, [])]
        if TIE_CELL.match(cell):
            if all(load.startswith(SPARE_PREFIX) for load in loads):
                free.add(name)
            continue
        drivers = [driver for net in inputs for driver in netlist["drivers"].get(net, [None])]
        if not loads and all(driver and driver.startswith(SPARE_PREFIX) and TIE_CELL.match(cells[driver])
                             for driver in drivers):
            free.add(name)
    return free


LEAKAGE_UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
WHEN_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([!*&+|()]))")


def holds(when, values):
    """Value of a Liberty when expression (!, * or &, + or |, parentheses) for the pin values given."""
    python = []
    position = 0
    when = when.strip()
    while position < len(when):
        token = WHEN_TOKEN.match(when, position)
        if not token:
            raise Refused(f"unparsed Liberty condition {when!r}")
        name, operator = token.groups()
        if name:
            if name not in values:
                raise Refused(f"Liberty condition {when!r} names an unknown pin {name}")
            python.append(str(values[name]))
        else:
            python.append({"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or "}.get(operator, operator))
        position = token.end()
    return eval("".join(python), {"__builtins__": {}})


def read_leakage(paths, wanted, directions):
    """Leakage (W) of each wanted cell with every input low; the states of its outputs are equally likely."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Refused(f"cannot read Liberty {path}: {error.strerror}")
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?\s*;', text)
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)]
        for index, (start, cell) in enumerate(starts):
            if cell not in wanted or cell in leakage:
                continue
            if not unit or unit.group(1) not in LEAKAGE_UNITS:
                raise Refused(f"{path} states no leakage_power_unit")
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            entries = []
            for body in re.findall(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", text[start:end], re.S):
                value = re.search(r"value\s*:\s*\"?([-\d.eE+]+)", body)
                when = re.search(r'when\s*:\s*"([^"]*)"', body)
                if value:
                    watts = float(value.group(1)) * LEAKAGE_UNITS[unit.group(1)]
                    entries.append((watts, when.group(1) if when else None))
            inputs = {pin for pin, direction in directions.get(cell, {}).items() if direction == "input"}
            free = sorted({name for _, when in entries if when for name in re.findall(r"[A-Za-z_]\w*", when)} - inputs)
            # An entry without a condition is the default for a cell that has no conditional ones.
            states = []
            for bits in itertools.product((False, True), repeat=len(free)):
                values = dict.fromkeys(inputs, False) | dict(zip(free, bits))
                matched = [value for value, when in entries if when is not None and holds(when, values)]
                if matched:
                    states.append(sum(matched))
            if entries and all(when is None for _, when in entries):
                states = [sum(value for value, _ in entries)]
            if not states:
                raise Refused(f"{path}: no leakage of {cell} with its inputs low")
            leakage[cell] = sum(states) / len(states)
    missing = sorted(set(wanted) - leakage.keys())
    if missing:
        raise Refused(f"no Liberty file of the list has leakage for {', '.join(missing)}")
    return leakage


def spare_table(lines, netlist, free, lef, liberty, rows):
    """Area and leakage of the free spares by kind; rows is the sign-off instance table, or None."""
    cells = netlist["cells"]
    directions, blocks, areas = lef
    spares = sorted(name for name in cells if name.startswith(SPARE_PREFIX))
    kinds = {}
    for name in spares:
        kind = name.rsplit("_", 1)[1]
        entry = kinds.setdefault((kind, cells[name]), {"free": 0, "used": 0, "signoff": 0.0})
        entry["free" if name in free else "used"] += 1
        if rows is not None and name in free:
            entry["signoff"] += rows[name][3]
    missing = sorted({cells[name] for name in spares} - areas.keys())
    if missing:
        raise Refused(f"no LEF gives the size of {', '.join(missing)}")
    leakage = read_leakage(liberty, {cells[name] for name in free}, directions)
    table_rows = []
    total = {"free": 0, "used": 0, "area": 0.0, "liberty": 0.0, "signoff": 0.0}
    for (kind, cell), entry in sorted(kinds.items(), key=lambda item: (item[0][1], item[0][0])):
        area = entry["free"] * areas[cell]
        each = leakage.get(cell, 0.0)
        table_rows.append([kind, cell, entry["free"], entry["used"], f"{areas[cell]:.4f}", f"{area:.2f}",
                           f"{each * 1e12:.1f}" if cell in leakage else "", f"{entry['free'] * each * 1e9:.3f}",
                           f"{entry['signoff'] * 1e9:.3f}" if rows is not None else "no run"])
        for key, value in (("free", entry["free"]), ("used", entry["used"]), ("area", area),
                           ("liberty", entry["free"] * each), ("signoff", entry["signoff"])):
            total[key] += value
    table_rows.append([])
    table_rows.append(["total", "", total["free"], total["used"], "", f"{total['area']:.2f}", "",
                       f"{total['liberty'] * 1e9:.3f}",
                       f"{total['signoff'] * 1e9:.3f}" if rows is not None else "no run"])
    standard_area = sum(areas.get(cell, 0.0) for cell in cells.values() if not PHYSICAL_CELL.match(cell)
                        and cell not in blocks)
    lines += ["", f"Spare cells. A cell named {SPARE_PREFIX}* is free while its inputs sit on its cluster's tie",
              "and its outputs are open. The free spares are a group and a unit of their own in the full report,",
              "and a spare that a change wired in counts as used and goes by its type and name. The area is the LEF",
              "size. The Liberty leakage holds every input low, with the two states of a flop's output taken as",
              "equally likely, from the standard-cell Liberty files of the sign-off power run named above.", ""]
    table(lines, ["kind", "cell", "free", "used", "um2 each", "um2", "pW each", "Liberty nW", "sign-off nW"],
          table_rows)
    lines += ["", f"The free spares hold {total['area']:.2f} um2, {share(total['area'], standard_area)} of the "
              f"{standard_area:.1f} um2 of standard cells in {len(cells)} netlist instances, and leak "
              f"{total['liberty'] * 1e9:.3f} nW by the Liberty files"
              + (f" and {total['signoff'] * 1e9:.3f} nW at sign-off." if rows is not None
                 else "; this netlist has no sign-off power run, so the sign-off column is empty.")]
    return total


# groups

def group_of(name, cell, blocks, free=frozenset()):
    if cell in blocks:
        return "bank"
    if PHYSICAL_CELL.match(cell):
        return PHYSICAL
    if name in free:
        return SPARES
    if CLOCK_GATE_CELL.match(cell):
        return GATES
    if REGISTER_CELL.match(cell):
        return REGISTERS
    if TIE_CELL.match(cell):
        return TIES
    for group, pattern in NAMED_GROUPS:
        if pattern.match(name):
            return group
    if "." in name:
        return LOGIC
    return OTHER


# units

def unit_of(name, cell):
    """Unit that an instance name places a cell in, or None for the flow's own names."""
    if TIE_CELL.match(cell):
        return None
    if name.startswith("u_input."):
        return "input"
    if name.startswith("u_bound."):
        return "bound"
    lane = LANE.match(name)
    if lane:
        return f"lane {lane.group(1)}"
    if name.startswith("u_output."):
        return "output"
    if name.startswith("u_l2_pipe."):
        stage = L2_STAGE.search(name)
        return f"L2 stage {stage.group(1) or stage.group(2)}" if stage else None
    if name.startswith(("u_raster_reset.", "u_fabric_reset.")):
        return "resets"
    return None


class Attribution:
    """Units that a cell without a unit name drives, through other such cells."""

    def __init__(self, netlist, units, groups):
        self.netlist = netlist
        self.units = units
        self.groups = groups
        self.forward_memo = {}
        self.backward_memo = {}
        self.pins_of = {}
        for net, names in netlist["loads"].items():
            for name in names:
                self.pins_of.setdefault(name, {"in": [], "out": []})["in"].append(net)
        for net, names in netlist["drivers"].items():
            for name in names:
                self.pins_of.setdefault(name, {"in": [], "out": []})["out"].append(net)

    def label(self, name):
        if self.groups.get(name) == TREE:
            return "clock tree"
        return self.units.get(name)

    def forward(self, net, active):
        if net in self.forward_memo:
            return self.forward_memo[net]
        if net in active:
            return Counter()
        active.add(net)
        reached = Counter()
        for name in self.netlist["loads"].get(net, []):
            unit = self.label(name)
            if unit:
                reached[unit] += 1
            else:
                for out in self.pins_of[name]["out"]:
                    reached.update(self.forward(out, active))
        active.discard(net)
        self.forward_memo[net] = reached
        return reached

    def backward(self, net, active):
        if net in self.backward_memo:
            return self.backward_memo[net]
        if net in active:
            return Counter()
        active.add(net)
        reached = Counter()
        for name in self.netlist["drivers"].get(net, []):
            unit = self.label(name)
            if unit:
                reached[unit] += 1
            else:
                for source in self.pins_of[name]["in"]:
                    reached.update(self.backward(source, active))
        active.discard(net)
        self.backward_memo[net] = reached
        return reached

    def shares(self, name):
        """Fractions of a cell's power by unit, and the direction that decided them."""
        pins = self.pins_of.get(name, {"in": [], "out": []})
        reached = Counter()
        for net in pins["out"]:
            reached.update(self.forward(net, set()))
        way = "load"
        if not reached:
            for net in pins["in"]:
                reached.update(self.backward(net, set()))
            way = "driver"
        if not reached:
            return {"unassigned": 1.0}, "none"
        count = sum(reached.values())
        return {unit: weight / count for unit, weight in reached.items()}, way


def standard_liberty(liberty, power_dir):
    """The Liberty files of the list less the bank view that sign-off wrote into its own folder."""
    own = Path(power_dir).resolve()
    return [path for path in liberty if own not in Path(path).resolve().parents]


# report

def table(lines, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows if row) for column in range(len(header))]
    def line(row):
        return "  ".join(str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                         for column, cell in enumerate(row)).rstrip()
    lines.append(line(header))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append(line(row) if row else "")


def share(value, total):
    return f"{100 * value / total:.1f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output of one configuration")
    parser.add_argument("--instances", type=Path, help="instance table, by default the sign-off run's own")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--spares-only", action="store_true",
                        help="only the spare cells of the netlist, with the Liberty files of the sign-off run's power")
    arguments = parser.parse_args()

    # Buffer chains are walked recursively, and hold chains can be long.
    sys.setrecursionlimit(20000)
    lines = [f"# generated by scripts/power_groups.py from {arguments.signoff}; do not edit"]
    try:
        (spares_only if arguments.spares_only else check)(arguments, lines)
    except Refused as error:
        print("\n".join(lines))
        print(f"FAIL power_groups: {error}")
        return 1
    print("\n".join(lines))
    return 0


def spares_only(arguments, lines):
    """The spare table of a netlist that has no sign-off power run of its own yet."""
    power_dir = arguments.signoff / "power"
    report = read_report(arguments.signoff / "report.json")
    liberty = standard_liberty(read_liberty_list(power_dir / "power.tcl"), power_dir)
    directions, blocks, areas = read_directions(arguments.lef)
    netlist = read_netlist(arguments.netlist, directions)
    if not any(name.startswith(SPARE_PREFIX) for name in netlist["cells"]):
        raise Refused(f"{arguments.netlist} has no cell named {SPARE_PREFIX}*")
    free = free_spares(netlist)
    lines += [f"Spare cells of {arguments.netlist}, which has no sign-off power run of its own", "",
              f"Liberty       {len(liberty)} standard-cell files of the power run of {report['name']} "
              f"(corner {report['corner']}), from {', '.join(sorted({str(Path(path).parent) for path in liberty}))}"]
    total = spare_table(lines, netlist, free, (directions, blocks, areas), liberty, None)
    lines += ["", f"PASS power_groups: {total['free']} free spares of {arguments.netlist}, {total['area']:.2f} um2, "
              f"{total['liberty'] * 1e9:.3f} nW by the Liberty files at {report['corner']}"]


def check(arguments, lines):
    power_dir = arguments.signoff / "power"
    instances_path = arguments.instances or power_dir / "instances.tsv"
    report = read_report(arguments.signoff / "report.json")
    rows = read_instances(instances_path)
    signoff_groups = read_signoff_groups(power_dir / "clocks.log")
    liberty = read_liberty_list(power_dir / "power.tcl")
    adders = read_adders(arguments.limits)
    directions, blocks, areas = read_directions(arguments.lef)
    netlist = read_netlist(arguments.netlist, directions)
    free = free_spares(netlist)
    figures = report["figures"]

    # rows against the netlist
    cells = netlist["cells"]
    absent = sorted(name for name in cells if name not in rows)
    if absent:
        more = f" and {len(absent) - 1} more" if len(absent) > 1 else ""
        raise Refused(f"{instances_path} has no row for netlist instance {absent[0]}{more}")
    for name, (cell, *_, total) in rows.items():
        if name in cells:
            if cells[name] != cell:
                raise Refused(f"{name} is {cell} in {instances_path} but {cells[name]} in the netlist")
        elif not PHYSICAL_CELL.match(cell):
            raise Refused(f"{name} ({cell}) has a row but is not in {arguments.netlist}")
        elif total != 0.0:
            raise Refused(f"physical cell {name} ({cell}) draws {total} W")

    groups = {name: group_of(name, row[0], blocks, free) for name, row in rows.items()}
    banks = [name for name, group in groups.items() if group == "bank"]
    missing_adders = sorted({rows[name][0] for name in banks} - adders.keys())

    # header
    simulated = ", ".join(f"{clock} at {period} ns" for clock, period in sorted(report["simulated"].items()))
    periods = ", ".join(f"{clock} {period} ns" for clock, period in sorted(report["periods"].items()))
    standard = standard_liberty(liberty, power_dir)
    folders = sorted({str(Path(path).parent) for path in standard})
    lines += [
        f"Power of {report['name']} at sign-off (signoff {report['version']}, verdict {report['verdict']}, "
        f"power check {report['status']})",
        "",
        f"activity      the bench's {report['workload']}, {figures.get('workload_ns', '?')} ns simulated, "
        f"annotated {report['annotated']}",
        f"corner, mode  {report['corner']}, {report['mode']}",
        f"clocks        {periods} as signed off; the workload ran {simulated}",
        f"Liberty       {len(standard)} standard-cell files from {', '.join(folders)}, "
        f"{len(liberty) - len(standard)} bank view written by sign-off",
        f"instances     {instances_path} ({len(rows)} rows)",
        f"netlist       {arguments.netlist} ({len(cells)} instances, every one with a row)",
        f"bank adder    {arguments.limits} [power] macro_mw: "
        + (", ".join(f"{cell} {value} mW" for cell, value in sorted(adders.items())) or "none"),
    ]
    if missing_adders:
        lines.append(f"              no adder for {', '.join(missing_adders)}, so 0 mW is added to them")

    # by group
    internal = Counter()
    switching = Counter()
    counts = Counter()
    for name, (cell, cell_internal, cell_switching, _, _) in rows.items():
        group = groups[name]
        counts[group] += 1
        internal[group] += cell_internal
        switching[group] += cell_switching
    leakage = sum(row[3] for name, row in rows.items() if groups[name] != "bank")
    spare_leakage = sum(rows[name][3] for name in free)
    bank_liberty = sum(rows[name][4] for name in banks)
    bank_adder = sum(adders.get(rows[name][0], 0.0) for name in banks)
    standard_cells = sum(counts[group] for group in GROUPS if group != PHYSICAL)
    group_rows = []
    total_mw = mw(leakage + bank_liberty) + bank_adder
    for group in GROUPS:
        group_mw = mw(internal[group] + switching[group])
        group_rows.append([group, counts[group], f"{mw(internal[group]):.2f}", f"{mw(switching[group]):.2f}",
                           f"{group_mw:.2f}"])
        total_mw += group_mw
    for row in group_rows:
        row.append(share(float(row[4]), total_mw))
    if free:
        group_rows.append(["leakage of the free spare cells", len(free), "", "", f"{mw(spare_leakage):.4f}",
                           share(mw(spare_leakage), total_mw)])
        group_rows.append(["leakage of every other standard cell", standard_cells - len(free), "", "",
                           f"{mw(leakage - spare_leakage):.2f}", share(mw(leakage - spare_leakage), total_mw)])
    else:
        group_rows.append(["leakage of every standard cell", standard_cells, "", "", f"{mw(leakage):.2f}",
                           share(mw(leakage), total_mw)])
    group_rows.append(["banks, own Liberty power", len(banks), f"{mw(internal['bank']):.2f}",
                       f"{mw(switching['bank']):.2f}", f"{mw(bank_liberty):.2f}", share(mw(bank_liberty), total_mw)])
    adder_text = " + ".join(f"{sum(1 for name in banks if rows[name][0] == cell)} x {adders.get(cell, 0.0)} mW"
                            for cell in sorted({rows[name][0] for name in banks})) or "no banks"
    group_rows.append([f"banks, limits' adder ({adder_text})", len(banks), "", "", f"{bank_adder:.2f}",
                       share(bank_adder, total_mw)])
    group_rows.append([])
    group_rows.append(["total", len(cells), "", "", f"{total_mw:.2f}", "100.0%"])
    group_rows.append(["standard cells (total less the banks and the adder)", standard_cells, "", "",
                       f"{total_mw - mw(bank_liberty) - bank_adder:.2f}",
                       share(total_mw - mw(bank_liberty) - bank_adder, total_mw)])
    lines += ["", "By group. Each standard-cell row is internal plus switching power; the leakage of all of",
              "them is one row of its own. The bank rows carry the banks' leakage.", ""]
    table(lines, ["group", "cells", "internal", "switching", "mW", "share"], group_rows)
    lines += [
        "",
        "Groups go by cell type first: ICG cells are clock gates, SDF, DFF, DHL and DLL cells are registers,",
        "TIE cells are tie cells, FILLER, TAPCELL and DECAP cells that the netlist lacks are fill. The",
        "rest go by name: clkbuf_*, bank_clock_buffer* and fabric_clock_delay_* form the clock tree,",
        "hold* are hold buffers, rebuffer* and load_slew* are repair buffers, remap* is logic rebuilt",
        "by repair, input*, output* and the scan port buffers are port buffers, scan_en_* is the scan",
        "enable tree, and RTL names and synthesis's _N_ cells are combinational logic. The registers'",
        "row holds the energy of their own clock pins, because the instance table gives one internal",
        "figure per cell and no split by pin. Free spare_* cells form a group of their own whatever their",
        "type, and their flops count with the registers against sign-off's sequential list.",
    ]

    # reconciliation with report.json
    clock_set = {name for name, group in groups.items() if group in (TREE, GATES)}
    register_set = {name for name, group in groups.items()
                    if group == REGISTERS or (group == SPARES and REGISTER_CELL.match(rows[name][0]))}
    signoff_clock = signoff_groups["clock"]
    signoff_registers = signoff_groups["sequential"] - set(banks)

    def summed(names):
        return mw(sum(rows[name][4] for name in names if name in rows))

    ours = {
        "power_mw": total_mw,
        "internal_power_mw": mw(sum(row[1] for row in rows.values())),
        "switching_power_mw": mw(sum(row[2] for row in rows.values())),
        "leakage_power_mw": mw(sum(row[3] for row in rows.values())),
        "macro_power_mw": mw(bank_liberty) + bank_adder,
        "clock_power_mw": summed(clock_set),
        "sequential_power_mw": summed(register_set),
        "combinational_power_mw": summed(set(rows) - clock_set - register_set - set(banks)),
    }
    meaning = {
        "power_mw": "the table's total",
        "internal_power_mw": "internal_w of every row, banks included",
        "switching_power_mw": "switching_w of every row",
        "leakage_power_mw": "leakage_w of every row, banks included",
        "macro_power_mw": "banks' Liberty power plus the adder",
        "clock_power_mw": "tree buffers, inverters and gates, with leakage",
        "sequential_power_mw": "registers, with leakage",
        "combinational_power_mw": "every other standard cell, with leakage",
    }
    judged = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]
    reconcile_rows = []
    failed = []
    for figure in FIGURES:
        difference = ours[figure] - figures[figure]
        reconcile_rows.append([figure, f"{figures[figure]:.3f}", f"{ours[figure]:.3f}", f"{difference:+.3f}",
                               meaning[figure]])
        if figure in judged and abs(difference) > TOLERANCE_MW:
            failed.append(f"{figure} {ours[figure]:.3f} against {figures[figure]:.3f}")
    lines += ["", f"Against the report's figures (mW; the first five must agree within {TOLERANCE_MW} mW).", ""]
    table(lines, ["figure", "report", "here", "difference", "summed over"], reconcile_rows)
    lines.append("")
    for label, here, theirs in (("clock", clock_set, signoff_clock), ("sequential", register_set, signoff_registers)):
        if here == theirs:
            lines.append(f"The {label} group is exactly sign-off's own list of {len(theirs)} instances.")
        else:
            extra = sorted(here - theirs)
            lacking = sorted(theirs - here)
            lines.append(f"The {label} group differs from sign-off's list: {len(extra)} more "
                         f"({', '.join(extra[:3])}), {len(lacking)} fewer ({', '.join(lacking[:3])}).")

    # by unit
    units = {}
    for name, row in rows.items():
        if groups[name] not in (PHYSICAL, TREE):
            units[name] = "spare cells" if name in free else unit_of(name, row[0])
    attribution = Attribution(netlist, units, groups)
    own_count = Counter()
    own_power = Counter()
    driven_power = Counter()
    driven_count = Counter()
    ways = Counter()
    bank_power = Counter()
    adder_power = Counter()
    for name, row in rows.items():
        group = groups[name]
        if group == PHYSICAL:
            continue
        if group == TREE:
            own_count["clock tree"] += 1
            own_power["clock tree"] += mw(row[4])
            continue
        unit = units[name]
        if group == "bank":
            bank_power[unit or "unassigned"] += mw(row[4])
            adder_power[unit or "unassigned"] += adders.get(row[0], 0.0)
            own_count[unit or "unassigned"] += 1
        elif unit:
            own_count[unit] += 1
            own_power[unit] += mw(row[4])
        else:
            fractions, way = attribution.shares(name)
            ways[(group, way)] += 1
            for target, fraction in fractions.items():
                driven_power[target] += fraction * mw(row[4])
                driven_count[target] += fraction
    unit_rows = []
    unit_total = 0.0
    for unit in UNITS:
        cells_mw = own_power[unit] + driven_power[unit]
        unit_mw = cells_mw + bank_power[unit] + adder_power[unit]
        unit_total += unit_mw
        unit_rows.append([unit, own_count[unit], f"{driven_count[unit]:.0f}", f"{driven_power[unit]:.2f}",
                          f"{cells_mw:.2f}", f"{bank_power[unit]:.2f}", f"{adder_power[unit]:.2f}", f"{unit_mw:.2f}",
                          share(unit_mw, total_mw)])
    unit_rows.append([])
    unit_rows.append(["total", sum(own_count.values()), f"{sum(driven_count.values()):.0f}",
                      f"{sum(driven_power.values()):.2f}", "", f"{sum(bank_power.values()):.2f}",
                      f"{sum(adder_power.values()):.2f}", f"{unit_total:.2f}", share(unit_total, total_mw)])
    lines += ["", "By unit. Cell power here includes leakage. A cell that carries a unit's name is that unit's.",
              "A cell of the flow's own naming, a top-level cell of synthesis, a tie cell or an L2 cell with no",
              "stage in its name goes to the units whose named cells it drives, through any chain of such cells,",
              "in proportion to the input pins reached there. A cell that drives only ports goes by its drivers",
              "instead. Clock tree buffers and inverters keep a row of their own, and clock gates stay with the",
              "unit whose RTL holds them. Each lane includes its three banks.", ""]
    table(lines, ["unit", "own cells", "cells by drive", "mW by drive", "cells mW", "banks mW", "adder mW",
                  "total mW", "share"], unit_rows)
    lines += ["", "Cells placed by drive: "
              + ", ".join(f"{count} {group} by {way}" for (group, way), count in sorted(ways.items())) + "."]
    if abs(unit_total - total_mw) > TOLERANCE_MW:
        failed.append(f"the unit table sums to {unit_total:.3f} mW, the group table to {total_mw:.3f} mW")

    if any(name.startswith(SPARE_PREFIX) for name in cells):
        spare_table(lines, netlist, free, (directions, blocks, areas), standard, rows)

    lines.append("")
    if failed:
        raise Refused("the sums do not reconcile: " + "; ".join(failed))
    lines.append(f"PASS power_groups: {report['name']} {total_mw:.2f} mW, sign-off {figures['power_mw']:.2f} mW, "
                 f"every figure within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    sys.exit(main())

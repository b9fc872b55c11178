#!/usr/bin/env python3
"""Holds a placed Apatite-HiZ layout (DEF) and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SIDES = [
    (r"ras_.*", "north"),
    (r"res_.*", "south"),
    (r"l2_in_.*", "west"),
    (r"l2_out_.*", "east"),
    (r"(clk|rst_n|fab_clk|fab_rst_n|scan_en)", "north"),
    (r"scan_in\[\d+\]", "west"),
    (r"scan_out\[\d+\]", "east"),
]
BANK = "fakeram_256x128"
CHAINS = 16
TOP_SIGNAL_LAYER = 7


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(folder):
    sizes = {}
    files = glob.glob(os.path.join(folder, "*.lef"))
    if not files:
        raise Unreadable(f"no LEF files in {folder}")
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else None
    return found


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    layout = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no rows")
    row_height = 0.27
    xs = [int(x) / scale for x, *_ in rows]
    ys = [int(y) / scale for _, y, *_ in rows]
    ends = [(int(x) + int(count) * int(step)) / scale for x, _, count, _, step, _ in rows]
    layout["core"] = (min(xs), min(ys), max(ends), max(ys) + row_height)

    parts = sections(text)
    if any(part is None for part in parts.values()):
        raise Unreadable(f"{path}: COMPONENTS, PINS or NETS missing")

    components = {}
    for statement in parts["COMPONENTS"].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[unescape(name)] = {
            "master": master,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }
    layout["components"] = components

    pins = {}
    for statement in parts["PINS"].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not name:
            raise Unreadable(f"{path}: cannot read pin '{statement[:80]}'")
        pins[unescape(name.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }
    layout["pins"] = pins

    nets = {}
    for statement in parts["NETS"].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise Unreadable(f"{path}: cannot read net '{statement[:80]}'")
        body = statement.split("+")[0]
        nets[unescape(name.group(1))] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", body)]
    layout["nets"] = nets
    return layout


class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, ok, text):
        (self.passes if ok else self.failures).append(text)


def cell_area(layout, sizes):
    cells = macros = 0.0
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, height = sizes[master]
        if master == BANK:
            macros += width * height
        elif not master.startswith("TAPCELL"):
            cells += width * height
    return cells, macros


def check_outline(report, floorplan, sizes):
    lx, ly, ux, uy = floorplan["die"]
    ratio = (ux - lx) / (uy - ly)
    report.check(abs(ratio - 1.5) <= 0.01, f"die {ux - lx:.2f} x {uy - ly:.2f} um, 3:2 east-west (ratio {ratio:.3f})")
    cells, macros = cell_area(floorplan, sizes)
    cx0, cy0, cx1, cy1 = floorplan["core"]
    utilization = (cells + macros) / ((cx1 - cx0) * (cy1 - cy0))
    report.check(0.48 <= utilization <= 0.52, f"utilization at floorplan {utilization:.1%} (cells {cells:.0f} um2, banks {macros:.0f} um2)")


def banks(layout):
    found = []
    for name, component in layout["components"].items():
        if component["master"] != BANK:
            continue
        match = re.search(r"g_lane\[(\d+)\].*g_bank\[(\d+)\]", name)
        if not match:
            raise Unreadable(f"bank {name} has no lane and bank in its name")
        found.append((int(match.group(1)), int(match.group(2)), name, component))
    return sorted(found)


def check_banks(report, layout, sizes):
    found = banks(layout)
    report.check(len(found) == 12, f"{len(found)} banks")
    width, height = sizes[BANK]
    spans = defaultdict(list)
    turned, swapped, bare, order, channels = [], [], [], [], []
    previous_x = None
    per_lane = len(found) // max(1, len({lane for lane, *_ in found}))
    for lane, bank, name, component in found:
        index = per_lane * lane + bank
        orient = component["orient"]
        if orient not in ("N", "FN"):
            turned.append(f"{name} ({orient})")
        if orient != ("FN" if index % 2 == 0 else "N"):
            swapped.append(name)
        if component["halo"] is None or min(component["halo"]) <= 0:
            bare.append(name)
        x, y = component["at"]
        if previous_x is not None and x <= previous_x:
            order.append(name)
        previous_x = x
        spans[lane].append((x, x + width))
        if index % 2 == 1:
            west = [c for l, b, n, c in found if per_lane * l + b == index - 1][0]
            gap = x - (west["at"][0] + width)
            if abs(gap - 8.0) >= 0.01:
                channels.append(f"{gap:.2f} um beside {name}")
    report.check(not turned, f"banks in R0 or MY{': ' + ', '.join(turned) if turned else ''}")
    report.check(not swapped, f"MY west and R0 east in each pair{' but ' + ', '.join(swapped) if swapped else ''}")
    report.check(not bare, f"a halo on every bank{' but ' + ', '.join(bare) if bare else ''}")
    report.check(not order, f"banks west to east by lane and bank{' but ' + ', '.join(order) if order else ''}")
    report.check(not channels, f"8 um pin channels{': ' + ', '.join(channels) if channels else ''}")
    ys = {component["at"][1] for *_, component in found}
    cy0, cy1 = layout["core"][1], layout["core"][3]
    row_y = min(ys)
    report.check(len(ys) == 1 and abs((row_y + height / 2) - (cy0 + cy1) / 2) < 2.5, "bank row across the middle of the core")

    keep_out = []
    for *_, component in found:
        x, y = component["at"]
        left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
        keep_out.append((x - left, y - bottom, x + width + right, y + height + top))
    intruders = 0
    for name, component in layout["components"].items():
        if component["master"] == BANK or component["at"] is None:
            continue
        cw, ch = sizes.get(component["master"], (0, 0))
        x, y = component["at"]
        for x0, y0, x1, y1 in keep_out:
            if x < x1 - 1e-3 and x + cw > x0 + 1e-3 and y < y1 - 1e-3 and y + ch > y0 + 1e-3:
                intruders += 1
    report.check(intruders == 0, f"{intruders} cells inside the bank keep-outs")
    return {lane: (min(a for a, _ in span), max(b for _, b in span)) for lane, span in spans.items()}, row_y, height


def side_of(pin, die):
    x, y = pin["at"]
    lx, ly, ux, uy = die
    distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
    return min(distances, key=distances.get)


def check_pins(report, layout, lanes, row_y, bank_height, pin_order):
    pins = layout["pins"]
    misplaced = []
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if pin["at"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        for pattern, side in SIDES:
            if re.fullmatch(pattern, name):
                if side_of(pin, layout["die"]) != side:
                    misplaced.append(f"{name} not on the {side} edge")
                break
        else:
            misplaced.append(f"{name} has no side in the plan")
    report.check(not misplaced, f"pin sides ({len(misplaced)} wrong{': ' + ', '.join(misplaced[:5]) if misplaced else ''})")

    astray = []
    for prefix in ("ras_cover", "res_cover"):
        for bit in range(256):
            name = f"{prefix}[{bit}]"
            if name not in pins:
                astray.append(f"{name} missing")
                continue
            west, east = lanes[(bit // 64) % len(lanes)]
            if not west - 0.5 <= pins[name]["at"][0] <= east + 0.5:
                astray.append(name)
    report.check(not astray, f"coverage pins over their lanes ({len(astray)} astray{': ' + ', '.join(astray[:4]) if astray else ''})")

    uneven = []
    names = [n for n in pins if n.startswith("l2_in_")]
    for west in names:
        east = west.replace("l2_in_", "l2_out_")
        if east not in pins:
            uneven.append(f"{east} missing")
            continue
        a, b = pins[west], pins[east]
        if a["at"][1] != b["at"][1] or a["layer"] != "M6" or b["layer"] != "M6":
            uneven.append(west)
        elif not row_y - 3.5 <= a["at"][1] <= row_y + bank_height + 3.5:
            uneven.append(f"{west} off the bank row")
    report.check(names and not uneven, f"{len(names)} L2 pins on M6 at the same heights over the bank row ({len(uneven)} not)")

    listed = 0
    wrong = []
    for line in open(pin_order):
        if line.startswith("#") or line.startswith("bit\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise Unreadable(f"{pin_order}: cannot read '{line.strip()}'")
        _, west, east, layer, y = fields
        listed += 1
        for name in (west, east):
            if name not in pins or abs(pins[name]["at"][1] - float(y)) > 0.001 or pins[name]["layer"] != layer:
                wrong.append(name)
    report.check(listed == len(names) and not wrong, f"L2 pin order file lists {listed} heights ({len(wrong)} differ)")

    high = [n for n, p in pins.items() if n not in ("VDD", "VSS") and p["layer"] and int(p["layer"][1:]) > TOP_SIGNAL_LAYER]
    report.check(not high, f"signal pins on M1 to M7 ({len(high)} above)")


def check_layers(report, setup):
    text = open(setup).read()
    match = re.search(r"set_routing_layers -signal M(\d+)-M(\d+)", text)
    if not match:
        raise Unreadable(f"{setup}: no set_routing_layers -signal")
    low, high = int(match.group(1)), int(match.group(2))
    report.check(1 <= low <= high <= TOP_SIGNAL_LAYER, f"signal routing on M{low} to M{high}")


SCAN_FLOP = re.compile(r"SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)")
LATCH = re.compile(r"^DLL")


def check_chains(report, layout):
    components, nets = layout["components"], layout["nets"]
    net_of = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net

    def successors(net):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in nets.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                master = components[owner]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", owner))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", owner))
                elif PASS_THROUGH.match(master) and pin == "A":
                    out = net_of.get((owner, "Y"))
                    if out:
                        queue.append(out)
        return found

    def reset_first_stage(flop):
        net = net_of.get((flop, "D"))
        for _ in range(6):
            if net is None:
                return False
            drivers = [(o, p) for o, p in nets[net] if o == "PIN" or p in ("Y", "QN", "Q")]
            if any(o == "PIN" and p in ("rst_n", "fab_rst_n") for o, p in drivers):
                return True
            step = [o for o, p in drivers if o != "PIN" and PASS_THROUGH.match(components[o]["master"])]
            if not step:
                return False
            net = net_of.get((step[0], "A"))
        return False

    lengths, latches, troubles = [], 0, []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        net = net_of.get(("PIN", start))
        if net is None:
            troubles.append(f"{start} drives nothing")
            continue
        count, previous = 0, None
        for _ in range(200000):
            after = successors(net)
            if len(after) != 1:
                troubles.append(f"chain {chain} branches or stops after {previous or start} ({len(after)} successors)")
                break
            kind, name = after[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    troubles.append(f"chain {chain} ends at {name}")
                if previous and reset_first_stage(previous):
                    troubles.append(f"chain {chain} ends on synchronizer stage {previous}")
                break
            if kind == "latch":
                latches += 1
                net = net_of.get((name, "Q"))
            else:
                count += 1
                previous = name
                net = net_of.get((name, "QN"))
            if net is None:
                troubles.append(f"chain {chain} has no net after {name}")
                break
        lengths.append(count)
    report.check(not troubles, f"chains trace from scan_in to scan_out ({'; '.join(troubles[:3]) or 'all'})")
    report.check(len(lengths) == CHAINS, f"{len(lengths)} chains")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
    report.check(latches == 1, f"{latches} lockup latch in the chains")
    # Spare flops stay off the chains until a change uses them; check-scan
    # holds each to its ties.
    spares = sum(1 for name, c in components.items() if SCAN_FLOP.match(c["master"]) and name.startswith("spare_"))
    flops = sum(1 for name, c in components.items() if SCAN_FLOP.match(c["master"]) and not name.startswith("spare_"))
    report.check(sum(lengths) == flops, f"{sum(lengths)} of {flops} scan flops on the chains ({spares} spare flops apart)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF, scan stitched")
    parser.add_argument("--floorplan-def", required=True, help="DEF written at the floorplan")
    parser.add_argument("--pin-order", required=True, help="L2 pin order of the floorplan")
    parser.add_argument("--setup", required=True, help="flow settings (flow/setup.tcl)")
    parser.add_argument("--lef-dir", required=True, help="folder of the cell and bank LEFs")
    args = parser.parse_args()

    report = Report()
    try:
        sizes = read_lef_sizes(args.lef_dir)
        floorplan = read_def(args.floorplan_def)
        placed = read_def(args.placed)
        check_outline(report, floorplan, sizes)
        lanes, row_y, bank_height = check_banks(report, placed, sizes)
        check_pins(report, placed, lanes, row_y, bank_height, args.pin_order)
        check_layers(report, args.setup)
        check_chains(report, placed)
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL cannot check: {error}")
        return 2
    for text in report.passes:
        print(f"ok   {text}")
    for text in report.failures:
        print(f"FAIL {text}")
    total = len(report.passes) + len(report.failures)
    if report.failures:
        print(f"floorplan check: FAIL ({len(report.failures)} of {total} checks)")
        return 1
    print(f"floorplan check: PASS ({total} checks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

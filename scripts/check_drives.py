#!/usr/bin/env python3
"""Fails on any standard cell of a final layout whose output drives nothing."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, Unreadable, net_name  # noqa: E402

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
# Spares keep their outputs open until an ECO wires them in (flow/spares.tcl).
SPARE_PREFIX = "spare_"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "").strip()


def read_pins(folder):
    """Direction of each pin of every macro in the LEFs of a folder."""
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not files:
        raise Unreadable(f"no LEF files in {folder}")
    pins = {}
    for path in files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                pins.setdefault(macro, {})
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                pins[macro].setdefault(pin, None)
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
    return pins


def bits(pins, pin):
    """The bits of a bus pin, most significant first, as a concatenation lists them."""
    found = [(int(name[len(pin) + 1:-1]), name) for name in pins
             if name.startswith(pin + "[") and name[len(pin) + 1:-1].isdigit()]
    return [name for _, name in sorted(found, reverse=True)]


def section(text, path, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    statements = [statement.split() for statement in match.group(2).split(";")]
    statements = [fields for fields in statements if fields]
    for fields in statements:
        if fields[0] != "-" or len(fields) < 2:
            raise Unreadable(f"{path}: unparsed {name.lower()} statement: {' '.join(fields)[:120]}")
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path} declares {match.group(1)} {name.lower()} and lists {len(statements)}")
    return statements


def read_def(path, lef):
    """Instances with their masters, and each net with the instance pins and ports on it."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    instances = {unescape(fields[1]): fields[2] for fields in section(text, path, "COMPONENTS") if len(fields) > 2}
    nets = {}
    for fields in section(text, path, "NETS"):
        head = " ".join(fields[2:]).replace("+ SYNTHESIZED", "").split(" + ", 1)[0]
        pins = []
        for owner, pin in CONNECTION.findall(head):
            owner = unescape(owner)
            pin = unescape(pin)
            if owner != "PIN" and owner not in instances:
                raise Unreadable(f"{path}: net {fields[1]} names {owner}, which is no component")
            if owner != "PIN" and pin not in lef.get(instances[owner], {}):
                raise Unreadable(f"{path}: net {fields[1]} names pin {pin} of {owner}, which its cell lacks")
            pins.append((owner, pin))
        nets[unescape(fields[1])] = pins
    return instances, nets


def read_verilog(path, lef):
    netlist = Netlist(path)
    instances = {}
    nets = {}
    for name, (cell, pins) in netlist.cells.items():
        name = unescape(name)
        instances[name] = cell
        for pin, net in pins.items():
            if net.startswith("{"):
                items = [net_name(item) for item in net[1:-1].split(",")]
                pin_bits = bits(lef.get(cell, {}), pin)
                if len(items) != len(pin_bits):
                    raise Unreadable(f"{path}: {name} connects {len(items)} nets to pin {pin}, "
                                     f"which has {len(pin_bits)} bits")
                for bit, item in zip(pin_bits, items):
                    nets.setdefault(item, []).append((name, bit))
                continue
            if cell in lef and pin not in lef[cell]:
                raise Unreadable(f"{path}: {name} connects pin {pin}, which {cell} lacks")
            if net:
                nets.setdefault(net, []).append((name, pin))
    for port in netlist.ports:
        nets.setdefault(port, []).append(("PIN", port))
    for target, source in netlist.assigns:
        nets.setdefault(source, []).append(("PIN", f"assign {target}"))
    return instances, nets


def undriving(instances, nets, lef):
    """Standard cells whose outputs all drive nothing, with the cells set aside by class."""
    on_net = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            on_net[(owner, pin)] = net
    found = []
    aside = {"spare": 0, "tie": 0, "physical": 0, "macro": 0}
    for name, master in sorted(instances.items()):
        if not STANDARD.search(master):
            aside["macro"] += 1
            continue
        if PHYSICAL.match(master):
            aside["physical"] += 1
            continue
        if name.startswith(SPARE_PREFIX):
            aside["spare"] += 1
            continue
        if TIE.match(master):
            aside["tie"] += 1
            continue
        if master not in lef:
            raise Unreadable(f"{name} is a {master}, which no LEF defines")
        outputs = sorted(pin for pin, direction in lef[master].items() if direction == "OUTPUT")
        if not outputs:
            raise Unreadable(f"{name} is a {master}, which has no output pin")
        open_pins = []
        for pin in outputs:
            net = on_net.get((name, pin))
            if net is None:
                open_pins.append((pin, None))
                continue
            loads = [owner for owner, other in nets[net] if owner == "PIN"
                     or (owner != name and lef.get(instances[owner], {}).get(other) in ("INPUT", "INOUT"))]
            if not loads:
                open_pins.append((pin, net))
        # A full adder with its carry in use still serves.
        if len(open_pins) == len(outputs):
            found.append((name, master, open_pins))
    return found, aside


def read_known(path, database):
    known = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#") or line.startswith("database\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            raise Unreadable(f"{path} line {number}: expected database, instance and reason, tab separated")
        if fields[0] == database:
            known[fields[1]] = fields[2]
    return known


def describe(pins):
    return ", ".join(f"{pin} on no net" if net is None else f"{pin} on {net}, which has no other pin" for pin, net in pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="the final Verilog netlist (.v) and DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the cell and bank LEFs")
    parser.add_argument("--known", required=True, help="cells known to drive nothing, by database")
    parser.add_argument("--database", required=True, help="the database's key in the known list")
    args = parser.parse_args()

    failed = unread = False
    try:
        lef = read_pins(args.lef_dir)
        known = read_known(args.known, args.database)
    except Unreadable as error:
        print(f"FAIL {error}")
        print("drives nothing FAIL")
        sys.exit(1)

    masters = []
    for path in args.layouts:
        try:
            instances, nets = read_verilog(path, lef) if path.endswith(".v") else read_def(path, lef)
            found, aside = undriving(instances, nets, lef)
        except Unreadable as error:
            print(f"FAIL {path}: {error}")
            failed = unread = True
            continue
        masters.append((path, {name: master for name, master in instances.items() if not PHYSICAL.match(master)}))
        names = {name for name, _, _ in found}
        for name, master, pins in found:
            if name in known:
                print(f"known {path}: {name} ({master}) drives nothing: {describe(pins)}; {known[name]}")
            else:
                print(f"FAIL {path}: {name} ({master}) drives nothing: {describe(pins)}")
                failed = True
        for name in sorted(set(known) - names):
            print(f"FAIL {path}: {name} is listed as known for {args.database} but drives something or is gone")
            failed = True
        standard = len(instances) - sum(aside.values())
        print(f"{path}: {standard} standard cells judged, {len(found)} drive nothing ({len(names & set(known))} known); "
              f"set aside {aside['spare']} spares, {aside['tie']} ties, {aside['physical']} tap, fill and decap cells "
              f"and {aside['macro']} macros")

    # The netlist and the DEF must hold the same cells.
    if len(masters) > 1 and not unread:
        first_path, first = masters[0]
        for path, other in masters[1:]:
            differ = sorted(set(first.items()) ^ set(other.items()))
            if differ:
                print(f"FAIL {first_path} and {path} differ in {len(differ)} cells, the first {differ[0][0]}")
                failed = True

    print("drives nothing FAIL" if failed else "drives nothing PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

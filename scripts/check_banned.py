#!/usr/bin/env python3
"""Fails on any cell of a netlist or DEF that the late kit release bans."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_update_cells import BANNED_PATTERN  # noqa: E402
from netlist import Netlist, Unreadable  # noqa: E402


def instances_of_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    found = {}
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise Unreadable(f"{path}: unparsed component: {' '.join(fields)[:120]}")
        found[fields[1]] = fields[2]
    if len(found) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} components and lists {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="Verilog netlists (.v) and DEFs")
    args = parser.parse_args()

    failed = False
    for path in args.layouts:
        try:
            if path.endswith(".v"):
                instances = {name: cell for name, (cell, _) in Netlist(path).cells.items()}
            else:
                instances = instances_of_def(path)
        except Unreadable as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        hits = sorted((name, cell) for name, cell in instances.items() if BANNED_PATTERN.match(cell))
        for name, cell in hits:
            print(f"FAIL {path}: {name} is a {cell}")
        print(f"{path}: {len(instances)} instances, {len(hits)} banned")
        failed |= bool(hits)
    print("banned cells FAIL" if failed else "banned cells PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

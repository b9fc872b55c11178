#!/usr/bin/env python3
"""Compare two sets of hand-off views on outline, pins and L2 pin order."""
import argparse
import re
import sys
from pathlib import Path

TOP = "apatite_hiz"


def abstract(path):
    """Outline and each signal pin's direction and shapes from an abstract LEF."""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return size.groups(), pins


def pin_order(path):
    rows = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if len(rows) < 2:
        raise ValueError(f"{path}: no pin order rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="folder of the first set of views")
    parser.add_argument("second", help="folder of the second set of views")
    arguments = parser.parse_args()

    failures = []
    try:
        first_size, first_pins = abstract(Path(arguments.first) / f"{TOP}.lef")
        second_size, second_pins = abstract(Path(arguments.second) / f"{TOP}.lef")
        first_order = pin_order(Path(arguments.first) / "l2_pin_order.tsv")
        second_order = pin_order(Path(arguments.second) / "l2_pin_order.tsv")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    if first_size != second_size:
        failures.append(f"outline {' x '.join(first_size)} against {' x '.join(second_size)}")
    for name in sorted(set(first_pins) ^ set(second_pins)):
        failures.append(f"pin {name} is in one set only")
    for name in sorted(set(first_pins) & set(second_pins)):
        if first_pins[name] != second_pins[name]:
            failures.append(f"pin {name} differs: {first_pins[name]} against {second_pins[name]}")
    if first_order != second_order:
        differing = sum(a != b for a, b in zip(first_order, second_order)) + abs(len(first_order) - len(second_order))
        failures.append(f"L2 pin order differs in {differing} rows")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"hand-off views {verdict}: outline {' x '.join(first_size)} um, {len(first_pins)} signal pins, "
          f"{len(first_order) - 1} L2 pin order rows compared")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or a gate-level netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, Unreadable  # noqa: E402

LIMIT = 0.35
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# Physical-only cells carry no logic; buffers, clock gates and flops count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PREFIX = "spare_"


def components_of_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return [(name.replace("\\", ""), master) for name, master in components]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a DEF, or a Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    try:
        if args.layout.endswith(".v"):
            components = [(name, cell) for name, (cell, _) in Netlist(args.layout).cells.items()]
        else:
            components = components_of_def(args.layout)
    except Unreadable as error:
        print(f"slvt share FAIL: {error}")
        sys.exit(1)
    masters = [master for _, master in components]

    # Spares count in the share like any other cell, and must be LVT.
    spares = [(name, master) for name, master in components if name.startswith(SPARE_PREFIX)]
    thresholds = {label: sum(1 for _, master in spares if master.endswith(suffix))
                  for label, suffix in (("LVT", "_L"), ("RVT", "_R"), ("SLVT", "_SL"))}
    not_lvt = [name for name, master in spares if not master.endswith("_L")]

    standard = [master for master in masters if STANDARD.search(master)]
    logic = [master for master in standard if not PHYSICAL.match(master)]
    slvt = [master for master in logic if master.endswith("_SL")]
    if not logic:
        print(f"slvt share FAIL: no standard cells in {args.layout}")
        sys.exit(1)
    share = len(slvt) / len(logic)
    spare_slvt = sum(1 for _, master in spares if master.endswith("_SL"))
    without = (len(slvt) - spare_slvt) / max(len(logic) - len(spares), 1)
    print(f"spare cells: {len(spares)} by the prefix {SPARE_PREFIX}, "
          + ", ".join(f"{count} {label}" for label, count in thresholds.items())
          + f"; counted among the standard cells below (without them the share is {without:.2%})")
    for name in not_lvt[:10]:
        print(f"slvt share FAIL: spare {name} is {dict(components)[name]}, and every spare must be LVT")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt share {verdict}: {share:.2%} ({len(slvt)} SLVT of {len(logic)} standard cells, limit {args.limit:.0%}; "
          f"{len(standard) - len(logic)} tap, fill and decap cells and {len(masters) - len(standard)} macros left out)")
    sys.exit(verdict != "PASS" or bool(not_lvt))


if __name__ == "__main__":
    main()

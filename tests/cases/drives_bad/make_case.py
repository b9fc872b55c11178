#!/usr/bin/env python3
"""Writes a copy of a final netlist and DEF with one added buffer that drives nothing, for scripts/check_drives.py to refuse.

The buffer loads an existing net. In the DEF its output is on a net of its own with no other pin, and in the
netlist the output is left unconnected, so the check must refuse both forms.
"""

import argparse
import os
import re
import sys

BUFFER = "drives_bad_buffer"
CELL = "BUFx2_ASAP7_75t_R"
OPEN_NET = "drives_bad_open"


def count_up(text, section):
    text, replaced = re.subn(rf"(?m)^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) + 1} ;", text,
                             count=1)
    if not replaced:
        sys.exit(f"no {section} section")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="folder of the final netlist and DEF")
    parser.add_argument("--design", default="apatite_hiz")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # DEF: the buffer placed at the first component's site, its input on the first plainly named net
    text = open(os.path.join(args.layout, f"{args.design}.def")).read()
    site = re.search(r"(?m)^\s*- \S+ \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text)
    net = re.search(r"(?m)^NETS \d+ ;\s*\n\s*- ([A-Za-z_]\w*) ", text)
    if not site or not net:
        sys.exit("no placed component or no net to load")
    load = net.group(1)
    text = count_up(text, "COMPONENTS")
    text = text.replace("\nEND COMPONENTS",
                        f"\n    - {BUFFER} {CELL} + PLACED ( {site.group(1)} {site.group(2)} ) N ;\nEND COMPONENTS", 1)
    text = count_up(text, "NETS")
    start = re.search(r"(?m)^NETS \d+ ;", text).end()
    text = text[:start] + re.sub(rf"(?m)^(\s*- {re.escape(load)} )", rf"\1( {BUFFER} A ) ", text[start:], count=1)
    text = text.replace("\nEND NETS", f"\n    - {OPEN_NET} ( {BUFFER} Y ) + USE SIGNAL ;\nEND NETS", 1)
    with open(os.path.join(args.out, f"{args.design}.def"), "w") as out:
        out.write(text)

    text = open(os.path.join(args.layout, f"{args.design}.v")).read()
    if "endmodule" not in text:
        sys.exit("no endmodule in the netlist")
    text = text.replace("endmodule", f" {CELL} {BUFFER} (.A({load}),\n    .Y());\nendmodule", 1)
    with open(os.path.join(args.out, f"{args.design}.v"), "w") as out:
        out.write(text)
    print(f"{BUFFER} ({CELL}) added on net {load}, its output on {OPEN_NET} in the DEF and open in the netlist")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Worst setup and hold paths of each path group, from sign-off's timing reports."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"^\s+(?:\d+\s+)?(?:[-\d.]+\s+){2,4}([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def split_paths(text):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def parse_path(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    kind = re.search(r"^Path Type: (\S+)", block, re.M)
    slack = next((SLACK.match(line) for line in block.splitlines() if SLACK.match(line)), None)
    if not (start and end and group and kind and slack):
        raise ReportError("a path without startpoint, endpoint, group, type or slack")
    arrival = block.split("data arrival time")[0]

    # data path: from the startpoint's output to the endpoint's pin
    points = [POINT.match(line) for line in arrival.splitlines()]
    points = [match.groups() for match in points if match]
    source = start.group(1)
    first = None
    for index, (_, pin, _) in enumerate(points):
        owner = pin.rsplit("/", 1)[0] if "/" in pin else pin
        if owner == source and (first is None or "/" in pin):
            first = index
    if first is None:
        raise ReportError(f"startpoint {source} is not on its own path")
    logic = [f"{pin} ({cell})" for _, pin, cell in points[first + 1:-1]]
    return {
        "group": group.group(1).strip(),
        "type": kind.group(1),
        "start": source,
        "end": end.group(1),
        "slack_ps": float(slack.group(1)) * 1000.0,
        "from": f"{points[first][1]} ({points[first][2]})",
        "logic": logic,
    }


def summarize(label, report):
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    paths = [parse_path(block) for block in split_paths(report.read_text())]
    if not paths:
        raise ReportError(f"{report} holds no path")
    lines = [f"{label} ({report})"]
    for group in sorted({path["group"] for path in paths}):
        members = sorted((p for p in paths if p["group"] == group), key=lambda p: p["slack_ps"])
        worst = members[0]
        lines.append(f"  group {group}: worst {worst['slack_ps']:+.1f} ps")
        lines.append(f"    from {worst['start']}")
        lines.append(f"    to   {worst['end']}")
        lines.append(f"    through {len(worst['logic'])} cells:")
        lines += [f"      {cell}" for cell in worst["logic"]]
        for other in members[1:]:
            lines.append(f"    next {other['slack_ps']:+.1f} ps  {other['start']} -> {other['end']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="sign-off's timing folder of one database")
    args = parser.parse_args()
    sections = [("setup, func mode, SS", "func/SS/setup.rpt"), ("hold, func mode, FF", "func/FF/hold.rpt"),
                ("setup, shift mode, SS", "shift/SS/setup.rpt"), ("hold, shift mode, FF", "shift/FF/hold.rpt")]
    out = []
    try:
        for label, name in sections:
            out += summarize(label, args.timing / name)
            out.append("")
    except ReportError as error:
        print("\n".join(out))
        print(f"worst paths FAIL: {error}")
        return 1
    print("\n".join(out).rstrip())
    print("worst paths: read")
    return 0


if __name__ == "__main__":
    sys.exit(main())

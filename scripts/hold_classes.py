#!/usr/bin/env python3
"""Hold buffers of a hand-off by class, from the rows of scripts/handoff_hold.tcl.

Each endpoint counts once, in the scene where its hold slack is least, with
the hold buffers on its worst path there, as scripts/hold_buffers.tcl counts
them on a routed database. A buffer shared by several paths counts at the
first of their endpoints in name order.
"""

import argparse
import csv
import sys

SCENES = [("slow", "func_SS"), ("fast", "func_FF"), ("slow_shift", "shift_SS"), ("fast_shift", "shift_FF")]
COLUMNS = ["endpoint", "kind", "start", "slack_ps", "launch_ps", "capture_ps", "buffers"]


def read_rows(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"{path}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                sys.exit(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            yield dict(zip(COLUMNS, row))


# The cause of an endpoint's hold delay: a port path, a register pair whose
# capturing clock is later than the launching one, or one that is not.
def cause(row):
    if row["start"] == "port":
        return "port"
    if row["launch_ps"] == "-" or row["capture_ps"] == "-":
        return "no clock"
    skew = float(row["capture_ps"]) - float(row["launch_ps"])
    return "capture later" if skew > 0 else "capture earlier"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", required=True, help="folder and name stem of the rows, e.g. build/hold/b2")
    parser.add_argument("--buffers", type=int, help="hold buffers in the netlist, to check the count")
    parser.add_argument("--detail", help="write each counted endpoint here")
    arguments = parser.parse_args()

    worst = {}
    for scene, suffix in SCENES:
        for row in read_rows(f"{arguments.rows}_{suffix}.tsv"):
            end = row["endpoint"]
            if end in worst and float(row["slack_ps"]) >= float(worst[end][1]["slack_ps"]):
                continue
            worst[end] = (scene, row)

    counted = set()
    table = {}
    skews = {}
    detail = []
    for end in sorted(worst):
        scene, row = worst[end]
        cells = [cell for cell in row["buffers"].split(",") if cell and cell not in counted]
        counted.update(cells)
        if not cells:
            continue
        key = (scene, row["kind"], cause(row))
        buffers, endpoints = table.get(key, (0, 0))
        table[key] = (buffers + len(cells), endpoints + 1)
        if row["start"] == "register" and row["launch_ps"] != "-" and row["capture_ps"] != "-":
            skews.setdefault(key, []).append(float(row["capture_ps"]) - float(row["launch_ps"]))
        detail.append([end, scene, row["kind"], key[2], row["slack_ps"], row["launch_ps"], row["capture_ps"], str(len(cells))])

    print("scene\tendpoint\tcause\tbuffers\tendpoints\tmean_skew_ps")
    for key in sorted(table, key=lambda key: (-table[key][0], key)):
        values = skews.get(key)
        mean = f"{sum(values) / len(values):+.1f}" if values else "-"
        print("\t".join([*key, str(table[key][0]), str(table[key][1]), mean]))
    print(f"all\tcounted\t-\t{len(counted)}\t{len(detail)}\t-")

    if arguments.detail:
        with open(arguments.detail, "w") as stream:
            stream.write("endpoint\tscene\tkind\tcause\tslack_ps\tlaunch_ps\tcapture_ps\tbuffers\n")
            for line in detail:
                stream.write("\t".join(line) + "\n")

    if arguments.buffers is not None:
        print(f"all\tin netlist\t-\t{arguments.buffers}\t-\t-")


if __name__ == "__main__":
    main()

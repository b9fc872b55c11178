#!/usr/bin/env python3
"""Simulates the final netlist through reset from an all-X start and checks the control outputs."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import SimulationError, simulate, write_models  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
RESULT = re.compile(r"reset x: ras_ready rises at edge (\d+) after release, faults (\d+)")


def fail(message):
    print(f"reset x FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the models and the log")
    parser.add_argument("--bank-model", default="tb/fakeram_256x128.sv")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    for path in (args.netlist, args.bank_model):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    folder = os.path.abspath(args.work)
    os.makedirs(folder, exist_ok=True)
    try:
        models = write_models(os.path.join(folder, "cells.v"))
        sources = [models, args.bank_model, args.netlist, os.path.join(HERE, "reset_xcheck_tb.sv")]
        status, log, seconds = simulate(folder, sources, "reset_xcheck_tb", args.timeout)
    except SimulationError as error:
        fail(str(error))

    for line in log.splitlines():
        if " after edge " in line:
            print(line)
    result = RESULT.search(log)
    if not result:
        fail(f"no result line in {folder}/reset_xcheck_tb.log (exit {status})")
    rise, faults = map(int, result.groups())
    figures = (f"ras_ready rises at clk edge {rise} after rst_n rises (3 or 4 allowed), "
               f"{faults} unknown or wrong samples of ras_ready, res_valid and l2_out_valid, {seconds:.0f} s")
    if faults or rise not in (3, 4) or status != 0:
        print(f"reset x FAIL: {figures}, exit {status}")
        sys.exit(1)
    print(f"reset x PASS: {figures}")


if __name__ == "__main__":
    main()

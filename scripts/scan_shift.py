#!/usr/bin/env python3
"""Traces the scan chains of the stitched netlist and shifts patterns through them in simulation."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import SimulationError, simulate, write_models  # noqa: E402
from netlist import SCAN_FLOP, Netlist, Unreadable  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SPARE_PREFIX = "spare_"
RESULT = re.compile(r"scan shift: chains (\d+) cycles (\d+) checked (\d+) mismatches (\d+)")


def fail(message):
    print(f"scan shift FAIL: {message}")
    sys.exit(1)


def trace(netlist):
    inputs = sorted((name for name in netlist.ports if name.startswith("scan_in[")),
                    key=lambda name: int(name[8:-1]))
    if not inputs:
        raise Unreadable("the netlist has no scan_in port")
    chains = []
    faults = []
    on_chains = set()
    for index, scan_in in enumerate(inputs):
        stages, inversions, end, fault = netlist.trace_chain(scan_in)
        flops = [name for kind, name in stages if kind == "flop"]
        lockups = [name for kind, name in stages if kind == "lockup"]
        if fault:
            faults.append(f"chain {index}: {fault}")
        elif end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        on_chains.update(flops)
        chains.append({"length": len(flops), "invert": inversions % 2, "lockups": lockups})

    # every scan flop on a chain, but for the free spares
    flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    spares = set()
    for name in sorted(flops - on_chains):
        if not name.startswith(SPARE_PREFIX):
            continue
        reason = spare_state(netlist, name)
        if reason:
            faults.append(f"spare flop {name} is on no chain, and {reason}")
        else:
            spares.add(name)
    missing = flops - on_chains - spares
    plain = sorted(name for name in missing if not name.startswith(SPARE_PREFIX))
    if plain:
        faults.append(f"{len(plain)} scan flops on no chain, such as {plain[0]}")
    return chains, len(flops) - len(spares), spares, faults


def tied_low(netlist, net):
    if net == "1'b0":
        return True
    driver = netlist.driver.get(net)
    return driver is not None and netlist.cells[driver[0]][0].startswith("TIELO") and driver[1] == "L"


def spare_state(netlist, name):
    """Why a spare flop off the chains is not free, or None when it is."""
    _, pins = netlist.cells[name]
    if not tied_low(netlist, pins.get("CLK")):
        return f"its clock is {pins.get('CLK')}, not a tie; a clocked spare must join a chain"
    for pin in ("D", "SE", "SI"):
        if not tied_low(netlist, pins.get(pin)):
            return f"its {pin} is on {pins.get(pin)}, not tied low"
    for pin in ("QN", "Q"):
        if pin in pins and netlist.loads.get(pins[pin]):
            return f"its {pin} drives {pins[pin]}"
    return None


def write_table(folder, chains, seed, netlist_path):
    with open(os.path.join(folder, "chains.svh"), "w") as table:
        table.write(f"// Written by scripts/scan_shift.py from {netlist_path}\n")
        table.write(f"localparam int CHAINS = {len(chains)};\n")
        table.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};\n")
        table.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(c['invert']) for c in chains)}}};\n")
        table.write(f"localparam int LONGEST = {max(c['length'] for c in chains)};\n")
        table.write(f"localparam int SEED = {seed};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the bench, the models and the log")
    parser.add_argument("--bank-model", default="tb/fakeram_256x128.sv")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        chains, flop_count, spares, faults = trace(netlist)
    except Unreadable as error:
        fail(str(error))
    for fault in faults:
        print(f"trace: {fault}")
    print(f"spare flops: {len(spares)} outside the chains, found by the prefix {SPARE_PREFIX}, with their inputs "
          f"and clock tied low and their outputs open")
    if not os.path.isfile(args.bank_model):
        fail(f"no bank model at {args.bank_model}")

    folder = os.path.abspath(args.work)
    os.makedirs(folder, exist_ok=True)
    write_table(folder, chains, args.seed, args.netlist)
    try:
        models = write_models(os.path.join(folder, "cells.v"))
        sources = [models, args.bank_model, args.netlist, os.path.join(HERE, "scan_shift_tb.sv")]
        status, log, seconds = simulate(folder, sources, "scan_shift_tb", args.timeout)
    except SimulationError as error:
        fail(str(error))
    for line in log.splitlines():
        if line.startswith("chain "):
            print(line)

    # figures
    lengths = [chain["length"] for chain in chains]
    lockups = sum(len(chain["lockups"]) for chain in chains)
    inverting = sum(chain["invert"] for chain in chains)
    result = RESULT.search(log)
    if not result:
        fail(f"no result line in {folder}/scan_shift_tb.log (exit {status})")
    count, cycles, checked, mismatches = map(int, result.groups())
    expected = sum(cycles - length + 1 for length in lengths)
    figures = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops ({sum(lengths)} of {flop_count}, "
               f"{len(spares)} free spares apart), "
               f"{lockups} lockup latch(es), {inverting} inverting, {checked} bits checked over {cycles} cycles, "
               f"{mismatches} mismatches, {seconds:.0f} s")
    if faults or mismatches or status != 0 or count != len(chains) or checked != expected:
        print(f"scan shift FAIL: {figures}; {len(faults)} trace faults, exit {status}")
        sys.exit(1)
    print(f"scan shift PASS: {figures}")


if __name__ == "__main__":
    main()

"""Gate-level simulation of a netlist with a run-time copy of the ASAP7 cell models."""

import glob
import os
import re
import shlex
import subprocess
import time

THRESHOLDS = ("R", "L", "SL")


class SimulationError(Exception):
    pass


def write_models(path):
    """All three threshold flavours from the kit's RVT models; returns the file's path."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if len(sources) < 5:
        raise SimulationError(f"the ASAP7 cell models are missing in {folder}")
    text = "".join(open(source).read() for source in sources)

    # Flop and latch outputs get 10 ps, so that a flop clocked through a
    # zero-delay clock gate can never capture the new value of an ungated one.
    text, outputs = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\)", r"buf #0.01 (\1, \2)", text)
    if outputs == 0:
        raise SimulationError(f"no flop or latch output found in the models of {folder}")

    with open(path, "w") as models:
        for flavour in THRESHOLDS:
            models.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    return path


def simulate(folder, sources, top, timeout):
    """Runs the simulator of SIMULATE_NETLIST in folder; returns its exit status, log and seconds."""
    command = os.environ.get("SIMULATE_NETLIST", "").strip()
    if not command:
        raise SimulationError("SIMULATE_NETLIST names no simulator")
    files = os.path.join(folder, "files.f")
    with open(files, "w") as listing:
        listing.write(f"+incdir+{folder}\n" + "".join(f"{os.path.abspath(source)}\n" for source in sources))
    log = os.path.join(folder, f"{top}.log")
    started = time.time()
    try:
        with open(log, "w") as output:
            run = subprocess.run(shlex.split(command) + ["-f", files, "--top", top], cwd=folder,
                                 stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SimulationError(f"the simulation did not finish: {error}")
    return run.returncode, open(log).read(), time.time() - started

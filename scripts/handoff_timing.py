#!/usr/bin/env python3
"""Timing of the hand-off folders: read alone against sign-off, and the timing views against the block."""

import argparse
import csv
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

TOP = "apatite_hiz"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
TIMING_TOLERANCE_PS = 1.0
VIEW_TOLERANCE_PS = 2.0
SESSION_TIMEOUT_S = 900

PORT_GROUPS = [
    ("ras_in", "ras_*", "input"), ("ras_out", "ras_*", "output"),
    ("res_in", "res_*", "input"), ("res_out", "res_*", "output"),
    ("l2_in", "l2_in_*", "input"), ("l2_out", "l2_out_*", "output"),
    ("scan_in", "scan_*", "input"), ("scan_out", "scan_*", "output"),
]
VIEW_DRIVER = "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]"
VIEW_LOAD = "set_load 4.0 [all_outputs]"
ARRIVAL_FIELDS = ["mode", "corner", "clock", "reference_pin", "reference_early_ps", "reference_late_ps", "mean_ps"]


class Failed(Exception):
    pass


def kit_libraries(lib_dir, corner, bank_lib):
    """One file of each cell group and threshold voltage, the kit's first release where there are several."""
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            files = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if not files:
                raise Failed(f"no {group} {vt} {corner} Liberty in {lib_dir}")
            found.append(str(files[0].resolve()))
    if not Path(bank_lib).is_file():
        raise Failed(f"no bank Liberty {bank_lib}")
    return found + [str(Path(bank_lib).resolve())]


def sdc_name(mode, corner):
    return f"{TOP}_{mode}_{corner}.sdc"


def commands(text):
    """The SDC's commands, with continued lines joined."""
    return re.sub(r"\\\n\s*", " ", text).splitlines()


def references(text):
    """{clock: reference pin} of the port delays."""
    found = {}
    for line in commands(text):
        if not re.match(r"\s*set_(input|output)_delay\b", line) or "-reference_pin" not in line:
            continue
        clock = re.search(r"-clock\s+(?:\[get_clocks\s+)?\{?([\w$]+)", line)
        pin = re.search(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]*)\}|(\S+?))\]", line)
        if not clock or not pin:
            raise Failed(f"cannot read the reference pin of: {line[:160]}")
        name = pin.group(1) or pin.group(2)
        if found.setdefault(clock.group(1), name) != name:
            raise Failed(f"clock {clock.group(1)} has two reference pins, {found[clock.group(1)]} and {name}")
    return found


def time_unit_scale(text):
    """ps per unit of the SDC's time numbers."""
    declared = re.search(r"^\s*set_units\b.*?-time\s+(\S+)", text, re.M)
    unit = declared.group(1) if declared else "ps"
    scales = {"ps": 1.0, "ns": 1000.0, "1ps": 1.0, "1ns": 1000.0}
    if unit not in scales:
        raise Failed(f"time unit {unit} of the SDC is not handled")
    return scales[unit]


def tokens(line):
    """Words of one Tcl command, brackets and braces kept whole."""
    words, word, depth = [], "", 0
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise Failed(f"unbalanced brackets in: {line[:160]}")
    return words + ([word] if word else [])


# tool sessions

class Session:
    def __init__(self, tool, script, logs):
        self.tool = shlex.split(tool)
        self.script = Path(script).resolve()
        self.logs = Path(logs)
        self.logs.mkdir(parents=True, exist_ok=True)
        self.seconds = 0.0

    def run(self, name, settings, cwd, env=None, script=None):
        """Runs the script and returns its result lines and log; a non-zero exit is returned, not raised."""
        log = self.logs / f"{name}.log"
        environment = dict(os.environ if env is None else env)
        environment.update({key: str(value) for key, value in settings.items()})
        start = time.time()
        with open(log, "w") as out:
            try:
                status = subprocess.run([*self.tool, str(script or self.script)], cwd=cwd, env=environment,
                                        stdout=out, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        self.seconds += time.time() - start
        text = log.read_text(errors="replace")
        results = [line[len("handoff "):].split("\t") for line in text.splitlines() if line.startswith("handoff ")]
        return status, results, text, log

    def checked(self, name, settings, cwd, **options):
        status, results, text, log = self.run(name, settings, cwd, **options)
        if status != 0 or not results or results[-1][0] != "end":
            tail = "\n".join(text.splitlines()[-15:])
            raise Failed(f"session {name} failed (exit {status}); see {log}\n{tail}")
        return results, text


def first(results, kind):
    rows = [row for row in results if row[0] == kind]
    if len(rows) != 1:
        raise Failed(f"expected one {kind} line, found {len(rows)}")
    return rows[0]


def path_text(text, *key):
    """The report that the session printed after its 'handoff path KEY' line."""
    marker = "handoff path\t" + "\t".join(key)
    if marker not in text:
        return ""
    after = text.split(marker, 1)[1].split("\nhandoff ", 1)[0].strip("\n")
    # The timer reports the worst path of each group; the first is the worst of all.
    return after.split("\nStartpoint:")[0].rstrip()


# provisional hand-off

def provisional(args):
    source, signoff, out = Path(args.source), Path(args.signoff), Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in (f"{TOP}.v", f"{TOP}.lef", "l2_pin_order.tsv", *(f"{TOP}_{corner}.spef" for corner in CORNERS)):
        if not (source / name).is_file():
            raise Failed(f"missing {source / name}")
        shutil.copy2(source / name, out / name)
    for mode in MODES:
        for corner in CORNERS:
            effective = signoff / "timing" / mode / corner / "effective.sdc"
            if not effective.is_file():
                raise Failed(f"missing {effective}")
            # The sign-off session wrote its constraints in ns and fF.
            (out / sdc_name(mode, corner)).write_text(
                f"# generated by scripts/handoff_timing.py from {effective} (provisional hand-off)\n"
                "set_units -time ns -capacitance fF\n" + effective.read_text())

    session = Session(args.tool, args.script, out.parent / "provisional_logs")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            sdc = out / sdc_name(mode, corner)
            text = sdc.read_text()
            libraries = kit_libraries(args.kit, corner, args.bank_lib)
            base = {"HANDOFF_LIBS": " ".join(libraries), "HANDOFF_NETLIST": out / f"{TOP}.v", "HANDOFF_TOP": TOP,
                    "HANDOFF_SPEF": out / f"{TOP}_{corner}.spef"}
            pins = references(text)
            results, _ = session.checked(f"arrivals_{mode}_{corner}", {
                **base, "HANDOFF_ROLE": "block", "HANDOFF_SDC": sdc,
                "HANDOFF_REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, pin in pins.items())}, out.parent)
            for row in results:
                if row[0] == "arrival":
                    rows.append([mode, corner, *row[1:6]])

            # The model is written from the SDC without its driving cells, as the hand-off's own.
            if re.search(r"\S.*set_driving_cell|set_driving_cell.*;", text):
                raise Failed(f"a set_driving_cell in {sdc} is not on a line of its own")
            model_sdc = out.parent / f"model_{mode}_{corner}.sdc"
            model_sdc.write_text("".join(line for line in text.splitlines(keepends=True)
                                         if not line.lstrip().startswith("set_driving_cell")))
            session.checked(f"model_{mode}_{corner}", {
                **base, "HANDOFF_ROLE": "model", "HANDOFF_SDC": model_sdc,
                "HANDOFF_LIBRARY": f"{TOP}_{mode}_{corner}", "HANDOFF_MODEL": out / f"{TOP}_{mode}_{corner}.lib"}, out.parent)
    with open(out / "arrivals.tsv", "w") as stream:
        stream.write("\t".join(ARRIVAL_FIELDS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"provisional hand-off {out}: {len(rows)} arrival rows, sessions {session.seconds:.0f} s")


# the hand-off read alone

def signoff_worst(report, scale=1000.0):
    """The path of least slack in a sign-off report, and that slack in ps."""
    if not report.is_file():
        return None, f"(no {report})"
    blocks = ["Startpoint:" + block for block in report.read_text().split("Startpoint:")[1:]]
    ranked = []
    for block in blocks:
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        if slack:
            ranked.append((float(slack.group(1)) * scale, block.rstrip()))
    if not ranked:
        return None, f"(no path in {report})"
    return min(ranked)


def path_lines(text, scale):
    """{description: delay in ps} of a path report; the clock and data sides are told apart by order."""
    delays, seen = {}, {}
    for line in text.splitlines():
        match = re.match(r"\s*((?:-?\d+\.\d+\s+)+)([\^v]?\s*\S.*)$", line)
        if not match:
            continue
        numbers = match.group(1).split()
        if len(numbers) < 2:
            continue
        description = " ".join(match.group(2).split())
        count = seen[description] = seen.get(description, 0) + 1
        delays[f"{description} #{count}"] = float(numbers[-2]) * scale
    return delays


def explain(ours, theirs):
    """Which path differs and where the delays part."""
    start = [re.search(r"Startpoint: (\S+)", text) for text in (ours, theirs)]
    end = [re.search(r"Endpoint: (\S+)", text) for text in (ours, theirs)]
    if not all(start + end):
        return "the two paths could not be read"
    if (start[0].group(1), end[0].group(1)) != (start[1].group(1), end[1].group(1)):
        return (f"different paths: here {start[0].group(1)} to {end[0].group(1)}, "
                f"in sign-off {start[1].group(1)} to {end[1].group(1)}")
    here, there = path_lines(ours, 1.0), path_lines(theirs, 1000.0)
    totals = []
    for name in ("data arrival time", "data required time"):
        values = [re.search(rf"^\s*(-?\d+\.\d+)\s+{name}", text, re.M) for text in (ours, theirs)]
        if all(values):
            totals.append(f"{name.split()[1]} {float(values[0].group(1)) - float(values[1].group(1)) * 1000.0:+.1f} ps")
    common = [(here[key] - there[key], key) for key in here if key in there]
    common.sort(key=lambda item: -abs(item[0]))
    largest = ", ".join(f"{key.rsplit(' #', 1)[0]} {delta:+.1f} ps" for delta, key in common[:4])
    return (f"same path, {start[0].group(1)} to {end[0].group(1)}; here minus sign-off: {', '.join(totals)}; "
            f"largest steps: {largest}")


def bad_case_port(text):
    """ras_valid where it has a delay, or else the first input port that has one alone on its line."""
    singles = re.findall(r"^\s*set_input_delay\b.*\[get_ports\s+\{?([\w\[\]]+?)\}?\]\s*$", text, re.M)
    if not singles:
        raise Failed("no input port has a delay of its own, so the bad case cannot be made")
    return "ras_valid" if "ras_valid" in singles else singles[0]


def read_alone(args):
    handoff, work = Path(args.handoff).resolve(), Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Path(args.signoff) / "report.json"
    if not report.is_file():
        raise Failed(f"missing sign-off report {report}")
    figures = json.loads(report.read_text())["figures"]
    for name in [f"{TOP}.v", *(f"{TOP}_{c}.spef" for c in CORNERS), *(sdc_name(m, c) for m in MODES for c in CORNERS)]:
        if not (handoff / name).is_file():
            raise Failed(f"missing {handoff / name}")

    # a fresh folder, an empty home and a path with the timing tool alone
    session = Session(args.tool, args.script, work / "logs")
    scratch = Path(tempfile.mkdtemp(prefix="session.", dir=work))
    try:
        home, bin_dir, folder = scratch / "home", scratch / "bin", scratch / "run"
        home.mkdir()
        bin_dir.mkdir()
        tool = shutil.which(session.tool[0])
        if not tool:
            raise Failed(f"the timing tool {session.tool[0]} is not on the path")
        (bin_dir / Path(session.tool[0]).name).symlink_to(Path(tool).resolve())
        search = f"{bin_dir}:/usr/bin:/bin"
        if shutil.which("signoff", path=search):
            raise Failed(f"signoff is still found on the session's path {search}")
        session.tool[0] = Path(session.tool[0]).name
        shutil.copytree(handoff, folder)
        shutil.copy2(session.script, folder / "session.tcl")
        environment = {"HOME": str(home), "PATH": search}
        print(f"{args.name}: copied {handoff} to {folder}; HOME={home}; PATH={search}")

        def settings(mode, corner, sdc):
            return {"HANDOFF_ROLE": "block", "HANDOFF_SDC": sdc, "HANDOFF_TOP": TOP, "HANDOFF_NETLIST": f"{TOP}.v",
                    "HANDOFF_SPEF": f"{TOP}_{corner}.spef",
                    "HANDOFF_LIBS": " ".join(kit_libraries(args.kit, corner, args.bank_lib))}

        failures = []

        # bad cases: an SDC that sources a file, and one port without its delays
        if args.bad_cases:
            mode, corner = "func", "SS"
            text = (folder / sdc_name(mode, corner)).read_text()
            (folder / "x.tcl").write_text("set_load 4.0 [all_outputs]\n")
            (folder / "bad_source.sdc").write_text(text + "source x.tcl\n")
            port = bad_case_port(text)
            kept = [line for line in text.splitlines(keepends=True)
                    if not (re.match(r"\s*set_input_delay\b", line) and re.search(rf"\[get_ports\s+\{{?{re.escape(port)}\}}?\]\s*$", line))]
            if len(kept) == len(text.splitlines()):
                raise Failed(f"no delay of {port} was removed, so the bad case cannot be made")
            (folder / "bad_port.sdc").write_text("".join(kept))
            for name, sdc, sign in (("bad_source", "bad_source.sdc", ["sources", str(len(text.splitlines()) + 1)]),
                                    ("bad_port", "bad_port.sdc", ["missing", "input", port])):
                status, results, _, log = session.run(f"{args.name}_{name}", settings(mode, corner, sdc), folder,
                                                      env=environment, script=folder / "session.tcl")
                named = [row for row in results if row[:len(sign)] == sign]
                if status == 0 or not named:
                    failures.append(f"bad case {name} was not refused (exit {status}); see {log}")
                    print(f"bad case {name}: NOT refused (exit {status})")
                else:
                    print(f"bad case {name}: refused as it should be (exit {status}): {' '.join(named[0])}")

        rows = []
        for mode in MODES:
            for corner in CORNERS:
                label = f"{mode}_{corner}"
                results, text = session.checked(f"{args.name}_{label}", settings(mode, corner, sdc_name(mode, corner)),
                                                folder, env=environment, script=folder / "session.tcl")
                for check in ("setup", "hold"):
                    value = float(first(results, check)[1])
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in figures:
                        raise Failed(f"sign-off figure {key} is missing from {report}")
                    reference = figures[key] * 1000.0
                    delta = value - reference
                    verdict = "pass" if abs(delta) <= TIMING_TOLERANCE_PS else "FAIL"
                    rows.append([args.name, mode, corner, check, f"{value:.1f}", f"{reference:.1f}", f"{delta:+.1f}", verdict])
                    if verdict == "FAIL":
                        ours = path_text(text, check)
                        theirs = signoff_worst(Path(args.signoff) / "timing" / mode / corner / f"{check}.rpt")[1]
                        failures.append(f"{args.name} {mode} {corner} {check}: {value:.1f} ps here, {reference:.1f} ps in sign-off")
                        print(f"\n{args.name} {mode} {corner} {check} differs by {delta:+.1f} ps: {explain(ours, theirs)}")
                        print(f"--- worst {check} path of the hand-off session\n{ours}\n--- worst {check} path in sign-off's report\n{theirs}\n")
    finally:
        shutil.rmtree(scratch, ignore_errors=True)

    header = ["database", "mode", "corner", "check", "handoff_ps", "signoff_ps", "difference_ps", "verdict"]
    table = work / "handoff_timing.tsv"
    with open(table, "w") as stream:
        stream.write("# generated by scripts/handoff_timing.py timing\n")
        csv.writer(stream, delimiter="\t", lineterminator="\n").writerows([header, *rows])
    print("\t".join(header))
    for row in rows:
        print("\t".join(row))
    print(f"{args.name}: sessions {session.seconds:.0f} s; table {table}")
    if failures:
        print(f"{args.name}: FAIL, {len(failures)} beyond {TIMING_TOLERANCE_PS} ps or refused wrongly:")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"{args.name}: PASS, every figure within {TIMING_TOLERANCE_PS} ps of sign-off")
    return 0


# views against the block

def wrapper(netlist, path, top):
    """A top that instantiates the block's cell and brings every pin out."""
    text = Path(netlist).read_text()
    body = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise Failed(f"no module {TOP} in {netlist}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", body.group(1), re.M)
    if not ports:
        raise Failed(f"no ports found in {netlist}")
    lines = [f"// generated by scripts/handoff_timing.py views from {netlist}", f"module {top} ("]
    lines.append(",\n".join(f"  {name}" for _, _, name in ports) + ");")
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {TOP} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return len(ports)


def arrivals(handoff):
    path = handoff / "arrivals.tsv"
    if not path.is_file():
        raise Failed(f"missing {path}")
    rows = [row for row in csv.reader(path.open(), delimiter="\t") if row and not row[0].startswith("#")]
    if rows[0] != ARRIVAL_FIELDS:
        raise Failed(f"{path} has the header {rows[0]}, not {ARRIVAL_FIELDS}")
    found = {}
    for row in rows[1:]:
        if len(row) != len(ARRIVAL_FIELDS):
            raise Failed(f"cannot read the line {row} of {path}")
        found[tuple(row[:3])] = (row[3], float(row[4]), float(row[5]))
    return found


def view_constraints(text, mode, corner, figures, driver=True):
    """The hand-off SDC for the view: each port budget counted from the reference pin's arrival, as a figure."""
    scale = time_unit_scale(text)
    out = [f"# generated by scripts/handoff_timing.py views for the {mode} {corner} timing model"]
    folded = 0
    for line in commands(text):
        if line.lstrip().startswith("set_driving_cell"):
            continue
        if not (re.match(r"\s*set_(input|output)_delay\b", line) and "-reference_pin" in line):
            out.append(line)
            continue
        words = tokens(line)
        at = words.index("-reference_pin")
        pin = words[at + 1]
        del words[at:at + 2]
        pin = re.sub(r"^\[get_pins\s+\{?|\}?\]$", "", pin)
        clock = re.sub(r"^\[get_clocks\s+\{?|\}?\]$", "", words[words.index("-clock") + 1])
        key = (mode, corner, clock)
        if key not in figures or figures[key][0] != pin:
            raise Failed(f"arrivals.tsv has no row for {mode} {corner} {clock} at {pin}")
        _, early, late = figures[key]
        sides = [flag for flag in ("-max", "-min") if flag in words] or ["-max", "-min"]
        words = [word for word in words if word not in ("-max", "-min")]
        value_at = next((i for i, word in enumerate(words[1:], 1)
                         if re.fullmatch(r"-?\d+(\.\d*)?(e-?\d+)?", word) and words[i - 1] != "-clock"), None)
        if value_at is None:
            raise Failed(f"no delay value in: {line[:160]}")
        value = float(words[value_at])
        # An input launches at the reference pin: late for setup, early for hold.
        # An output is captured there, so its arrival comes off the budget:
        # early for setup, late for hold.
        output = words[0] == "set_output_delay"
        for side in sides:
            copy = list(words)
            if output:
                shift = -(early if side == "-max" else late)
            else:
                shift = late if side == "-max" else early
            copy[value_at] = f"{value + shift / scale:.6f}"
            copy.insert(value_at + 1, side)
            out.append(" ".join(copy))
        folded += 1
    if not folded:
        raise Failed("no port delay counts from a reference pin, so there is nothing to fold")
    if driver:
        out.append(VIEW_DRIVER)
    out.append(VIEW_LOAD)
    return "\n".join(out) + "\n", folded


NOT_FOUND = "cause not found:"
TREE_GAP = "tree_gap"
DIRECTIONS = {name: direction for name, _, direction in PORT_GROUPS}
# The gap moves the tree's late arrival: the capture of an input's hold and
# the launch of an output's setup.
TREE_CHECKS = {"input": "hold", "output": "setup"}
BAD_GAP_PS = 20.0


class Figure:
    """A bound that follows a figure the check measures on the hand-off, in ps."""

    def __init__(self, name, offset):
        self.name, self.offset = name, offset


def bound(text):
    """A bound of the record: a number, or tree_gap with an optional offset such as tree_gap-2.0."""
    if re.fullmatch(r"-?\d+(\.\d+)?", text):
        return float(text)
    match = re.fullmatch(rf"{TREE_GAP}(?:([+-]\d+(?:\.\d+)?))?", text)
    if not match:
        raise ValueError(text)
    return Figure(TREE_GAP, float(match.group(1) or 0.0))


def known_differences(path):
    """{(group, mode, check): [(lowest, highest, cause), ...]} of the differences beyond the tolerance on record.

    A bound is a number or a Figure. A difference whose cause has not been
    found may stand on record only where the view reads less slack than the
    block (highest at most 0, as a number), and its rows are labelled waived,
    not explained."""
    found = {}
    for row in csv.reader(Path(path).open(), delimiter="\t"):
        if not row or row[0].startswith("#") or row[0] == "group":
            continue
        if len(row) != 6:
            raise Failed(f"cannot read the line {row} of {path}")
        try:
            lowest, highest = bound(row[3]), bound(row[4])
        except ValueError:
            raise Failed(f"cannot read the line {row} of {path}")
        figures = [value for value in (lowest, highest) if isinstance(value, Figure)]
        if row[5].startswith(NOT_FOUND) and (figures or highest > 0.0):
            raise Failed(f"{path}: a difference without a cause may only make the view pessimistic, "
                         f"with numbers for bounds: {row}")
        if figures and (row[1] not in MODES or TREE_CHECKS.get(DIRECTIONS.get(row[0])) != row[2]):
            raise Failed(f"{path}: {TREE_GAP} moves the late side of the tree only, which is the hold of an input "
                         f"group and the setup of an output group: {row}")
        if not figures and lowest > highest:
            raise Failed(f"{path}: the lowest bound is above the highest: {row}")
        found.setdefault(tuple(row[:3]), []).append((lowest, highest, row[5]))
    return found


def resolved(value, figures, shift=0.0):
    """A bound in ps; figures gives each figure from the shift of what it is measured from."""
    if not isinstance(value, Figure):
        return value
    if value.name not in figures:
        raise Failed(f"the figure {value.name} was not measured")
    return figures[value.name](shift) + value.offset


def cause_for(entries, difference, figures, shift=0.0):
    """The first cause on record whose bounds hold the difference, and whether those bounds follow a figure."""
    for lowest, highest, cause in entries:
        if resolved(lowest, figures, shift) <= difference <= resolved(highest, figures, shift):
            return cause, isinstance(lowest, Figure) or isinstance(highest, Figure)
    return "", False


def judge(delta, credit, residual, entries, figures, bare_figures, shift=0.0):
    """How the record takes a difference beyond the tolerance: (way, cause, the figures its bounds followed or None).

    The ways are the block's reconvergence credit alone (credit), the credit
    and a known cause of what it leaves (credit and cause, where a figure is
    measured on the block without the credit), a known cause (cause), a
    waiver (waived), or none (FAIL). residual is the view less the block
    without the credit, or None where the block has no such figure."""
    cause, follows = cause_for(entries, delta, figures, shift)
    if residual is not None and abs(residual) <= VIEW_TOLERANCE_PS:
        return "credit", "", None
    if residual is not None and abs(credit) > VIEW_TOLERANCE_PS and not cause:
        left, left_follows = cause_for(entries, residual, bare_figures, shift)
        if left and not left.startswith(NOT_FOUND):
            return "credit and cause", left, bare_figures if left_follows else None
    if cause.startswith(NOT_FOUND):
        return "waived", cause, None
    if cause:
        return "cause", cause, figures if follows else None
    return "FAIL", "", None


# the tree of a clock's second port

def clock_ports(sdc_text, model_text):
    """The pin that the model hangs the checks of a clock on two ports on, the other port, and its transition (ps).

    The model marks its check pin as the clock. The model writer times the
    other port's tree from that port at its largest transition, which is
    its max_transition in the model."""
    found = []
    for line in commands(sdc_text):
        if re.match(r"\s*create_clock\b", line):
            ports = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", line)
            if ports:
                names = (ports.group(1) or ports.group(2)).split()
                if len(names) > 1:
                    found.append(names)
    if len(found) != 1 or len(found[0]) != 2:
        raise Failed(f"{TREE_GAP} needs one clock on exactly two ports, and the SDC has {found or 'none'}")
    if not re.search(r'^\s*time_unit\s*:\s*"1ps"', model_text, re.M):
        raise Failed(f"{TREE_GAP} reads the model's transitions in ps, and the model has another time unit")
    marked, limits = [], {}
    for name in found[0]:
        body = re.search(rf'^\s*pin\("{re.escape(name)}"\)\s*\{{(.*?)^\s*(?:timing\s*\(|\}})', model_text, re.M | re.S)
        if not body:
            raise Failed(f"the model has no pin {name}")
        if re.search(r"^\s*clock\s*:\s*true\s*;", body.group(1), re.M):
            marked.append(name)
        limit = re.search(r"^\s*max_transition\s*:\s*([\d.]+)\s*;", body.group(1), re.M)
        if limit:
            limits[name] = float(limit.group(1))
    if len(marked) != 1:
        raise Failed(f"{TREE_GAP} needs one of {found[0]} marked as the model's clock pin, and it marks {marked or 'none'}")
    other = next(name for name in found[0] if name != marked[0])
    if other not in limits:
        raise Failed(f"the model gives no max_transition for {other}")
    return marked[0], other, limits[other]


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Failed(f"{what} is {text!r}, not a number")


def tree_gap(block, model, view, groups, group, kind="tree_group"):
    """The group's worst slack, view less block, that the tree's gap gives, as a function of a shift of the gap.

    The view takes the tree's registers at its check pin's late arrival plus
    the model's arrival for them, where the block has its own. That moves the
    hold of the paths captured there and the setup of the paths launched
    there by the gap, and leaves the others. kind names the block's split of
    the group, with the reconvergence credit (tree_group) or without it
    (uncredited_tree_group), and groups gives the worst slacks to match."""
    tree = [first(results, "tree") for results in (block, model)]
    pin = first(view, "clock_pin")
    gap = (number(tree[0][2], "the block's tree arrival") - number(tree[1][2], "the model's tree arrival")
           - number(pin[3], "the check pin's arrival"))
    rows = [row for row in block if row[0] == kind and row[1] == group]
    if len(rows) != 1 or len(rows[0]) != 7:
        raise Failed(f"the block session gave no {kind} line for {group}")
    direction = rows[0][2]
    if direction not in TREE_CHECKS:
        raise Failed(f"{kind} of {group} has the direction {direction}")
    check = TREE_CHECKS[direction]
    here, elsewhere = rows[0][3:5] if check == "setup" else rows[0][5:7]
    if here == "none":
        raise Failed(f"no {check} path of {group} goes through the tree of {tree[0][1]} ({kind})")
    through = number(here, f"{group}'s {check} through the tree ({kind})")
    worst = number(groups.get(group, ["absent"] * 2)[0 if check == "setup" else 1], f"{group}'s worst {check} ({kind})")
    if elsewhere == "none":
        other = None
        if abs(through - worst) > 0.01:
            raise Failed(f"{group}: the tree's paths ({here} ps) do not make up the group's worst {check} "
                         f"of {worst} ps ({kind})")
    else:
        other = number(elsewhere, f"{group}'s {check} elsewhere ({kind})")
        if abs(min(through, other) - worst) > 0.01:
            raise Failed(f"{group}: the tree's paths ({here} ps) and the others ({elsewhere} ps) "
                         f"do not make up the group's worst {check} of {worst} ps ({kind})")

    def expected(shift=0.0):
        moved = through + gap + shift
        return (moved if other is None else min(moved, other)) - worst
    side = "captured" if direction == "input" else "launched"
    detail = (f"{tree[0][1]} tree {float(tree[0][2]):.2f} ps in the block, {float(tree[1][2]):.2f} ps as the model "
              f"times it, check pin {pin[1]} {float(pin[3]):.2f} ps in the view, gap {gap:+.2f} ps; block {check} "
              f"{side} through the tree {here} ps, elsewhere {elsewhere} ps")
    return expected, detail


def views(args):
    handoff, work = Path(args.handoff).resolve(), Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    figures = arrivals(handoff)
    known = known_differences(args.known)
    explained = []
    session = Session(args.tool, args.script, work / "logs")
    # the paths of this run only
    (session.logs / f"{args.name}_differences.log").write_text("")
    wrapper_file = work / f"{TOP}_view_top.v"
    count = wrapper(handoff / f"{TOP}.v", wrapper_file, f"{TOP}_view_top")
    groups = " ".join(f"{name} {{{pattern}}} {direction}" for name, pattern, direction in PORT_GROUPS)
    rows, failures, logs_for = [], [], {}
    extra = []

    # groups whose record follows the tree's gap, measured at every corner of their mode
    tree_groups = {}
    for (name, mode, check), entries in known.items():
        if any(isinstance(value, Figure) for entry in entries for value in entry[:2]):
            if name not in {group for group, _, _ in PORT_GROUPS}:
                raise Failed(f"the record names {TREE_GAP} for {name}, which is no port group")
            tree_groups.setdefault(mode, set()).add(name)
    measured, measured_bare, gap_notes, by_figure = {}, {}, [], []

    for mode in MODES:
        for corner in CORNERS:
            label = f"{mode}_{corner}"
            libraries = " ".join(kit_libraries(args.kit, corner, args.bank_lib))
            sdc = handoff / sdc_name(mode, corner)
            model = handoff / f"{TOP}_{mode}_{corner}.lib"
            for needed in (sdc, model, handoff / f"{TOP}_{corner}.spef"):
                if not needed.is_file():
                    raise Failed(f"missing {needed}")
            text = sdc.read_text()
            design = {"HANDOFF_TOP": TOP, "HANDOFF_NETLIST": handoff / f"{TOP}.v",
                      "HANDOFF_SPEF": handoff / f"{TOP}_{corner}.spef", "HANDOFF_LIBS": libraries}
            view = {"HANDOFF_ROLE": "view", "HANDOFF_TOP": TOP, "HANDOFF_LIBS": libraries, "HANDOFF_VIEW_LIB": model,
                    "HANDOFF_WRAPPER": wrapper_file, "HANDOFF_WRAPPER_TOP": f"{TOP}_view_top", "HANDOFF_PORT_GROUPS": groups}
            tree = {}
            if mode in tree_groups:
                check_pin, tree_port, transition = clock_ports(text, model.read_text())
                tree = {"HANDOFF_TREE_PORT": tree_port, "HANDOFF_TREE_GROUPS": " ".join(sorted(tree_groups[mode]))}
                view["HANDOFF_CLOCK_PIN"] = f"u_block/{check_pin}"

                # The tree as the model writer times it: the SDC without its
                # driving cells, as the model was written, and the second port
                # at its largest transition.
                if re.search(r"\S.*set_driving_cell|set_driving_cell.*;", text):
                    raise Failed(f"a set_driving_cell in {sdc} is not on a line of its own")
                model_clock = work / f"model_clock_{label}.sdc"
                model_clock.write_text("".join(line + "\n" for line in text.splitlines()
                                               if not line.lstrip().startswith("set_driving_cell"))
                                       + f"set_input_transition {transition / time_unit_scale(text):.6f} "
                                         f"[get_ports {{{tree_port}}}]\n")
                model_tree, _ = session.checked(f"{args.name}_tree_{label}", {
                    **design, "HANDOFF_ROLE": "tree", "HANDOFF_SDC": model_clock, "HANDOFF_TREE_PORT": tree_port}, work)

            block, block_text = session.checked(f"{args.name}_block_{label}", {
                **design, **tree, "HANDOFF_ROLE": "block", "HANDOFF_SDC": sdc, "HANDOFF_PORT_GROUPS": groups}, work)
            constraints, folded = view_constraints(text, mode, corner, figures)
            view_sdc = work / f"view_{label}.sdc"
            view_sdc.write_text(constraints)
            timed, view_text = session.checked(f"{args.name}_view_{label}", {**view, "HANDOFF_SDC": view_sdc}, work)

            block_groups = {row[1]: row[2:4] for row in block if row[0] == "group"}
            uncredited = {row[1]: row[2:4] for row in block if row[0] == "uncredited"}
            view_groups = {row[1]: row[2:4] for row in timed if row[0] == "group"}
            for name in sorted(tree_groups.get(mode, ())):
                if name not in block_groups:
                    raise Failed(f"the block has no group {name} in {mode} at {corner}, so {TREE_GAP} cannot be measured")
                expected, detail = tree_gap(block, model_tree, timed, block_groups, name)
                bare_expected, bare_detail = tree_gap(block, model_tree, timed, uncredited, name,
                                                      "uncredited_tree_group")
                measured[(mode, corner, name)] = {TREE_GAP: expected}
                measured_bare[(mode, corner, name)] = {TREE_GAP: bare_expected}
                gap_notes.append(f"{mode} {corner} {name} {TREE_CHECKS[DIRECTIONS[name]]} {TREE_GAP} "
                                 f"{expected():+.2f} ps ({bare_expected():+.2f} ps without the credit): {detail}; "
                                 f"without the credit {bare_detail.rsplit('; ', 1)[1]}")

            for name, _, _ in PORT_GROUPS:
                if name not in block_groups and name not in view_groups:
                    continue
                here, there = block_groups.get(name, ["absent"] * 2), view_groups.get(name, ["absent"] * 2)
                row = [mode, corner, name]
                verdict = "pass"
                for index, check in enumerate(("setup", "hold")):
                    a, b = here[index], there[index]
                    if a == b == "none":
                        row += ["none", "none", ""]
                        continue
                    try:
                        delta = float(b) - float(a)
                    except ValueError:
                        row += [a, b, "?"]
                        verdict = "FAIL"
                        continue
                    row += [f"{float(a):.1f}", f"{float(b):.1f}", f"{delta:+.1f}"]
                    if abs(delta) > VIEW_TOLERANCE_PS:
                        entries = known.get((name, mode, check), [])
                        figures_here = measured.get((mode, corner, name), {})
                        bare_figures = measured_bare.get((mode, corner, name), {})
                        bare = uncredited.get(name, ["none"] * 2)[index]
                        credit = residual = None
                        if bare not in ("none", "absent"):
                            bare = number(bare, f"the block's {check} of {name} without the credit")
                            credit, residual = float(a) - bare, float(b) - bare
                        way, cause, followed = judge(delta, credit, residual, entries, figures_here, bare_figures)
                        if followed:
                            by_figure.append((mode, corner, name, check, delta, credit, residual, followed))
                            cause = f"{TREE_GAP} {followed[TREE_GAP]():+.1f} ps; {cause}"
                        if way == "FAIL":
                            verdict = "FAIL"
                        elif way == "waived":
                            if verdict in ("pass", "explained"):
                                verdict = "waived"
                            explained.append(f"{mode} {corner} {name} {check} {delta:+.1f} ps, waived: {cause}")
                        else:
                            if verdict == "pass":
                                verdict = "explained"
                            if way == "cause":
                                explained.append(f"{mode} {corner} {name} {check} {delta:+.1f} ps: {cause}")
                            else:
                                credited = (f"{mode} {corner} {name} {check} {delta:+.1f} ps: the block's "
                                            f"reconvergence credit of {credit:.1f} ps")
                                if way == "credit":
                                    explained.append(f"{credited} (block without it {bare:.1f} ps, view {float(b):.1f} ps)")
                                else:
                                    explained.append(f"{credited}, and {residual:+.1f} ps left (block without the "
                                                     f"credit {bare:.1f} ps, view {float(b):.1f} ps): {cause}")
                        with open(session.logs / f"{args.name}_differences.log", "a") as stream:
                            delay = "max" if check == "setup" else "min"
                            stream.write(f"===== {mode} {corner} {name} {check}: block {a} ps, view {b} ps\n"
                                         f"--- block\n{path_text(block_text, name, delay)}\n"
                                         f"--- view\n{path_text(view_text, name, delay)}\n\n")
                rows.append(row + [verdict])
                if verdict == "FAIL":
                    failures.append(f"{mode} {corner} {name}")

            # the view without any driving cell, where the earlier hand-off read its l2_in hold
            if (mode, corner) == ("func", "FF"):
                bare, _ = view_constraints(text, mode, corner, figures, driver=False)
                bare_sdc = work / f"view_{label}_no_driver.sdc"
                bare_sdc.write_text(bare)
                timed, bare_text = session.checked(f"{args.name}_view_{label}_no_driver", {**view, "HANDOFF_SDC": bare_sdc}, work)
                hold = {row[1]: row[3] for row in timed if row[0] == "group"}.get("l2_in", "absent")
                extra.append([mode, corner, "l2_in_no_driver", "", "", "", block_groups.get("l2_in", ["", "absent"])[1], hold,
                              "", "info"])
                with open(session.logs / f"{args.name}_l2_in_hold_no_driver.log", "w") as stream:
                    stream.write(f"--- block, hand-off SDC\n{path_text(block_text, 'l2_in', 'min')}\n"
                                 f"--- view with driving cells\n{path_text(view_text, 'l2_in', 'min')}\n"
                                 f"--- view without driving cells\n{path_text(bare_text, 'l2_in', 'min')}\n")

    header = ["mode", "corner", "group", "block_setup_ps", "view_setup_ps", "setup_difference_ps",
              "block_hold_ps", "view_hold_ps", "hold_difference_ps", "verdict"]
    table = Path(args.table)
    with open(table, "w") as stream:
        stream.write(f"# generated by scripts/handoff_timing.py views from {handoff}\n")
        csv.writer(stream, delimiter="\t", lineterminator="\n").writerows([header, *rows, *extra])
    print(f"{args.name}: views against the block, {count} wrapper ports, sessions {session.seconds:.0f} s")
    print("\t".join(header))
    for row in rows + extra:
        print("\t".join(row))
    print(f"table {table}; worst paths in {session.logs}")
    for line in gap_notes:
        print(f"measured: {line}")
    for line in explained:
        print(f"{'waived' if ', waived: ' in line else 'explained'}: {line}")

    # bad case: every difference that the gap explains must be refused with the gap 20 ps off
    if args.bad_cases:
        if not by_figure:
            failures.append(f"bad case {TREE_GAP}_off: no difference follows {TREE_GAP}, so the case cannot be made")
            print(f"bad case {TREE_GAP}_off: cannot be made, no difference follows {TREE_GAP}")
        for mode, corner, name, check, delta, credit, residual, followed in by_figure:
            expected = followed[TREE_GAP]
            way, _, _ = judge(delta, credit, residual, known[(name, mode, check)], measured[(mode, corner, name)],
                              measured_bare[(mode, corner, name)], shift=BAD_GAP_PS)
            case = (f"{mode} {corner} {name} {check} {delta:+.1f} ps with the gap {BAD_GAP_PS:.0f} ps off: "
                    f"{TREE_GAP} {expected(BAD_GAP_PS):+.1f} ps in place of {expected():+.1f}"
                    f"{' (without the credit)' if followed is measured_bare[(mode, corner, name)] else ''}")
            if way != "FAIL":
                failures.append(f"bad case {TREE_GAP}_off was accepted: {case}")
                print(f"bad case {TREE_GAP}_off: NOT refused: {case}")
            else:
                print(f"bad case {TREE_GAP}_off: refused as it should be: {case}")
    if failures:
        print(f"{args.name}: FAIL, {len(failures)} groups beyond {VIEW_TOLERANCE_PS} ps or bad cases accepted: "
              f"{', '.join(failures)}")
        return 1
    waived = sum(", waived: " in line for line in explained)
    print(f"{args.name}: PASS, every group within {VIEW_TOLERANCE_PS} ps or within the bounds of a known cause "
          f"({len(explained) - waived} such differences) or of a pessimistic difference on record whose cause "
          f"is not found ({waived}, waived)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands_ = parser.add_subparsers(dest="command", required=True)
    for name in ("provisional", "timing", "views"):
        sub = commands_.add_parser(name)
        sub.add_argument("--tool", required=True, help="command line of the timing tool, without the script")
        sub.add_argument("--script", required=True)
        sub.add_argument("--kit", required=True, help="folder of the cell Liberty files")
        sub.add_argument("--bank-lib", required=True)
        sub.add_argument("--name", default=TOP)
        if name == "provisional":
            sub.add_argument("--source", required=True, help="hand-off folder that gives the netlist and SPEF")
            sub.add_argument("--signoff", required=True, help="sign-off folder of this database")
            sub.add_argument("--out", required=True)
        else:
            sub.add_argument("--handoff", required=True)
            sub.add_argument("--work", required=True)
        if name == "timing":
            sub.add_argument("--signoff", required=True, help="sign-off folder of this database")
            sub.add_argument("--bad-cases", action="store_true")
        if name == "views":
            sub.add_argument("--table", required=True)
            sub.add_argument("--known", required=True, help="differences beyond the tolerance whose cause is on record")
            sub.add_argument("--bad-cases", action="store_true",
                             help=f"also require the record to refuse the differences that follow {TREE_GAP} "
                                  f"with the gap {BAD_GAP_PS:.0f} ps off")
    args = parser.parse_args()
    try:
        return {"provisional": provisional, "timing": read_alone, "views": views}[args.command](args) or 0
    except Failed as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the late kit release from the installed ASAP7 platform: Liberty with the banned cells marked, and M1 to M4 capacitance raised."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_update_cells import FLAVOURS, banned  # noqa: E402

CORNERS = ["SS", "TT", "FF"]
GROUPS = [("SEQ", "220123.lib"), ("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"),
          ("AO", "211120.lib.gz"), ("OA", "211120.lib.gz")]
LAYERS = ["M1", "M2", "M3", "M4"]
SCALE = 1.1
RULES = "rcx_patterns.rules"

CELL = re.compile(r'^([ \t]*)cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{[^\n]*\n', re.M)
PIN = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
DIRECTION = re.compile(r"\bdirection\s*:\s*(\w+)")
FUNCTION = re.compile(r'(?<![\w])function\s*:\s*"([^"]*)"')
STRENGTH = re.compile(r"x(p?)(\d+)(?:p(\d+))?f?$")


class Failure(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as source:
        return source.read()


def write_text(path, text):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "wt") as target:
        target.write(text)


def cell_bodies(text):
    heads = list(CELL.finditer(text))
    for head, after in zip(heads, heads[1:] + [None]):
        yield head.group(2), text[head.end():after.start() if after else len(text)]


def signature(body):
    """Pin names, directions and output functions of one cell."""
    pins = []
    starts = list(PIN.finditer(body))
    for pin, after in zip(starts, starts[1:] + [None]):
        part = body[pin.end():after.start() if after else len(body)]
        direction = DIRECTION.search(part)
        function = FUNCTION.search(part)
        pins.append((pin.group(1), direction.group(1) if direction else "",
                     " ".join(function.group(1).split()) if function else ""))
    return tuple(sorted(pins))


def strength(cell):
    base = cell.split("_ASAP7_")[0]
    found = STRENGTH.search(base)
    if not found:
        return None
    point, whole, fraction = found.groups()
    return float(f"0.{whole}") if point else float(f"{whole}.{fraction or 0}")


# Liberty
def mark_banned(text, cells):
    """Adds dont_use to each banned cell of one file; returns the text and the cells found."""
    found = []
    pieces, last = [], 0
    for head in CELL.finditer(text):
        if head.group(2) in cells:
            found.append(head.group(2))
            pieces += [text[last:head.end()], f"{head.group(1)}  dont_use : true;\n"]
            last = head.end()
    pieces.append(text[last:])
    return "".join(pieces), found


def replacement_map(libs, flavour):
    """Each banned cell to the weakest allowed cell of its flavour that has the same pins and functions and more drive."""
    outlawed = set(banned(flavour))
    cells = {}
    for path in libs:
        text = read_text(path)
        if not any(cell in text for cell in outlawed):
            continue
        cells.update({name: signature(body) for name, body in cell_bodies(text)})
    chosen = {}
    for cell in banned(flavour):
        if cell not in cells:
            raise Failure(f"{cell} is not in the {flavour} libraries")
        candidates = [(strength(other), other) for other, pins in cells.items()
                      if other not in outlawed and pins == cells[cell] and other.endswith(f"_{FLAVOURS[flavour]}")
                      and strength(other) is not None and strength(other) > strength(cell)]
        if not candidates:
            raise Failure(f"no allowed cell has the function of {cell}")
        chosen[cell] = min(candidates)[1]
    return chosen


def update_liberty(platform, out, summary):
    lib_out = out / "lib"
    lib_out.mkdir(parents=True, exist_ok=True)
    replacements = {}
    for corner in CORNERS:
        for flavour in FLAVOURS:
            libs = [platform / "lib/NLDM" / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{end}" for group, end in GROUPS]
            missing = [str(path) for path in libs if not path.exists()]
            if missing:
                raise Failure(f"missing Liberty: {', '.join(missing)}")
            wanted = set(banned(flavour))
            seen = []
            for path in libs:
                text = read_text(path)
                marked, found = mark_banned(text, wanted)
                if found:
                    write_text(lib_out / path.name, marked)
                    summary.append(f"{path.name}\t{len(found)}\t{' '.join(sorted(found))}")
                else:
                    shutil.copyfile(path, lib_out / path.name)
                seen += found
            absent = wanted - set(seen)
            twice = {cell for cell in seen if seen.count(cell) > 1}
            if absent or twice:
                raise Failure(f"{flavour} {corner}: banned cells not found {sorted(absent)}, found twice {sorted(twice)}")
            if corner == "SS":
                replacements.update(replacement_map(libs, flavour))
    return replacements


# layer RC
def update_set_rc(platform, out, summary):
    text = (platform / "setRC.tcl").read_text()
    scaled = {}

    def scale(line):
        found = re.match(r"(set_layer_rc\s+-layer\s+(M\d+)\b.*-capacitance\s+)(\S+)(.*)$", line)
        if not found or found.group(2) not in LAYERS:
            return line
        layer, value = found.group(2), float(found.group(3))
        scaled[layer] = (value, value * SCALE)
        return f"{found.group(1)}{value * SCALE:.5E}{found.group(4)}"

    lines = [scale(line) for line in text.splitlines()]
    absent = [layer for layer in LAYERS if layer not in scaled]
    if absent:
        raise Failure(f"setRC.tcl sets no capacitance for {', '.join(absent)}")
    header = f"# late kit release: capacitance of {LAYERS[0]} to {LAYERS[-1]} raised by {SCALE - 1:.0%}"
    (out / "setRC.tcl").write_text("\n".join([header] + lines) + "\n")
    for layer in LAYERS:
        before, after = scaled[layer]
        summary.append(f"setRC.tcl\t{layer}\t{before:.5E} -> {after:.5E}")


# extraction rules
def update_rules(platform, out, summary):
    """Scales the coupling and fringe columns of every capacitance table of M1 to M4. The RESOVER tables hold
    resistance against two spacings and stay as they are."""
    metals = [int(layer[1:]) for layer in LAYERS]
    counts = {metal: 0 for metal in metals}
    metal, capacitance = None, False
    lines = []
    for line in read_text(platform / RULES).splitlines():
        header = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        fields = line.split()
        if header:
            metal, capacitance = int(header.group(1)), header.group(2) != "RESOVER"
        elif line.startswith(("END", "DensityModel")):
            metal = None
        elif metal in counts and capacitance and len(fields) == 4 and re.fullmatch(r"[\d.eE+-]+", "".join(fields)):
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * SCALE:.6g} {float(fringe) * SCALE:.6g} {resistance}"
            counts[metal] += 1
        lines.append(line)
    absent = [f"Metal {metal}" for metal, count in counts.items() if not count]
    if absent:
        raise Failure(f"{RULES} has no capacitance table for {', '.join(absent)}")
    (out / RULES).write_text("\n".join(lines) + "\n")
    for metal, count in counts.items():
        summary.append(f"{RULES}\tMetal {metal}\t{count} entries scaled")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default="build/kit_update", type=Path)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")))
    args = parser.parse_args()

    out = args.out.resolve()
    repository = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True).stdout.strip()
    if repository and out.is_relative_to(Path(repository).resolve()):
        sys.exit(f"kit update FAIL: {out} lies inside the repository")
    out.mkdir(parents=True, exist_ok=True)

    summary = ["liberty\tbanned\tcells"]
    try:
        replacements = update_liberty(args.platform, out, summary)
        summary.append("")
        update_set_rc(args.platform, out, summary)
        update_rules(args.platform, out, summary)
    except (Failure, OSError) as error:
        print(f"kit update FAIL: {error}")
        sys.exit(1)

    summary.append("")
    summary.append("banned\treplacement")
    summary += [f"{cell}\t{other}" for cell, other in sorted(replacements.items())]
    (out / "replacements.tsv").write_text("".join(f"{cell}\t{other}\n" for cell, other in sorted(replacements.items())))
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()

"""Tests of the readers behind the hand-off: sign-off's reference registers and the record of view differences."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import handoff_timing  # noqa: E402
import signoff_references  # noqa: E402

LINE = ("set_input_delay 0.000000 -clock [get_clocks {{{clock}}}] -min -add_delay "
        "-reference_pin [get_pins {{{pin}}}] [get_ports {{{port}}}]\n")


def effective(tmp_path, lines):
    path = tmp_path / "effective.sdc"
    path.write_text("create_clock -name clk -period 1.0 [get_ports {clk}]\n" + "".join(lines))
    return path


def test_references_one_pin_per_clock(tmp_path):
    path = effective(tmp_path, [LINE.format(clock="clk", pin="a/CLK", port="x"),
                                LINE.format(clock="clk", pin="a/CLK", port="y"),
                                LINE.format(clock="fab_clk", pin="b/CLK", port="z")])
    assert signoff_references.references(path) == {"clk": "a/CLK", "fab_clk": "b/CLK"}


def test_references_refuse_two_pins_for_a_clock(tmp_path):
    path = effective(tmp_path, [LINE.format(clock="clk", pin="a/CLK", port="x"),
                                LINE.format(clock="clk", pin="c/CLK", port="y")])
    with pytest.raises(ValueError, match="counts from a/CLK and from c/CLK"):
        signoff_references.references(path)


def test_references_refuse_a_file_without_any(tmp_path):
    with pytest.raises(ValueError, match="no port delay counts from a reference pin"):
        signoff_references.references(effective(tmp_path, []))


def test_references_refuse_a_missing_signoff_run(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "signoff_references.py"),
                             "--signoff", str(tmp_path / "none"), "--modes", "func", "--corners", "SS",
                             "--out", str(tmp_path / "out.tsv")], capture_output=True, text=True)
    assert result.returncode == 1 and "sign-off of this database must run first" in result.stdout
    assert not (tmp_path / "out.tsv").exists()


def known(tmp_path, rows):
    path = tmp_path / "known.tsv"
    path.write_text("group\tmode\tcheck\tlowest_ps\thighest_ps\tcause\n" + "".join("\t".join(row) + "\n" for row in rows))
    return path


def test_known_differences_keep_every_cause_of_a_group(tmp_path):
    found = handoff_timing.known_differences(known(tmp_path, [
        ("scan_in", "shift", "hold", "0.0", "6.0", "lumped pin"),
        ("scan_in", "shift", "hold", "-30.0", "-8.0", "one clock on two ports")]))
    assert [cause for _, _, cause in found[("scan_in", "shift", "hold")]] == ["lumped pin", "one clock on two ports"]


def test_known_differences_refuse_an_optimistic_waiver(tmp_path):
    with pytest.raises(handoff_timing.Failed, match="may only make the view pessimistic"):
        handoff_timing.known_differences(known(tmp_path, [
            ("res_in", "func", "hold", "-10.0", "1.0", "cause not found: measured only")]))


def test_committed_record_reads():
    found = handoff_timing.known_differences(os.path.join(ROOT, "flow", "handoff_view_differences.tsv"))
    assert all(highest <= 0.0 for entries in found.values() for _, highest, cause in entries
               if cause.startswith(handoff_timing.NOT_FOUND))

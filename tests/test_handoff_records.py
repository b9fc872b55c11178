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


@pytest.mark.parametrize("group, check", [("l2_in", "setup"), ("l2_out", "hold"), ("scan_out", "hold")])
def test_known_differences_keep_the_tree_gap_to_the_late_side(tmp_path, group, check):
    with pytest.raises(handoff_timing.Failed, match="late side of the tree only"):
        handoff_timing.known_differences(known(tmp_path, [
            (group, "shift", check, "tree_gap-2.0", "tree_gap+2.0", "gap")]))


@pytest.mark.parametrize("lowest", ["tree_gapp-2.0", "tree_gap+-2.0", "gap-2.0"])
def test_known_differences_refuse_a_malformed_figure(tmp_path, lowest):
    with pytest.raises(handoff_timing.Failed, match="cannot read the line"):
        handoff_timing.known_differences(known(tmp_path, [("l2_out", "shift", "setup", lowest, "tree_gap+2.0", "gap")]))


def test_known_differences_refuse_a_waiver_on_the_figure(tmp_path):
    with pytest.raises(handoff_timing.Failed, match="may only make the view pessimistic"):
        handoff_timing.known_differences(known(tmp_path, [
            ("l2_in", "shift", "hold", "tree_gap-2.0", "-1.0", "cause not found: measured only")]))


# A block whose fab_clk tree the view takes 34.51 ps late, as on the 1 GHz grade at SS.
MODEL = [["tree", "fab_clk", "384.580", "1108"]]
VIEW = [["clock_pin", "u_block/clk", "15.000", "19.280"]]


def block(*splits):
    return [["tree", "fab_clk", "369.350", "1108"], *splits]


def test_tree_gap_moves_the_setup_of_an_output_group():
    rows = block(["tree_group", "l2_out", "output", "6267.087", "none", "73.900", "none"])
    expected, _ = handoff_timing.tree_gap(rows, MODEL, VIEW, {"l2_out": ["6267.087", "73.900"]}, "l2_out")
    assert expected() == pytest.approx(-34.51)
    assert expected(20.0) == pytest.approx(-14.51)


def test_tree_gap_moves_only_the_paths_through_the_tree():
    rows = block(["tree_group", "scan_in", "input", "6279.0", "6300.0", "85.0", "60.0"])
    expected, _ = handoff_timing.tree_gap(rows, MODEL, VIEW, {"scan_in": ["6279.0", "60.0"]}, "scan_in")
    assert expected() == pytest.approx(85.0 - 34.51 - 60.0)
    assert expected(20.0) == 0.0


def test_tree_gap_follows_the_block_without_its_credit():
    rows = block(["tree_group", "l2_out", "output", "6484.540", "none", "42.1", "none"],
                 ["uncredited_tree_group", "l2_out", "output", "6472.887", "none", "30.4", "none"])
    figures = {handoff_timing.TREE_GAP: handoff_timing.tree_gap(
        rows, MODEL, VIEW, {"l2_out": ["6484.540", "42.1"]}, "l2_out")[0]}
    bare = {handoff_timing.TREE_GAP: handoff_timing.tree_gap(
        rows, MODEL, VIEW, {"l2_out": ["6472.887", "30.4"]}, "l2_out", "uncredited_tree_group")[0]}
    entries = [(handoff_timing.Figure("tree_gap", -2.0), handoff_timing.Figure("tree_gap", 2.0), "gap")]
    credit, residual = 6484.540 - 6472.887, 6438.4 - 6472.887
    way, cause, followed = handoff_timing.judge(6438.4 - 6484.540, credit, residual, entries, figures, bare)
    assert (way, cause, followed) == ("credit and cause", "gap", bare)
    way, _, _ = handoff_timing.judge(6438.4 - 6484.540, credit, residual, entries, figures, bare, shift=20.0)
    assert way == "FAIL"


@pytest.mark.parametrize("rows, message", [
    (block(["tree_group", "l2_in", "input", "6330.5", "none", "36.087", "none"],
           ["tree", "fab_clk", "1.0", "1"]), "expected one tree line"),
    (block(["tree_group", "l2_in", "input", "6330.5", "none", "nan?", "none"]), "not a number"),
    (block(["tree_group", "l2_in", "input", "6330.5", "none", "none", "36.087"]), "no hold path of l2_in"),
    (block(["tree_group", "l2_in", "input", "6330.5", "none", "40.0", "none"]), "do not make up"),
    (block(["tree_group", "l2_in", "inout", "6330.5", "none", "36.087", "none"]), "direction inout"),
    (block(["tree_group", "l2_in", "6330.5", "none", "36.087", "none"]), "no tree_group line"),
    (block(), "no tree_group line"),
])
def test_tree_gap_fails_where_it_cannot_be_computed(rows, message):
    with pytest.raises(handoff_timing.Failed, match=message):
        handoff_timing.tree_gap(rows, MODEL, VIEW, {"l2_in": ["6330.5", "36.087"]}, "l2_in")


def test_tree_gap_fails_without_the_group_worst():
    rows = block(["tree_group", "l2_in", "input", "6330.5", "none", "36.087", "none"])
    with pytest.raises(handoff_timing.Failed, match="not a number"):
        handoff_timing.tree_gap(rows, MODEL, VIEW, {}, "l2_in")

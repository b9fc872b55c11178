Run m1: the guard band as a metal-only ECO on the 1 GHz base
============================================================

Release 1.6 takes the guard band (Apatite-HiZ interface, Guard-band
footprints) into the routed database of the 1 GHz base (run b1) through its
spare cells, with ``make grade-eco`` and the sign-off of
``signoff/apatite_hiz_1ghz_eco.toml``. The RTL change (commit a13390c) was
written after the base had been built and signed off: a footprint whose
registered ``ras_y`` is 24 or more reaches the lanes with ALWAYS and depth
writes off.

The patch
---------

Synthesis of the new RTL at the grade's settings (63,424 cells) was
simulated against the base's final netlist on 1,024 patterns
(``scripts/eco_patch.py``). The spare cells of the base were first taken out
of its netlist, since a free spare is no part of its function; without that
the 56 spare flops read as removed registers and the stage stopped. The
script found exactly the registers that the change touches, the function and
writes-off bits of the R stage in each lane::

    eco patch: 16 changed registers, 0 inputs by a selecting gate, 16 by cones of 5 gates and 0 inverters, 0 new registers

The five gates are NAND2s: one computes the guard band's complement from two
copies of ``d_y[4]`` and ``d_y[3]``, and four combine it with the function
and writes-off registers, each shared by the four lanes.

Mapping onto spares
-------------------

``scripts/spare_map.py`` put each NAND2 on the nearest free spare NAND2x1,
four in the bound unit's clusters and one in the input stage's, all within
21.2 um of the mean of their pins. The first map buffered a patch net only
where a load lay more than 80 um from its driver. The writes-off net, a
NAND2x1 in the north centre driving the four lanes' ``r_write_off`` across
140 um, escaped that rule, and sign-off's ``electrical`` failed on it::

    fail slew/func/SS: 4 pins over; worst g_lane[3].u_lane.r_write_off$_DFF_P_/D 0.3306 ns (at most 0.32)

Every other check that had finished passed, ``frozen`` (with
``base_layers``), ``slack`` and ``equiv`` among them. The rule now follows
the net's span: a patch net that spans more than 80 um is first driven by
the nearest spare BUFx4 beside its spare gate, and its loads are then split,
the far half behind a spare buffer at its centre, until every net spans
80 um or less (commit 17b4456). The second map used 14 spares::

    spare map: 5 patch gates on 14 spares (BUFx2_ASAP7_75t_L 1, BUFx4_ASAP7_75t_L 8, NAND2x1_ASAP7_75t_L 5), 16 register inputs moved, 770 spares left free
    eco: 14 spares wired in, 16 register inputs moved, 36 nets touched
    eco cells: added 0, removed 0, resized 0, moved 0; spares used 14; nets rerouted 36

No spare flop was used, so the clock trees and the scan chains are the
base's. The router reported no violation.

Equivalence and masks
---------------------

``make grade-eco-equivalence`` proved the ECO's final netlist equal to the
checkout's RTL::

    bad case eco_map_partial: left out: pin spare_input_0_nand2 A u_output._1904_ eco_cell_0
    bad case eco_map_partial, must fail: equivalence: not proved (exit 1)
    equivalence verdict: EQUIVALENT

``make grade-eco-masks`` compared the base's and the ECO's GDS. Every cell
of the top, fill included, stands where it stood, and no cell's own layout
changed. The masks that change are M2 to M7 and the vias V1 to V6 (the via
cells VIA12 to VIA67)::

    cells placed in the top: 822076 in the base, 0 only there, 0 only in the changed layout; cell layouts redrawn: 0; via cells: 1051946 in the base, 501 removed, 643 added

=======  ==============  =======  =====
layer    shapes in base  removed  added
=======  ==============  =======  =====
M2       370,252         189      183
M3       333,680         153      167
M4       142,382         115      140
M5       119,551         141      211
M6       45,452          38       88
M7       15,365          10       39
=======  ==============  =======  =====

M1, M8, M9 and every front-end layer are unchanged.

Sign-off and checks
-------------------

The second map's layout passed every check of sign-off but the record, which
had no row for the ECO yet (``runs/signoff.csv`` gains it in the clean run
of release 1.6)::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for apatite_hiz_1ghz_eco: run once with --record, and commit it
    SIGNOFF FAIL apatite_hiz_1ghz_eco (not signed off): 29 passed; failed: record

Sign-off counts 0 cells added, removed, moved and resized, and 43 nets
routed again, 7 more than the stage touched, where the router moved
neighbours. ``make grade-eco-checks`` passed every own check (floorplan,
scan shift with the 56 spare flops apart, four-state reset, SLVT 8.58%,
clock figures with the worst clock pin at 53.0 ps of 60 at SS, banned cells).

============================  ===========================  ===========================
figure                        base (b1)                    ECO (m1)
============================  ===========================  ===========================
setup at SS, TT, FF (ps)      +22.7, +169.9, +222.1        +22.8, +169.1, +222.1
hold at SS, TT, FF (ps)       +20.5, +14.6, +8.2           +20.5, +14.9, +8.2
power (mW), IR drop           95.08, 1.04%                 95.08, 1.04%
port-register skew            18.6 ps                      18.6 ps
worst clock pin at SS         53.0 ps                      53.0 ps
bank lead at SS               27.6 to 72.8 ps              27.5 to 72.9 ps
spares used                   0 of 896                     14: 5 NAND2x1, 8 BUFx4, 1 BUFx2
============================  ===========================  ===========================

Not run on m1: the hand-off timing and view checks, the power by cause and
the merge loop's report, which follow in the clean run.

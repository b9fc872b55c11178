Runs s1 and b1: the 1 GHz base with spare cells and a clock slew limit
======================================================================

Release 1.6 builds the 1 GHz grade's base again from release 1.5's RTL, read
from history (commit d973008), with 56 clusters of spare cells and a 60 ps
clock-path slew limit in the grade's SDC of each mode (plan, Spare cells and
Clock-path slew). Trial s1 ran in a scratch folder to find what the spares
and the limit break; run b1 is the base in ``build/apatite_hiz_1ghz``
(``make grade-final GRADE_RUN=b1``, then the whole sign-off and ``make
grade-checks``), at commit 5cd43c2's flow with the floorplan check of
d81fa52.

Trial s1: spares
----------------

The spare stage placed 896 cells in 56 clusters with at most 18.4 um of
legalization, and the timing before setup repair at placement stayed as it
was without spares (-88.6 ps on ``clk``, +4.2 ps on ``fab_clk``). Three
faults came out of sign-off's runs on the trial's routed layout
(``--only`` runs of the checks named):

- ``structure``, ``equiv`` and ``rtl`` stopped at the netlist reader: each
  cluster's tie cell and its tie net had one name
  (``Cannot add cell \spare_bound_0_low because a signal with the same name
  was already created``). The net is now ``<cluster>_tied_low``.
- ``electrical`` failed slew at five L2 clock-gate enable pins, 408 ps at SS
  against 320 ps (``u_l2_pipe.g_group[5].u_gate1.u_icg/SE``). These are
  loads of the scan enable tree, which case analysis holds in both modes, so
  repair never looks at it. The tree is built by bands of 24 enable pins
  (``flow/scan_stitch.tcl``), and where a band is sparse a leaf gathers
  pins from several: this leaf spanned 118 x 125 um. Sizing its buffer up to
  BUFx10 left 394 ps, since the wire and not the driver sets the edge. So
  the grade's global route now gives the far half of such a leaf's loads a
  buffer at their centre, until every load is under 280 ps with global
  route's wires (``SCAN_ENABLE_SLEW``): three leaves split, worst 243.9 ps,
  and ``electrical`` passed. The 875 MHz databases pass with their trees and
  do not take the setting.
- The floorplan check counted the 56 spare flops as flops missing from the
  chains (``16395 of 16451 scan flops on the chains``). It now counts them
  apart, as the scan check does.

With the spares only (trial s1) ``structure``, ``equiv``, ``rtl`` (41 of
51,737 points by random cycles), ``placement``, ``clocks`` and, after the
split, ``electrical`` passed. The first metal-only ECO trial on that layout
wired 12 spares and routed 32 nets again with 0 router violations, and
``frozen`` with ``base_layers`` passed on it.

The slew limit
--------------

On release 1.5's grade layout (run g3) the limit would have failed at 37 pins
at SS, 32 on ``clk`` and 5 on ``fab_clk``, up to 74.6 ps. The clock step now
aims at 85% of the limit (plan, Clock-path slew). On g3's placement that
gave, with sign-off's extraction:

=======  ==================  ====================  ===============
corner   ``clk`` before,     ``fab_clk`` before,   pins over 60 ps
         after (ps)          after (ps)            before, after
=======  ==================  ====================  ===============
SS       73.9, 53.5          74.6, 46.2            37, 0
TT       66.0, 43.3          67.4, 37.7            10, 0
FF       64.2, 39.8          65.4, 36.2            5, 0
=======  ==================  ====================  ===============

Setting the SDC limit alone left the bank feeds and the long fabric root net
at 59.9 ps after routing, 7 ps above the placement estimate, which is why
the aim has a margin. ``repair_clock_nets -max_wire_length 20`` was also
tried: it buffered 372 clock nets and took skew to 478 ps, and was dropped.

Run b1
------

The base placed 80,261 cells (896 spares), with 63,484 synthesized, on
11,476 um2 of standard cells. Sign-off (``signoff run
signoff/apatite_hiz_1ghz.toml``) passed 29 checks and failed one::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  record       16 of 17 items passed
            fail cell_area_um2: 11476, recorded as 11162 (within 223)
    SIGNOFF FAIL apatite_hiz_1ghz (not signed off): 29 passed; failed: record

The record still held release 1.5's grade (run g3); the base's area is 2.8%
larger, 99 um2 of it spares and the rest the clock tree and 1,095 more hold
buffers. The record is renewed by the clean run of release 1.6. ``make
grade-checks`` passed every own check:

    scan shift PASS: 16 chains of 1024 to 1025 flops (16395 of 16395, 56 free spares apart)
    slvt share PASS: 8.58% (6886 SLVT of 80261 standard cells, limit 35%)
    clock slew clk: 18612 network pins, worst 53.0 ps (clkbuf_leaf_3_g_lane_0__u_lane__3169_/A), limit 60.0 ps from the SDC, 0 over
    clock slew fab_clk: 1560 network pins, worst 50.0 ps (clkbuf_leaf_5_u_l2_pipe__0560_/A), limit 60.0 ps from the SDC, 0 over
    12 bank clock pins, offset from the register mean -72.8 to -27.6 ps   (SS)
    banned cells PASS

==========================  ==============================  ==============================
figure                      g3 (release 1.5)                b1 (base)
==========================  ==============================  ==============================
setup at SS, TT, FF (ps)    +13.0, +150.8, +217.2           +22.7, +169.9, +222.1
hold at SS, TT, FF (ps)     +27.9, +16.9, +7.9              +20.5, +14.6, +8.2
worst clock slew at SS      74.6 ps, 37 pins over 60        53.0 ps, 0 over
insertion at SS, ``clk``    342.6 ps                        341.9 ps
port-register skew          22.3 ps                         18.6 ps
bank lead at SS             33.4 to 65.7 ps                 27.6 to 72.8 ps
hold buffers                3,061                           4,156
standard cells, power       24.25 mW                        25.03 mW
spares                      none                            896 cells, 98.8 um2, 1.11 uW
                                                            leakage at TT
IR drop                     0.98%                           1.04%
==========================  ==============================  ==============================

Not run on b1: the hand-off checks and the power by cause, which follow in
the clean run. A wrong command in this session (the floorplan check called
with the base's folder but without the grade's settings) ran the functional
ECO's stages into that folder and overwrote its final DEF while the first
sign-off of b1 was reading it; that sign-off was stopped, the finish stage
was run again, and the sign-off above was started afresh on the restored
layout.

Causes of the hold buffers and setup slack
------------------------------------------

The base carries 1,095 more hold buffers than release 1.5's grade (4,156
against 3,061 in run g3) and meets setup at SS by 9.7 ps more on the same
worst path. The buffers come from the clock tree that aims at 85% of the
slew limit, not from the spare cells. The same tree clocks the input
register later, which gives most of the setup gain together with a faster
data path that we did not trace.

We compared three layouts, each timed from its netlist and the hand-off's
SPEF (OpenROAD's extraction with the late release's rules, which hand-off
timing finds within 1 ps of sign-off):

- g3: the hand-off of run g2, whose final DEF is g3's. It was kept in the
  build folder of the slew trial below and gives sign-off's +13.0 ps setup
  at SS and +7.9 ps hold at FF again.
- the slew trial: g3's placement, with no spares, taken from the tree on
  with the base's tree step and SDC (the trial of The slew limit above). It
  was not signed off. Its SPEF was extracted here by the parasitics step of
  ``flow/handoff.tcl``.
- b1: the hand-off of run b2, whose final DEF is b1's.

``make hold-classes`` runs ``scripts/handoff_hold.tcl`` in each mode at SS
and FF. It writes each endpoint's worst hold path with its start, its launch
and capture clock arrivals and its hold buffers, and reports the setup path
into ``u_input.d_bank[0]``. ``scripts/hold_classes.py`` then counts the
buffers as run h1 did (each endpoint in the scene where its hold slack is
least, each buffer once)::

    make hold-classes HOLD_HANDOFF=<b2's hand-off> HOLD_NAME=b2 KIT_UPDATE=<clean run>/kit_update PNR_THREADS=2
    make hold-classes HOLD_HANDOFF=<g2's hand-off> HOLD_NAME=g2 ...
    make hold-classes HOLD_HANDOFF=<trial's netlist and SPEF> HOLD_NAME=s1 HOLD_COMMITTED_SDC=1 ...

The slew trial has no hand-off SDC, so it was timed with the committed SDCs,
whose port budgets count from a reference register that the session picks.
On b1 and g3 that gives the same counts in every class of the table below,
and on b1 1.7 ps more setup slack on the worst path than sign-off's
reference does.

Hold buffers
~~~~~~~~~~~~

All classes bind at FF. Buffers counted on the worst hold paths, with the
endpoints in parentheses:

=====================================  ============  ============  ============
class                                  g3            slew trial    b1
=====================================  ============  ============  ============
``ras_*`` into the input stage         1,321 (387)   1,635 (387)   1,658 (386)
``l2_in_*`` into the L2 stage 1        363 (258)     480 (306)     459 (269)
register to register, D                617 (514)     930 (714)     975 (655)
register to register, scan input       648 (549)     914 (655)     769 (564)
register to bank input                 3 (2)         29 (18)       149 (74)
other port paths (scan, resets, rest)  41            47            69
counted                                2,993         4,035         4,079
in the netlist                         3,061         4,112         4,156
=====================================  ============  ============  ============

The slew trial already carries 1,051 of the 1,095 extra buffers on g3's own
placement and without spares, so the tree step is the cause. The spares and
the base's new placement add 44 in all: the scan inputs take 145 fewer than
in the trial and the bank inputs 120 more.

The largest share is the input stage. Its registers are the same 386
endpoints in every layout and each takes about one buffer more (3.4 to 4.3).
At FF their clock arrives at 223.8 ps on average (late) against 212.5 ps in
g3, while the reference register that the ``ras_*`` budgets count from
arrives early at 193.1 ps against 192.0 ps. Every ``ras_*`` hold path
therefore has about 10 ps more to fill. The tree with smaller buffers puts
more levels in front of the input stage's clock gate: seven buffers against
five on the way to ``u_input.d_bank[0]``, and eleven against eight in all.

The banks lead less in the base (27.6 ps at SS and 15.4 ps at FF at the
least, against 33.4 and 17.9 ps), and their inputs take 146 more buffers.
The register pairs take 479 more. Their extra buffers moved between units:
the lanes' D inputs take 227 fewer, the output queue's 401 more and the L2
stages' 186 more, following where the new tree's leaves put the capturing
flop later. We did not trace this leaf by leaf.

Setup on the worst path
~~~~~~~~~~~~~~~~~~~~~~~

The worst path at SS runs from ``ras_y[3]`` (g3) and ``ras_y[0]`` (b1) into
``u_input.d_bank[0]``. Each term of its slack, in ps:

======================================  ========  ========  ===============
term                                    g3        b1        effect on slack
======================================  ========  ========  ===============
reference register clock, late          367.5     370.4     -2.9
capture clock at ``d_bank[0]``, early   308.1     317.5     +9.4
port to D pin, after the 451 ps budget  423.9     415.0     +8.9
of which the two hold buffers           52.1      72.2      -20.1
of which the rest                       371.8     342.8     +29.0
setup time (SDFHx1, then SDFHx2)        22.7      28.4      -5.7
slack                                   +13.0     +22.7     +9.7
======================================  ========  ========  ===============

The later capture clock is the same late input-stage tree as above. It gives
9.4 ps of setup, and at FF it costs the ``ras_*`` paths the extra hold delay,
20.1 ps of which sits on this path. The rest of the path is 29.0 ps faster
in b1. It starts from another ``ras_y`` bit through other cells (g3's path
runs through two remapped SLVT gates), which placement and repair chose
differently. The slew trial gives the same direction on g3's placement.
With the session's own reference in all three, the input register's clock
is 59.4 ps ahead of the reference's in g3, 54.9 ps in the trial and 51.1 ps
in b1, and the path meets by +13.0, +31.5 and +24.4 ps.

Not checked, or still open: why the rest of the data path is 29 ps faster
(cell by cell, wire against cell delay); the register-pair buffers leaf by
leaf; the fabric root on its own (the ``l2_in_*`` class changed by 96
buffers, and the fabric tree arrives 2.9 ps ahead of the raster tree at FF
in b1, against 1.1 ps behind it in g3); the slew trial at sign-off, and
its ``l2_in_*`` and scan classes, whose reference pins differ from
sign-off's.

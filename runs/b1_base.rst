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

=======  ==================  ==================  ===============
corner   ``clk`` before,     ``fab_clk`` before,  pins over 60 ps
         after (ps)          after (ps)           before, after
=======  ==================  ==================  ===============
SS       73.9, 53.5          74.6, 46.2           37, 0
TT       66.0, 43.3          67.4, 37.7           10, 0
FF       64.2, 39.8          65.4, 36.2           5, 0
=======  ==================  ==================  ===============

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

Run p4: scan_en tree and setup repair at placement
==================================================

On the same RTL as p3, two changes to the placement moved its slack by up to
90 ps, so the flow now repairs setup after detailed placement and records the
slack before that repair as well.

scan_en tree
------------

Timing-driven global placement had buffered ``scan_en`` into a chain of up to
21 buffers and inverters (1,246 cells), and the stitch then found only a few
loads left on the port. ``scan_en`` is now kept from the placer's repairs
until the stitch, which builds its own tree from where the flops stand: 808
buffers in 4 levels, at most 24 loads each, held by dont_touch afterwards.

Failing paths
-------------

With the scan_en net left alone, global placement came out differently and
clk fell from +39.3 to -48.7 ps. The worst path started at
``g_lane[3].u_lane.s_pick_bank[1]``, whose 128-bit record select was rebuffered
through an ``HB1xp67`` hold buffer with a 296 ps slew. Hold buffers are now
barred from the placement repairs. The next run reached -57.8 ps on the merge
loop of lane 3 (``u_merge.m_bypass`` to ``u_merge.w_record[50]``, 34 cells,
the last select fanning out to 53 loads).

Fix
---

``repair_timing -setup`` after detailed placement, then detailed placement
again. It resized 30,199 cells (23,010 of them to another threshold) and swapped
pins on 122.

Figures
-------

=================  =================  ================
                   before repair      after repair
=================  =================  ================
clk setup WNS      -57.8 ps           +74.5 ps
fab_clk setup WNS  +98.9 ps           +163.6 ps
setup TNS          -8,067.0 ps        0.0 ps
hold WNS           --                 +15.9 ps (ideal clocks)
cells              --                 80,868
cell area          --                 11,558.2 um2
SLVT share         --                 6.0%
=================  =================  ================

The worst clk ends after repair are in the bound unit (``u_bound.r_x_near``,
``s_tmin``, ``r_x_far``, +75 ps); on fab_clk the L2 output pins (+166.6 ps).
The equivalence check of the repaired netlist against the RTL passed.

``p4_placed.png`` shows the floorplan of this run (banks, halos and pins),
drawn by ``make build/apatite_hiz/3_3_place.png``.

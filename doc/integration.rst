=======================
Apatite-HiZ integration
=======================

Apatite-HiZ goes into the top level as one flat hard block of 282.69 x
188.46 um. The top places its abstract, joins its M9 supply straps, abuts the
L2 neighbours on the west and east edges and times the block with one Liberty
model per corner. The block runs on two asynchronous clocks, the raster clock
``clk`` and the fabric clock ``fab_clk``, and the top balances each of them
against the block's insertion delay. The ports and their behaviour are
specified in the interface document (Apatite-HiZ interface), and the reasons
for the floorplan and the budgets are given in the plan (Apatite-HiZ).

Each figure below names the database and run it comes from. Release 1.4
is release 1.3's routed layout with depth writes off taken in by a
functional ECO (the functional-ECO database, run r11), and that layout
taken through the late kit update (the kit ECO database, run e8). Both were
built by ``make signoff`` from a clean checkout of commit 8b7d9b8, which then
wrote the views of both (``make handoff``, after sign-off, since the
hand-off takes its reference registers from it). Figures of release 1.3
(runs r9 and e6, whose frozen and ECO databases these two replace) and of
release 1.2 (runs r5 and e2) are kept where they still hold and this release
did not measure again; the ECOs kept the clock trees, so the clock figures
moved by less than 1 ps. The outline, pins and L2 pin order are release
1.2's.

Changes in release 1.4
======================

For the top, three things changed.

- The DEPTH_FUNC packet's ``ras_z0[3]`` now sets depth writes off (interface
  specification, Packets and Configuration state). Software that sends 0
  there sees release 1.3's behaviour. Before this release the bit was
  ignored, so a driver that fills unused bits must clear it.
- The port timing moved within the budgets, because the ECO routed again
  the nets that it touched and its hold repair buffered every input path
  that the extracted wires left under the flow's 10 ps margin. The table
  gives, for each port group, the largest move of the block's own setup and
  hold slack at any mode and corner, from ``make handoff-views`` (columns
  block setup and hold) of release 1.3 against release 1.4. Every slack
  stays positive, and the budgets of the SDCs are unchanged.
- The scan chains hold 13 more flops and invert differently (see Scan).

.. list-table:: Port timing, release 1.4 less release 1.3 (ps; worst move and where)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Group
     - Functional ECO, setup
     - Functional ECO, hold
     - Kit ECO, setup
     - Kit ECO, hold
   * - ``ras_*`` in
     - -1.3 (shift SS)
     - +9.0 (func SS)
     - -1.3 (func FF)
     - -2.5 (func TT)
   * - ``ras_ready``
     - -7.8 (func TT)
     - -6.8 (func TT)
     - +12.0 (func TT)
     - +12.6 (func TT)
   * - ``res_ready``
     - +0.9
     - +0.8
     - -10.8 (shift SS)
     - +10.8 (func SS)
   * - ``res_*`` out
     - -10.0 (func TT)
     - +7.8 (func FF)
     - +15.1 (func TT)
     - -9.5 (func TT)
   * - ``l2_in_*``
     - -0.4
     - +19.8 (func SS)
     - +1.1
     - +2.2 (func FF)
   * - ``l2_out_*``
     - -6.5 (func FF)
     - +4.0 (func TT)
     - -13.9 (shift FF)
     - -13.5 (shift FF)
   * - ``scan_in``
     - -3.6 (shift SS)
     - +27.1 (func SS)
     - -1.0
     - -3.4 (func FF)
   * - ``scan_out``
     - -4.2 (shift SS)
     - +7.1 (func FF)
     - +35.8 (shift SS)
     - -9.5 (func TT)

A top that timed release 1.3's views with margins to spare needs nothing
new; one that closed hold at a port group within the moves above should time
again with this release's views. The views of the functional-ECO database
replace the frozen ones of release 1.3, and those of the kit ECO database
the ECO ones.

The 875 MHz part (release 1.4's two databases) carries release 1.5's
function, whose RTL, testbench and bench cases are those of release 1.4. The
rasterizer must therefore still send it no footprint with ``ras_y`` of 24 or
more, because its behaviour for such a footprint is undefined. Only the 1 GHz
part (release 1.6) takes the guard band of rows 24 to 31 (Apatite-HiZ
interface, section Guard-band footprints).

The 1 GHz speed grade (release 1.5)
===================================

The grade is a third database for the GPU's faster part: release 1.4's RTL
and function, synthesized and laid out from the start at 1 GHz on the late
kit release (plan, section 1 GHz speed grade). Its views are in
``build/apatite_hiz_1ghz/handoff/``, written and checked as those of the
other two, with the late release's Liberty and extraction rules. The die,
the abstract, the 1,801 pins and the L2 pin order are release 1.2's, so the
grade drops into the same place in the top's floorplan (``make
handoff-release`` compares its views with the record), and the top routes
around it as before.

For the top, these things differ from release 1.4.

- ``clk`` runs at 1 GHz (1.000 ns, 30 ps setup uncertainty). The budgets
  are 451 ps for ``ras_*`` and 403 ps for ``res_*``, the same share of the
  raster period as at 875 MHz, and the L2 budgets and ``fab_clk`` are
  unchanged (Port budgets). The grade's hand-off SDCs carry these figures.
- The trees are new and about 30 ps longer, so the top balances its trees to
  the grade's own figures below, never to release 1.4's.
- The scan chains are stitched anew. They keep 16 chains of 1,024 or 1,025
  flops with one lockup latch and 10 inverting chains, but the order of the
  flops belongs to the grade's netlist, and test patterns are made from it.
- The netlist holds no cell that the late release bans, and every cell's
  timing is the late release's.

.. list-table:: The grade's mean insertion delay, register skew and worst port-register offset (ps), run g2 (run g3 is the same layout)
   :header-rows: 1
   :widths: 16 12 18 18 18

   * - Clock
     - Corner
     - Mean
     - Skew
     - Port registers
   * - ``clk``
     - SS
     - 341.0
     - 39.9
     - 20.0 (limit 50)
   * - ``clk``
     - TT
     - 255.2
     - 33.0
     - 16.0
   * - ``clk``
     - FF
     - 207.1
     - 31.0
     - 13.8
   * - ``fab_clk``
     - SS
     - 342.5
     - 23.9
     - 12.2 (limit 47.6)
   * - ``fab_clk``
     - TT
     - 256.5
     - 18.8
     - 10.4
   * - ``fab_clk``
     - FF
     - 208.2
     - 16.0
     - 9.6

The figures come from ``make check-clocks`` on the grade's final layout with
sign-off's parasitics, one corner per session. The banks lead the register
mean by 33.4 to 65.7 ps at SS. Sign-off gives 94.3 mW at TT on the workload
at 1 ns (standard cells 24.3 mW, banks 34.1 mW of their own Liberty power,
which follows the clock, and the 36 mW that sign-off adds), against 88.2 mW
for release 1.4's kit ECO at 875 MHz.

The 1 GHz part in release 1.6
=============================

Release 1.6 replaces the grade with two databases. The base is release 1.5's
function laid out again at 1 GHz with 896 spare cells in 56 clusters and
clock trees held to a 60 ps slew limit (run b1, views in
``build/apatite_hiz_1ghz/handoff/``). The metal-only ECO takes the guard
band into the base's spares (Apatite-HiZ interface, Guard-band footprints)
and changes the masks M2 to M7 and the vias V1 to V6 only (run m1, views in
``build/apatite_hiz_1ghz_eco/handoff/``). The ECO is the 1 GHz part of
release 1.6; the base's views serve a top that needs the base layers before
the change. Die, abstract, pins and L2 pin order are release 1.2's in both.

For the top, these things differ from release 1.5's grade.

- The rasterizer may send rows 24 to 31 to the ECO's database, and only to
  it.
- The trees are built again, so the top balances to the figures below. The
  ECO keeps every cell of the base in place, so its trees are the base's.
- The scan chains are stitched anew in the base, 16 chains of 1,024 or 1,025
  flops with one lockup latch. The 56 spare flops (``spare_*_flop``) are in
  no chain, with clock, data, scan enable and scan input tied low, and the
  ECO uses none, so test patterns made from the base's netlist serve both.
- Cells named ``spare_*`` have their inputs tied low and their outputs open.
  A later change may wire them in by metal only.

.. list-table:: The base's mean insertion delay, register skew and worst port-register offset (ps), run b1
   :header-rows: 1
   :widths: 16 12 18 18 18

   * - Clock
     - Corner
     - Mean
     - Skew
     - Port registers
   * - ``clk``
     - SS
     - 341.9
     - 35.2
     - 18.2 (limit 50)
   * - ``clk``
     - TT
     - 256.8
     - 30.1
     - 10.7
   * - ``clk``
     - FF
     - 209.0
     - 28.6
     - 9.6
   * - ``fab_clk``
     - SS
     - 339.6
     - 19.5
     - 10.3 (limit 47.6)
   * - ``fab_clk``
     - TT
     - 254.2
     - 17.5
     - 8.8
   * - ``fab_clk``
     - FF
     - 206.1
     - 17.0
     - 8.5

The figures come from ``make check-clocks`` on the base's final layout with
sign-off's parasitics. The worst clock-network pin is 53.0 ps at SS (limit
60 ps), and the banks lead the register mean by 27.6 to 72.8 ps at SS.
Sign-off gives the base 95.08 mW at TT on the workload at 1 ns (standard
cells 25.03 mW).

The two-lane derivative in release 1.7
======================================

The GPU's entry part takes the two-lane derivative, a block of its own with
the same ports, packets and clocks at half the rate, 128 samples per cycle
at 875 MHz (Apatite-HiZ interface, Two-lane derivative). It is laid out on
the late kit release in its own outline (run d6, ``make lanes2-final``),
and ``make lanes2-handoff`` writes its views into
``build/apatite_hiz_2lane/handoff/``: GDS, abstract LEF, netlist, SPEF, the
L2 pin order, and an SDC and a Liberty view for each mode and corner, each
written in a session of its own.

For the top, these things differ from the four-lane block.

- The die is 264.06 x 176.04 um (46,485 um2), the core 2.16 um inside it.
  The pins keep their edges, layers and order: ``ras_*`` with the clocks,
  resets and ``scan_en`` on the north edge on M7, ``res_*`` on the south
  edge on M7, the L2 return in on the west and out on the east on M6, and
  the scan ports low on the west and east edges on M4. The coverage bits of
  tiles t and t + 2 sit above and below lane t, the west half of the block
  for tiles 0 and 2.
- The L2 pin order is release 1.2's bit order, valid first, on every other
  M6 track centred on the bank row. The heights follow the smaller die, and
  the top takes them from ``l2_pin_order.tsv`` in the hand-off folder.
- ``ras_ready`` is low in the cycle after every FOOTPRINT transfer, and a
  result follows its footprint by 7 cycles.
- The registers at the ports are clocked on purpose off the mean: those that
  capture ``ras_*`` and ``l2_in_*`` about 20 ps ahead of it at TT and FF, and
  the L2 stage 2 that drives ``l2_out_*`` up to 24 ps behind it, inside the limits
  of 5% of the period (57.1 and 47.6 ps). The port budgets still count from
  the mean, so the top balances to the mean as for the block, and the views
  carry the offsets.

.. list-table:: The derivative's mean insertion delay, register skew and worst port-register offset (ps), run d6
   :header-rows: 1
   :widths: 16 12 18 18 18

   * - Clock
     - Corner
     - Mean
     - Skew
     - Port registers
   * - ``clk``
     - SS
     - 295.3
     - 59.3
     - 30.6 (limit 57.1)
   * - ``clk``
     - TT
     - 219.2
     - 44.8
     - 21.7
   * - ``clk``
     - FF
     - 176.4
     - 36.6
     - 19.0
   * - ``fab_clk``
     - SS
     - 296.7
     - 74.0
     - 43.1 (limit 47.6)
   * - ``fab_clk``
     - TT
     - 222.5
     - 53.5
     - 30.9
   * - ``fab_clk``
     - FF
     - 180.9
     - 42.1
     - 23.8

The figures come from ``make check-clocks`` on d6's final layout with
sign-off's parasitics. The worst clock-network pin is 59.2 ps at SS (limit
60 ps), and the banks lead the register mean by 29.6 to 95.6 ps at SS.
Sign-off gives the derivative 81.3 mW at TT on the workload. Its worst hold
slack at FF is +5.8 ps in functional mode, at ``ras_cover[64]`` (+3.2 ps in
scan shift at ``l2_in_data[247]``), so a top that times the block flat should
check that port against its own 4 to 6 ps of flat-timing loss.

Outline and pins
================

The die is 282.69 x 188.46 um (53,275.8 um2), the DIEAREA of the final DEF
of both databases, and the core sits 2.16 um inside it on all sides. The abstract
blocks all layers from M1 to M9 over the whole area, so the top routes
around the block and not across it.

The 1,801 signal pins sit on the die edge. The ECO keeps every pin, and
``make handoff`` compares the two abstracts and pin order files.

.. list-table:: Pins by edge (final DEF, both databases)
   :header-rows: 1
   :widths: 10 40 8 42

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - north
     - ``ras_*`` (377 inputs and ``ras_ready``), ``clk``, ``rst_n``,
       ``fab_clk``, ``fab_rst_n`` and ``scan_en``, 383 pins
     - M7
     - ``ras_cover`` bits of lane l above lane l, x 17.2 to 265.1. The other
       ``ras_*`` pins at x 129.6 to 160.3, clocks, resets and ``scan_en`` at
       x 140.9 to 141.8.
   * - south
     - ``res_*`` (279 outputs and ``res_ready``), 280 pins
     - M7
     - ``res_cover`` bits of lane l below lane l, x 17.2 to 265.1. The other
       ``res_*`` pins at x 139.2 to 144.7.
   * - west
     - ``l2_in_valid``, ``l2_in_data[551:0]``
     - M6
     - y 50.192 to 137.488, in the order of the L2 pin order file
   * - west
     - ``scan_in[15:0]``
     - M4
     - ``scan_in[k]`` at y = 6.156 + 2.4 k
   * - east
     - ``l2_out_valid``, ``l2_out_data[551:0]``
     - M6
     - at the heights of their west twins
   * - east
     - ``scan_out[15:0]``
     - M4
     - ``scan_out[k]`` at the height of ``scan_in[k]``

L2 pin order
------------

The L2 return enters on the west edge and leaves on the east edge, and the
neighbours on both sides must see the same bit order. The floorplan stage
writes that order as ``l2_pin_order.tsv`` in the build folder
(``build/apatite_hiz/l2_pin_order.tsv``), and ``make handoff`` copies it
unchanged into the hand-off folder. After a comment line and a header line
(``bit``, ``west_port``, ``east_port``, ``layer``, ``y_um``), it holds one row
per bit, the valid first and then data bits 0 to 551. For example::

    valid	l2_in_valid	l2_out_valid	M6	50.192
    0	l2_in_data[0]	l2_out_data[0]	M6	50.320

Each row gives one height for both ports, because the floorplan places the
east pin at the height of its west twin, bit for bit. The heights rise
from 50.192 um to 137.488 um in steps of 0.128 um, with gaps where the M8
straps cross the corridor. On both databases the floorplan check found all
553 pairs at equal heights and the file in agreement with the layout, and the
hand-off check found all ports that the file names in the abstract.

Clocks
======

In functional mode ``clk`` runs at 875 MHz (1.1428 ns) and ``fab_clk`` at
1.05 GHz (0.9523 ns), asynchronous to each other, and no signal passes
between the two domains. In shift mode one 100 MHz scan clock drives both
clock ports.

The top should treat each clock pin as a sink whose registers sit at the
block's mean insertion delay, so that the block's registers are clocked
together with the top's registers. The port budgets below assume this. The
table gives the mean delay from the clock pin to the register clock pins,
midway between early and late arrival, with a ``BUFx2_ASAP7_75t_R`` driving
the pin.

.. list-table:: Mean insertion delay and register skew (ps), layouts of runs r9 and e6 (run v2)
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Clock
     - Corner
     - Frozen, mean
     - Frozen, skew
     - ECO, mean
     - ECO, skew
   * - ``clk``
     - SS
     - 311.3
     - 34.4
     - 312.2
     - 34.3
   * - ``clk``
     - TT
     - 234.7
     - 30.0
     - 235.3
     - 30.2
   * - ``clk``
     - FF
     - 191.3
     - 29.5
     - 191.8
     - 29.2
   * - ``fab_clk``
     - SS
     - 312.6
     - 17.5
     - 313.4
     - 18.5
   * - ``fab_clk``
     - TT
     - 236.0
     - 11.0
     - 236.5
     - 11.7
   * - ``fab_clk``
     - FF
     - 192.5
     - 9.4
     - 192.9
     - 9.7

The figures come from ``make check-clocks`` on the layouts of runs r8 and
e5, which runs r9 and e6 repeated exactly, one corner per session, with the hand-off SPEF, which is sign-off's
extraction (run v2). The means equal those of ``arrivals.tsv`` and of
sign-off's own clock figures (``clk`` at SS 311.3 ps frozen).
The top's tree should take its figures from the database whose views it uses.
Two buffers at the fabric root bring ``fab_clk`` to within 5 ps of the raster
tree's insertion, so that in scan shift, where one clock drives both ports,
the two trees arrive together. The registers behind the ports lie within 5% of
the period of the mean arrival (57 ps raster, 48 ps fabric), and the worst of
them is 17.7 ps (frozen) and 17.8 ps (ECO) from the mean, both at SS.

Port budgets
============

The budgets come from the specification's limits. Each one is the delay
outside the block, counted from the mean clock arrival at the block's
registers of the port's clock, with a ``BUFx2_ASAP7_75t_R`` driving each
input and 4 fF on each output. The block's SDC refers each port delay to the
register whose clock arrives nearest that mean, and the hand-off SDCs name
the register that sign-off chose at each mode and corner. For example, a ``ras_*``
input must reach its pin at most 515 ps after the mean ``clk`` arrival at the
block's registers, and the block keeps the remaining 594 ps after the pin.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 12 16 12 12 18

   * - Ports
     - Edge
     - Clock
     - Outside, max (ps)
     - Outside, min (ps)
     - Block's part (ps)
   * - ``ras_*`` inputs, ``ras_ready``
     - north
     - ``clk``
     - 515
     - 0
     - 594
   * - ``res_ready``, ``res_*`` outputs
     - south
     - ``clk``
     - 460
     - 0
     - 649
   * - ``l2_in_*``, ``l2_out_*``
     - west, east
     - ``fab_clk``
     - 475
     - 0
     - about 450
   * - ``scan_in``, ``scan_out`` in functional mode
     - west, east
     - both
     - 100
     - 0
     - no data
   * - all ports in shift mode
     - all
     - scan clock
     - 3,000
     - 0
     -

The block's part is the period less the outside budget and the setup
uncertainty of 3% (plan, section Timing budgets). The resets have no budget.
The block bounds the wire from ``rst_n`` to its synchronizer at 380 ps and
from ``fab_rst_n`` at 317 ps, a third of each period, and leaves their hold
unchecked.

In the 1 GHz grade ``ras_*`` and ``ras_ready`` have 451 ps outside and 519 ps
in the block, ``res_ready`` and ``res_*`` 403 ps outside and 567 ps in the
block, and the ``rst_n`` wire is bounded at 333 ps. The other rows stand.

Timing views against the block
------------------------------

The timing models are written from the hand-off SDC of their mode and
corner with its ``set_driving_cell`` lines dropped, because the model would
otherwise count the ``BUFx2`` into each arc, that of the clock pin included,
and the top would then count its driver a second time. Each mode and corner
is written in a session of its own with that corner's libraries only, so
that the FF views keep the fast corner's short paths.

``make handoff-views`` times each model in a wrapper with the
specification's ``BUFx2_ASAP7_75t_R`` on every input and 4 fF on every
output, with the port budgets counted from the reference pin's arrival as a
figure (``arrivals.tsv``), and sets the result beside the block's netlist and
SPEF under the hand-off SDC. On release 1.2 (run v1) the inputs of
``ras_*`` and ``res_*`` agreed within 1.5 ps in both modes and at every
corner. On this release (run v2) the differences have six causes, five
read from the paths:

.. list-table:: Where the views differ from the block (view less block, ps; runs r5 and e2, and v2 on the layouts of r9 and e6)
   :header-rows: 1
   :widths: 22 18 60

   * - Ports
     - Difference
     - Cause
   * - every output, and ``l2_out_*`` hold in shift mode on the ECO
     - -1 to -35
     - The block's paths share the top of the clock tree with the reference
       pin, and the timer credits back the early-late spread of that shared
       part. A model cannot, so the view is pessimistic by that credit.
   * - ``l2_in_*``, ``scan_in``, ``ras_*`` (hold)
     - up to +3.3, +4.2 and +3.1; +6.7 on single ``ras_cover`` ports
     - A Liberty pin carries its net's whole capacitance, so the driver sees
       no resistive shielding and comes out slower. Input hold reads better
       in the view than in the block, the more so the longer the net
       (``ras_cover[104]``, 13.8 fF: 35.4 ps through the driver in the view,
       28.3 ps in the block).
   * - ``scan_in``, ``scan_out`` in functional mode (setup)
     - -35 to +268
     - The scan pins are bounded by ``set_max_delay -ignore_clock_latency``
       between the clocks, and the model has folded the latency into its arcs.
       The scan pins carry no data in this mode.
   * - ``l2_in_*`` hold, ``l2_out_*`` setup and ``scan_in`` hold, in shift mode
     - down to -35
     - One scan clock drives both clock ports, and the model hangs the L2
       checks and arcs, and those of the chains that start in the L2 stages,
       on ``clk``, while the model writer times the fabric tree from a
       ``fab_clk`` pin at its largest transition. The view takes the fabric
       registers late by a gap that ``make handoff-views`` measures on each
       hand-off: 25.8, 17.6 and 11.9 ps at SS, TT and FF on release 1.4's
       databases, 34.5, 22.9 and 15.5 ps on the 1 GHz grade. The view is
       pessimistic: at FF the shift view reads -3.3 ps of hold at
       ``l2_in_*`` on the frozen database, where the block has +7.9 ps.
   * - ``res_ready`` (hold)
     - -5.5 to -9.1
     - Not found. The model's hold arc carries 8.9 ps (SS) more margin than
       the block's worst path, from the two paths into
       ``u_output.write_pointer[0]`` and ``[2]``; with those paths disabled
       the arc equals the block. The view is pessimistic, and the record
       waives it.

The check passes a group when the view is within 2 ps of the block, or of the
block without its reconvergence credit, or within the bounds that
``flow/handoff_view_differences.tsv`` gives for a recorded cause, alone or
after the credit, or within a waiver, which the record may hold only where
the view is pessimistic. Only the lumped pin makes a view optimistic, so a
top that times hold with the views should keep 4.2 ps at ``scan_in``,
3.3 ps at ``l2_in_*`` and 6.7 ps at ``ras_*``, or time the block flat from
its netlist and SPEF. The smallest input hold of the frozen block is +7.9 ps
at FF on ``l2_in_*`` in shift mode and +9.4 ps in functional mode; the
ECO's is +20.0 ps at FF on ``ras_*`` (run v2).

A view timed without any driver reads +6.5 ps on ``l2_in_*`` at FF, against
+9.4 ps in the block (run v2; +0.6 against +9.3 on release 1.2). The budget
figure counts from the reference pin's arrival with the clock driver in it,
so dropping the drivers changes data and clock alike and not by the same
amount. A top therefore models its real drivers.

Resets
======

``rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each enters a
two-flop synchronizer in its own domain, so the top may drive them from any
source. Each reset must be low across at least 4 rising edges of its
clock, and that clock must run during the reset. Either reset may be asserted
at any time, alone or with the other, and neither domain waits for the
other.

We count the rising edges of a clock after its reset falls as F1, F2 and so
on, and those after it rises as R1, R2 and so on. Where the reset changes
close to an edge, the events below come one edge later.

.. list-table:: Reset sequence
   :header-rows: 1
   :widths: 18 41 41

   * - Event
     - Raster (``rst_n``, ``clk``)
     - Fabric (``fab_rst_n``, ``fab_clk``)
   * - last possible transfer
     - at F2, and a result that transfers there is delivered
     - beats in flight at the fall may be delivered or dropped
   * - port quiet
     - ``ras_ready`` and ``res_valid`` low after F2
     - ``l2_out_valid`` low after F2 until the first delivered beat. The
       sender holds ``l2_in_valid`` low at each edge from the fall through
       R3.
   * - ready again
     - ``ras_ready`` high after R3, first transfer at R4
     - a beat sampled at R4 or later is delivered two cycles later

At power-up the top holds both resets low with both clocks running for at
least 4 edges each and then releases them in any order. At power-up
``ras_ready``, ``res_valid`` and ``l2_out_valid`` are undefined until the
synchronized reset of their domain acts (the second or third rising edge of
their clock), so the neighbours neither send nor take a transfer on those
edges, for example because they are held in reset themselves. The four-state reset
simulation of both final netlists sees ``ras_ready`` rise at the third
``clk`` edge after ``rst_n`` rises. A raster reset drops the packets whose results have not
transferred and leaves the L2 return alone, and a fabric reset leaves the
raster side alone (Apatite-HiZ interface, section Resets).

Scan
====

Full scan covers all 16,395 flops in 16 chains. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 18 12 70

   * - Port
     - Edge
     - Use
   * - ``scan_en``
     - north
     - 0 in functional mode, 1 to shift. It is also the test enable of every
       clock gate, so the top holds it at 0 in functional mode.
   * - ``scan_in[15:0]``
     - west
     - chain inputs
   * - ``scan_out[15:0]``
     - east
     - chain outputs

In shift mode the tester drives one 100 MHz scan clock into ``clk`` and
``fab_clk`` and has 3.0 ns on each port from the mean scan clock arrival.
Chains 4 to 13 and 15 hold 1,025 flops and the others 1,024, so a load
takes 1,025 shifts, about 10.3 us. Chains 4 to 9, 11 to 13 and 15 invert, so
a bit comes out of them as the complement of the bit shifted in (release 1.3
had chains 10, 14 and 15 inverting; each flop of the functional ECO joined a
chain and turned its polarity, since the scan flop has only an inverted
output). A tester takes the count from the scan shift report of the release
it uses. Chain 0 and the head of
chain 1 hold the 1,108 fabric flops, and the one lockup latch
(``scan_lockup_1``) sits in chain 1 where it passes from the fabric flops to
the raster flops. These figures come from the scan shift simulation of both
final netlists (runs r11 and e8). The 13 flops of release 1.4 sit after the
nearest flop of the chain that took them, so a chain's order is release
1.3's with one flop inserted (two in chain 15).

The RTL has no chains. The flow stitches them after the first global
placement, and orders each chain again after the tree, leaf
by leaf in falling order of clock arrival, keeping its flops, the lockup latch
and the synchronizer pairs. The order of the flops in a chain therefore
belongs to one database, and test patterns must be made from the netlist of
the views in use.

Power
=====

The grid inside the block has M1 and M2 rails, M5 straps, M8 straps running
east-west and M9 straps running north-south. The supply pins of the block are
its M9 straps.

.. list-table:: Upper grid (flow settings)
   :header-rows: 1
   :widths: 12 16 16 16 40

   * - Layer
     - Width (um)
     - Spacing in a pair (um)
     - Pitch (um)
     - Placement
   * - M8
     - 0.544
     - 4.856
     - 10.8
     - east-west, first strap centred 2.7 um above the core's south edge,
       inside the block only
   * - M9
     - 1.6
     - 3.8
     - 10.8
     - north-south, first strap centred 2.0 um east of the core's west
       edge, supply pins

The abstract has 26 VDD and 26 VSS straps on M9 (both databases), each 1.6 um wide
and running from y 2.151 to 186.309 um. The VSS straps are centred at x =
4.16 + 10.8 k and the VDD straps at x = 9.56 + 10.8 k um. The top joins all
straps, and a top grid with M9 straps at the same pitch and offsets runs
straight into them.

The static drop inside the block, with ideal supplies on its M9 straps, is
at most 0.95% (6.6 mV) in the functional-ECO database (run r11) and 0.96%
(6.8 mV) in the kit ECO database (run e8). The limit of 2.5% of the supply covers the whole
path from the top's supply to the cells and is shared between the levels, so
the top's grid may lose at most about 1.5% (about 10.8 mV) up to the block's
straps.

Sign-off gives 87.8 mW (functional ECO) and 88.2 mW (kit ECO) at TT on the
bench workload (runs r11 and e8; release 1.3 gave 87.7 and 88.1 mW, release
1.2 91.7 and 92.1 mW). It counts each bank at its own Liberty power (2.50 mW, nearly all
of it the clock pin's energy on each edge) and adds the specification's
3 mW for each SRAM on top, so the banks count 66.0 mW. The standard cells
take 21.8 mW (functional ECO) and 22.2 mW (kit ECO), and a top that budgets
the banks at 3 mW each should take the block at 57.8 and 58.2 mW. The drop above is
therefore taken at about 30 mW more load than the specification asks.

.. list-table:: Workload power by group, mW (``make power-groups``, runs r11 and e8)
   :header-rows: 1
   :widths: 46 18 18

   * - Group
     - Functional ECO
     - Kit ECO
   * - clock tree buffers and clock gates
     - 6.11
     - 6.16
   * - registers, their clock pins included
     - 8.64
     - 8.68
   * - combinational logic
     - 2.65
     - 2.79
   * - hold buffers
     - 0.36
     - 0.37
   * - repair and port buffers
     - 3.98
     - 4.13
   * - ECO gates and other flow cells
     - 0.01
     - 0.01
   * - leakage of all standard cells
     - 0.05
     - 0.05
   * - standard cells
     - 21.80
     - 22.19
   * - banks, own Liberty power
     - 30.00
     - 30.00
   * - banks, the specification's 3 mW each as sign-off adds it
     - 36.00
     - 36.00

Views
=====

The views come from two databases. The functional-ECO database is the
signed-off layout on the installed kit, and ``make handoff`` writes its views
to ``build/apatite_hiz/handoff/``. The kit ECO database takes the late kit
update (plan, section Late kit update) on top of it, and its views go to
``build/apatite_hiz_eco/handoff/``, with the Liberty and SPEF timed and
extracted with the update's Liberty and RC rules. Both ECOs keep the outline,
the pins, the L2 pin order and the clock trees, so the two abstracts and pin
orders agree with each other and with release 1.2's record (``make handoff``
and ``make handoff-release`` compare them), while netlist, GDS, Liberty and
SPEF differ. A top that uses the update's libraries takes the kit ECO views.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - File
     - Content
   * - GDS
     - ``apatite_hiz.gds``
     - the final layout with the kit's cell layouts merged in
   * - abstract
     - ``apatite_hiz.lef``
     - block macro ``apatite_hiz``, signal pins, VDD and VSS on M9, M1 to M9
       blocked
   * - Liberty, functional
     - ``apatite_hiz_func_<corner>.lib``
     - library ``apatite_hiz_func_<corner>``, cell ``apatite_hiz``, at SS, TT
       and FF, clocks ``clk`` and ``fab_clk``, written without driving cells
   * - Liberty, scan shift
     - ``apatite_hiz_shift_<corner>.lib``
     - library ``apatite_hiz_shift_<corner>``, the one scan clock on both
       clock pins and ``scan_en`` high, for timing the scan ports
   * - SDC
     - ``apatite_hiz_<mode>_<corner>.sdc``
     - the block's constraints of that mode, read alone: plain commands, port
       budgets counted from the register clock pin that sign-off's rule picks
       at that corner, the pin's early and late arrival and the register
       mean in a comment, first line naming the rule, database, run and commit
   * - arrivals
     - ``arrivals.tsv``
     - each mode, corner and clock with its reference pin and arrivals (ps)
   * - netlist
     - ``apatite_hiz.v``
     - the final netlist with the scan chains and the twelve banks
   * - SPEF
     - ``apatite_hiz_SS.spef``, ``apatite_hiz_TT.spef``,
       ``apatite_hiz_FF.spef``
     - sign-off's extraction (the kit has one rule set, so the three agree)
   * - pin order
     - ``l2_pin_order.tsv``
     - the L2 pin order described above

A top that times the block flat reads the netlist, the SPEF of the corner
and the SDC of the mode and corner, with the kit's Liberty (the update's for
the ECO database). The SDCs name pins inside the block, so they serve the
block's own timing and not a top's. A top that uses the Liberty views takes
the functional views for functional timing and the shift views for its scan
ports, with its own drivers, and keeps the margins above.

``make handoff`` reads each view back in a fresh session and fails when one
is missing, empty or unread, when a copy differs from its source, when an
SDC names other reference pins than ``arrivals.tsv``, or when a Liberty view
and the abstract disagree on the pins. ``make handoff-timing`` copies each
hand-off folder into an empty folder and times it with the kit's Liberty
alone, with no sign-off command on the path. In run v2 every mode and corner
came within 0.5 ps of sign-off's worst setup and hold on both databases of
this release (run v1: 0.7 ps on release 1.2's).

Estimates from the bank views
=============================

The twelve banks are the ASAP7 platform's ``fakeram_256x128``, whose model
has typical timing only (218 ps clock to output, 50 ps setup and hold) and
serves all corners. What rests on it is an estimate in all views and at
all corners.

- The timing of each path into or out of a bank. The SDCs give the bank
  cells a derate of 10% instead of the 5% of the other cells, and the read
  path from a bank to its read register takes about 240 ps of the 1,143 ps
  cycle.
- The bank clock feed, which is placed ahead of the register mean (21 to 44
  ps at SS in run r9, with the hand-off SPEF; 27 to 60 ps in run r5) to give
  the banks' inputs part of their 50 ps of hold.
- The power and the static drop, which take 3 mW per bank.
- Simulation. The kit's behavioural model ORs each write into the stored
  word, so a top-level simulation of the hand-off netlist should use the
  project's bank model (``tb/fakeram_256x128.sv``).

No port path passes through a bank, since registers sit between the pins and
the banks, so the port timing in the views does not rest on the bank model.
The banks have an abstract only, and they stay empty cells in the GDS.

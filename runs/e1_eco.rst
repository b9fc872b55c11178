Run e1: the late kit update as an ECO
=====================================

The foundry's late release bans the smallest XOR, XNOR, NAND3 and NOR3 cells
in every Vt and the smallest SLVT inverter and buffer, and raises M1 to M4
capacitance by 10%. ``make signoff`` in the clean clone of commit 0afe170
(run r4) built the update with ``scripts/kit_update.py``, took the frozen
routed database through ``flow/eco.tcl`` and signed the result off with
``signoff/apatite_hiz_eco.toml``, whole and with ``--record``.

The update
----------

The script's summary: in each of the nine SIMPLE Liberty files (LVT, RVT,
SLVT at SS, TT and FF) it marks ``NAND3xp33``, ``NOR3xp33``, ``XNOR2xp5`` and
``XOR2xp5`` of its Vt as ``dont_use``, and in each of the three SLVT INVBUF
files ``BUFx2`` and ``INVxp33``. The other 33 files are copied unchanged. The
flow loads no SRAM-flavour library, and no netlist holds such a cell. In the
layer RC, M1 to M4 capacitance goes from 1.0e-10, 0.1845, 0.1540 and 0.1894 to
1.1e-10, 0.2030, 0.1694 and 0.2084. In the extraction rules 160, 244, 304 and
340 coupling and fringe entries of Metal 1 to 4 are scaled by 1.1, and no
resistance changes.

The ECO
-------

The frozen database held 1,962 banned instances, none of them in a clock
tree:

=====================  ==============  ====  ====  ====
banned cell            replacement     RVT   LVT   SLVT
=====================  ==============  ====  ====  ====
``NOR3xp33``           ``NOR3x1``      631   57    77
``XNOR2xp5``           ``XNOR2x1``     139   173   14
``XOR2xp5``            ``XOR2x1``      98    153   15
``NAND3xp33``          ``NAND3x1``     134   104   111
``INVxp33``            ``INVxp67``     -     -     137
``BUFx2``              ``BUFx3``       -     -     119
=====================  ==============  ====  ====  ====

The stage swapped them in place, legalized the 1,962 changed cells with the
other 83,925 locked, and routed 5,972 nets again. The larger gates load their
drivers, and setup at SS fell to -22.1 ps on the stage's own extraction. Repair
on the extracted wires then sized and buffered with allowed cells only, and a
second round legalized 795 cells and routed 3,016 nets. In all the ECO added
598 cells (buffers), removed none, resized 2,149, moved 1,156 and rerouted
9,225 nets (sign-off's count), and left the clock trees alone. The stage
takes about a minute at eight threads.

Slack under the update (sign-off, ps). "Before" is the frozen layout timed
with the update's Liberty and rules (``--only slack`` with the ECO
configuration pointed at the frozen DEF); "after" is run e1.

=================  ========  ========  ========  ========
                   setup,    setup,    hold,     hold,
                   before    after     before    after
=================  ========  ========  ========  ========
SS                 +55.1     +34.5     +30.2     +31.7
TT                 +172.9    +167.7    +18.6     +19.6
FF                 +226.3    +220.9    +8.1      +12.1
=================  ========  ========  ========  ========

The update's RC alone costs about 1 ps of setup. The swaps cost 20 ps at SS
after repair, which aimed at a 20 ps setup margin on the stage's own
extraction (it read +19.8 ps there).

Sign-off lines
--------------

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 99 s
    PASS  size         2 of 2 items passed, 106 s
    PASS  bench        16 of 16 items passed, 108 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  placement    4 of 4 items passed, 387 s
    PASS  frozen       6 of 6 items passed, 413 s
    PASS  grid         7 of 7 items passed, 448 s
    PASS  equiv        6 of 6 items passed, 460 s
    PASS  crossings    3 of 3 items passed, 518 s
    PASS  lvs          7 of 7 items passed, 605 s
    PASS  gatesim      24 of 24 items passed, 727 s
    PASS  parasitics   3 of 3 items passed, 756 s
    PASS  electrical   13 of 13 items passed, 756 s
    PASS  slack        36 of 36 items passed, 763 s
    PASS  corners      17 of 17 items passed, 765 s
    PASS  macros       7 of 7 items passed, 787 s
    PASS  rtl          7 of 7 items passed, 837 s
    PASS  mutants      2 of 2 items passed, 866 s
    PASS  power        4 of 4 items passed, 899 s
    PASS  ir           2 of 2 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 1588 s
    PASS  routing      6 of 6 items passed, 1609 s
    PASS  exceptions   3 of 3 items passed, 2245 s
    PASS  constrained  19 of 19 items passed, 2245 s
    PASS  clocks       13 of 13 items passed, 2246 s
    PASS  sdc          21 of 21 items passed, 2247 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS apatite_hiz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held logic, ports, pins, pin order, outline and the clock trees to
the frozen database. The update's Liberty was read as given at each corner.
Mutant survivors are those of run r4.

Own checks on the ECO layout
----------------------------

Each check first refused its bad case. All passed.

::

    floorplan check: PASS (21 checks)
    scan shift PASS: 16 chains of 1103 to 1104 flops (17658 of 17658), 0 mismatches
    reset x PASS: ras_ready rises at clk edge 3 after rst_n rises (3 or 4 allowed)
    slvt share PASS: 5.33% (4610 SLVT of 86485 standard cells, limit 35%)
    clocks PASS (func and shift at SS, TT and FF, with the update's Liberty)
    banned cells PASS: 86497 netlist instances and 851839 DEF instances, 0 banned

Not checked: sign-off does not read ``dont_use``, so it would time a banned
cell like any other. The ban rests on the project's banned-cell check above.

Hand-off views
--------------

``make handoff`` in the working build folder, on databases equal byte for
byte to those of this run, wrote the views of both databases, read each back
in a fresh session, refused a copy of the frozen abstract with one pin moved,
and compared the two sets:

::

    hand-off views PASS: outline 286.794 x 191.16 um, 1801 signal pins, 553 L2 pin order rows compared

The sessions that write the Liberty views (no driving cells) read these worst
slacks, setup and hold in ps:

==========  ==================  ==================
corner      frozen              ECO
==========  ==================  ==================
SS          +51.7 / +10.8       +19.8 / +16.4
TT          +187.8 / +7.0       +181.4 / +12.4
FF          +237.9 / +3.7       +231.5 / +7.8
==========  ==================  ==================

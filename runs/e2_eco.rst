Run e2: the late kit update on the eight-entry database
=======================================================

``make signoff`` in the clean clone of commit 3ff91f0 (run r5) built the kit
update with ``scripts/kit_update.py``, took the frozen routed database of run
r5 through ``flow/eco.tcl`` and signed the result off with
``signoff/apatite_hiz_eco.toml``, whole and with ``--record``. The update and
the ECO script are those of run e1; only the database under them is new.

The ECO
-------

The frozen database held 1,591 banned instances (1,962 in run r4, where the
lanes were larger), none of them in a clock tree:

=====================  ==============  ====  ====  ====
banned cell            replacement     RVT   LVT   SLVT
=====================  ==============  ====  ====  ====
``NOR3xp33``           ``NOR3x1``      195   55    74
``XNOR2xp5``           ``XNOR2x1``     180   135   9
``XOR2xp5``            ``XOR2x1``      135   159   13
``NAND3xp33``          ``NAND3x1``     136   159   197
``INVxp33``            ``INVxp67``     -     -     87
``BUFx2``              ``BUFx3``       -     -     57
=====================  ==============  ====  ====  ====

The stage's own extraction read setup at SS +47.1 ps on the frozen layout
under the update, -49.1 ps after the swaps and +18.3 ps after repair. In all
the ECO added 617 cells (buffers), removed none, resized 1,805, moved 927 and
rerouted 8,027 nets (sign-off's count), and left the clock trees alone. The
goal of at most 4,000 added cells is about 5% of the 79,096 placed cells of
run r5.

Sign-off lines
--------------

::

    signoff 1.6d: apatite_hiz_eco (block, asap7); logs in /var/cache/apatite_hiz/clean_build_r5/signoff/apatite_hiz_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 98 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  structure    7 of 7 items passed, 114 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  frozen       6 of 6 items passed, 335 s
    PASS  parasitics   3 of 3 items passed, 389 s
    PASS  electrical   13 of 13 items passed, 392 s
    PASS  grid         7 of 7 items passed, 392 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  slack        36 of 36 items passed, 404 s
    PASS  corners      17 of 17 items passed, 413 s
    PASS  placement    4 of 4 items passed, 414 s
    PASS  macros       7 of 7 items passed, 436 s
    PASS  crossings    3 of 3 items passed, 437 s
    PASS  gatesim      24 of 24 items passed, 506 s
    PASS  lvs          7 of 7 items passed, 512 s
    PASS  rtl          7 of 7 items passed, 619 s
    PASS  power        4 of 4 items passed, 624 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  mutants      2 of 2 items passed, 1038 s
    PASS  routing      6 of 6 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1273 s
    PASS  exceptions   3 of 3 items passed, 1364 s
    PASS  clocks       13 of 13 items passed, 1365 s
    PASS  constrained  19 of 19 items passed, 1365 s
    PASS  sdc          21 of 21 items passed, 1367 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS apatite_hiz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held logic, ports, pins, pin order, outline and the clock trees to
the frozen database of run r5.

Own checks on the ECO layout
----------------------------

Each check first refused its bad case. All passed.

::

    floorplan check: PASS (21 checks)
    scan shift PASS: 16 chains of 1023 to 1024 flops (16382 of 16382), 0 mismatches
    reset x PASS: ras_ready rises at clk edge 3 after rst_n rises (3 or 4 allowed)
    slvt share PASS: 5.41% (4312 SLVT of 79713 standard cells, limit 35%)
    clocks PASS (func and shift at SS, TT and FF, with the update's Liberty)
    banned cells PASS: 79725 netlist instances and 826686 DEF instances, 0 banned

Not checked: sign-off does not read ``dont_use``, so it would time a banned
cell like any other. The ban rests on the project's banned-cell check above.
We tried this again with sign-off 1.6d: the ECO configuration pointed at the
frozen layout of run r5, which holds 1,591 banned cells, passes ``size``,
``structure``, ``placement`` and ``electrical`` (``--only``, run
``dont_use_probe``), and none of them names a banned cell.

Before and after
----------------

=========================  ============  ============
figure                     e1            e2
=========================  ============  ============
banned cells swapped       1,962         1,591
cells added                598           617
cells resized              2,149         1,805
nets rerouted              9,225         8,027
placed cells               86,485        79,713
cell area                  12,353 um2    11,339 um2
setup, SS                  +34.5 ps      +33.2 ps
hold, SS                   +31.7 ps      +30.2 ps
hold, TT                   +19.6 ps      +19.8 ps
hold, FF                   +12.1 ps      +11.8 ps
power, TT workload         93.4 mW       92.1 mW
IR drop                    0.86%         0.96%
=========================  ============  ============

Hand-off views
--------------

``make handoff`` in the working build folder, on databases equal byte for
byte to those of runs r5 and e2, wrote the views of both databases, read each
back in a fresh session, refused a copy of the frozen abstract with one pin
moved, and compared the two sets:

::

    hand-off views PASS: outline 282.69 x 188.46 um, 1801 signal pins, 553 L2 pin order rows compared

The first attempt stopped in the bad case: it found the pin to move by the
old die's coordinates, which now belong to ``l2_in_data[13]``, so the compare
refused the copy but named another pin. The rule now moves the first
rectangle of ``l2_in_data[0]`` wherever it lies.

The sessions that write the Liberty views (no driving cells) read these worst
slacks, setup and hold in ps:

==========  ==================  ==================
corner      frozen              ECO
==========  ==================  ==================
SS          +53.6 / -0.3        +18.3 / +22.7
TT          +197.2 / 0.0        +197.0 / +14.1
FF          +230.6 / -4.2       +230.4 / +5.9
==========  ==================  ==================

Without a driver the frozen view's worst hold path runs from
``l2_in_data[225]`` straight into its stage-1 register, and it misses by
4.2 ps at FF with an ideal edge at the mean clock arrival. Sign-off, with the
specification's ``BUFx2`` driver, gives that path +9.3 ps. The top's own
driver and wire stand in the way of such a miss, and the integration notes
say what the top must allow for.

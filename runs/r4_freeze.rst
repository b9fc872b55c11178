Run r4: the frozen database again
=================================

The database was frozen again after the hold work of run h1 and the fix of
the scan reorder. ``make signoff`` ran once in a clean clone of commit
0afe170 with an empty build folder, 8 threads. It built the layout from the
RTL of commit f2b367e (unchanged since the first freeze), ran the whole
sign-off with ``--record``, the project's own checks on the final layout,
then the kit update's ECO and its sign-off (run e1). The final DEF equals,
byte for byte, the one that the same flow built in the working build folder.

A first attempt of the same run (commit ea8f5a0) failed ``equiv`` (182
registers' next states differed) and ``gatesim`` on the final netlist. The
scan reorder had moved the first cell on the path from a chain's last flop to
its ``scan_out`` port, and in two chains placement's repair had made that
cell drive merge logic of lane 2 as well. The reorder now moves only the tail
that leads to the port alone, and refuses to finish when any other pin has
changed its net. The earlier version fails that check. The equivalence run on the
fixed final netlist then found the netlist equal to the RTL.

Sign-off lines
--------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 48 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  bench        16 of 16 items passed, 93 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  crossings    3 of 3 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  placement    4 of 4 items passed, 444 s
    PASS  lvs          7 of 7 items passed, 455 s
    PASS  rtl          7 of 7 items passed, 603 s
    PASS  grid         7 of 7 items passed, 617 s
    PASS  macros       7 of 7 items passed, 717 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  parasitics   3 of 3 items passed, 781 s
    PASS  electrical   13 of 13 items passed, 782 s
    PASS  slack        36 of 36 items passed, 786 s
    PASS  corners      11 of 11 items passed, 786 s
    PASS  power        4 of 4 items passed, 859 s
    PASS  ir           2 of 2 items passed, 1302 s
    PASS  drc          3 of 3 items passed, 1484 s
    PASS  routing      6 of 6 items passed, 1506 s
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  exceptions   3 of 3 items passed, 2107 s
    PASS  clocks       13 of 13 items passed, 2108 s
    PASS  constrained  19 of 19 items passed, 2108 s
    PASS  sdc          21 of 21 items passed, 2110 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS apatite_hiz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that matter here: paths through the banks rest on their typical-only
views (estimates), the bank power is the specification's 3 mW each, the DRC
deck ran on 116 of 580 windows, 42 of 55,526 compare points of ``rtl`` rest on
random cycles, and the survivors are mutants 10, 20 and 28 in write-buffer
entries 8 and 9 and the control mutant 103 (the bound unit's power enable).

Own checks on the final layout
------------------------------

Each check first refused its bad case. All passed.

::

    floorplan check: PASS (21 checks)
    scan shift PASS: 16 chains of 1103 to 1104 flops (17658 of 17658), 1 lockup latch(es), 6 inverting,
      35350 bits checked over 3312 cycles, 0 mismatches
    reset x PASS: ras_ready rises at clk edge 3 after rst_n rises (3 or 4 allowed)
    slvt share PASS: 5.35% (4593 SLVT of 85887 standard cells, limit 35%)
    clocks PASS (func and shift at SS, TT and FF)

Before and after
----------------

Run r3 was the first frozen database (commit 96ce22d); run r4 is this one.

=========================  ============  ============
figure                     r3            r4
=========================  ============  ============
setup, SS                  +36.5 ps      +56.1 ps
hold, SS                   +18.2 ps      +30.1 ps
hold, TT                   +11.6 ps      +18.1 ps
hold, FF                   +3.8 ps       +7.5 ps
hold buffers               6,765         3,852
placed cells               88,404        85,887
cell area                  12,342 um2    12,181 um2
power, TT workload         92.5 mW       93.0 mW
IR drop                    0.94%         0.86%
mutants                    26 of 30      27 of 30
control mutants            19 of 20      19 of 20
wire                       875 mm        931 mm
=========================  ============  ============

The hold buffers by scene and endpoint (``scripts/hold_buffers.tcl`` on the
final database): 1,130 at scan inputs and 2,316 at D inputs (mostly the input
registers behind ``ras_*`` and the L2 stage-1 registers) in the fast scene
of the functional mode, 330 at bank inputs, and 16 in the shift mode. The
scan inputs' share fell from 4,520 to 1,140. The flow reads +10.3 ps of hold
at FF and sign-off +7.5 ps; the 10 ps hold margin is the plan's.

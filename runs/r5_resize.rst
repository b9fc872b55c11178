Run r5: the eight-entry write buffer, frozen again
==================================================

The formal proof of the write-buffer bound showed that with ten lane credits
no lane ever has more than eight entries busy, so entries 8 and 9 of every
lane, with their registers, compares, age bits and bank write-mux inputs,
served no function. Commit eedbc01 cuts the buffer to eight entries
(``WBUF_ENTRIES``) and keeps ten credits (``LANE_CREDITS``), as design
review row 19 accepted. Nothing else in the RTL changed. ``make signoff`` ran
once in a clean clone of commit 3ff91f0 with an empty build folder, 8
threads, and gave SIGNOFF PASS for the frozen database (this run) and for its
kit-update ECO (run e2). The final DEF equals, byte for byte, the one that the
same flow built in the working build folder.

Checks of the resize
--------------------

- ``make prove`` proves the bound on the eight-entry RTL by induction over
  three cycles (prove and cover PASS), and ``make prove-bad`` finds a
  counterexample both with a bound of seven and with eleven credits (14
  cycles), as it must.
- The write buffer asserts that an allocating write finds a free entry.
  On a copy with seven entries, four of the sixteen testbench runs stop on
  it (same_tile, bin_start, stride3 and the banks_stalls case), and five with
  six entries. With eight entries every run passes.
- The slot simulation counts credits apart from entries. Raster order needs
  10 lane credits and 7 output slots, the peak busy entries are 4 on raster
  order, 8 on stride 3 and 8 over 20 random seeds, and seven entries run out
  on stride 3 in cycle 12. The five case files regenerate unchanged, so the
  accept cycles that the testbench checks are those of the ten-entry buffer.

Sign-off lines
--------------

::

    signoff 1.6d: apatite_hiz (block, asap7); logs in /var/cache/apatite_hiz/clean_build_r5/signoff/apatite_hiz
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 35 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  bench        16 of 16 items passed, 74 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  crossings    3 of 3 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  parasitics   3 of 3 items passed, 405 s
    PASS  electrical   13 of 13 items passed, 406 s
    PASS  slack        36 of 36 items passed, 411 s
    PASS  placement    4 of 4 items passed, 412 s
    PASS  corners      11 of 11 items passed, 412 s
    PASS  grid         7 of 7 items passed, 418 s
    PASS  lvs          7 of 7 items passed, 446 s
    PASS  macros       7 of 7 items passed, 540 s
    PASS  rtl          7 of 7 items passed, 554 s
    PASS  gatesim      24 of 24 items passed, 767 s
    PASS  power        4 of 4 items passed, 828 s
    PASS  ir           2 of 2 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 1121 s
    PASS  mutants      2 of 2 items passed, 1187 s
    PASS  routing      6 of 6 items passed, 1310 s
    PASS  exceptions   3 of 3 items passed, 1431 s
    PASS  clocks       13 of 13 items passed, 1432 s
    PASS  constrained  19 of 19 items passed, 1432 s
    PASS  sdc          21 of 21 items passed, 1433 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS apatite_hiz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that matter here: paths through the banks rest on their typical-only
views (estimates), 41 of 51,698 compare points of ``rtl`` rest on random
cycles, the DRC deck ran on 111 of 551 windows, and the one survivor is the
control mutant 103 (the bound unit's power enable). The bank power counts the
specification's 3 mW on top of each bank's own Liberty power (see the open
items in the README).

Own checks on the final layout
------------------------------

Each check first refused its bad case. All passed.

::

    floorplan check: PASS (21 checks)
    scan shift PASS: 16 chains of 1023 to 1024 flops (16382 of 16382), 1 lockup latch(es), 2 inverting,
      32786 bits checked over 3072 cycles, 0 mismatches
    reset x PASS: ras_ready rises at clk edge 3 after rst_n rises (3 or 4 allowed)
    slvt share PASS: 5.44% (4300 SLVT of 79096 standard cells, limit 35%)
    clock report PASS: mode func, corner SS (and shift)

Before and after
----------------

Run r4 is the ten-entry database (commit 0afe170), run r5 this one. Both are
whole sign-off runs of ``make signoff`` in clean clones.

=========================  ============  ============
figure                     r4            r5
=========================  ============  ============
synthesized cells          71,757        66,330
registers                  17,658        16,382
placed cells               85,887        79,096
cell area                  12,181 um2    11,189 um2
die                        54,824 um2    53,276 um2
utilization, routed        55.5%         55.2%
setup, SS                  +56.1 ps      +60.5 ps
hold, SS                   +30.1 ps      +26.8 ps
hold, TT                   +18.1 ps      +17.0 ps
hold, FF                   +7.5 ps       +9.3 ps
hold buffers               3,852         3,817
power, TT workload         93.0 mW       91.7 mW
IR drop                    0.86%         0.95%
wire                       931 mm        867 mm
mutants                    27 of 30      30 of 30
control mutants            19 of 20      19 of 20
=========================  ============  ============

The resize saved 1,276 registers (two entries of 128 record bits, bank,
address, stale and state bits and their age pairs, in four lanes), 6,791
placed cells and 992 um2 of cell area (8.1%). The die follows the cell area
at 50% utilization and shrank by 1,548 um2. The three mutants that sat in
entries 8 and 9 are gone with them, and the new draw is caught in full.

The hold buffers by scene and endpoint (``scripts/hold_buffers.tcl`` on the
final database, extracted wires; each buffer counts once, at the first
endpoint whose worst hold path passes it, and 3,711 of the 3,817 were found
so):

==========  ========  ========  =========
scene       endpoint  buffers   endpoints
==========  ========  ========  =========
fast        D         2,334     1,103
fast        SI        418       381
fast        bank      623       300
fast_shift  D         9         2
fast_shift  SI        22        11
fast_shift  port      305       255
==========  ========  ========  =========

The same script gave run r4 1,130 buffers at scan inputs, 2,316 at D
inputs, 330 at bank inputs and 16 in the shift mode. The total barely moved
(3,852 to 3,817), but the split did: fewer at scan inputs, more at bank
inputs and at the shift-mode ports. We did not examine why.

Run r3: whole sign-off with the figure record
==============================================

The whole sign-off run on the layout of commit 96ce22d (RTL of f2b367e, the
same layout as run r2, since the scan_en net names now come out of the stitch
as the tree stage used to rename them and the databases stayed byte for byte
the same) ended in SIGNOFF PASS. It ran as ``signoff run
signoff/apatite_hiz.toml -j 8 --record`` and wrote ``runs/signoff.csv``.

Sign-off lines
--------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 43 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  bench        16 of 16 items passed, 78 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  placement    4 of 4 items passed, 136 s
    PASS  crossings    3 of 3 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  grid         7 of 7 items passed, 400 s
    PASS  lvs          7 of 7 items passed, 431 s
    PASS  rtl          7 of 7 items passed, 615 s
    PASS  parasitics   3 of 3 items passed, 686 s
    PASS  electrical   13 of 13 items passed, 686 s
    PASS  slack        36 of 36 items passed, 690 s
    PASS  corners      11 of 11 items passed, 690 s
    PASS  macros       7 of 7 items passed, 697 s
    PASS  gatesim      24 of 24 items passed, 789 s
    PASS  power        4 of 4 items passed, 918 s
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  mutants      2 of 2 items passed, 1365 s
    PASS  ir           2 of 2 items passed, 1503 s
    PASS  routing      6 of 6 items passed, 1696 s
    PASS  exceptions   3 of 3 items passed, 2041 s
    PASS  clocks       13 of 13 items passed, 2042 s
    PASS  constrained  19 of 19 items passed, 2042 s
    PASS  sdc          21 of 21 items passed, 2043 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS apatite_hiz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes the run printed that matter here: paths that touch the banks rest on
their typical-only views (estimates), one set of RC rules serves the slow and
the fast corner, the power of the banks is the 3 mW per SRAM that the
specification states, and the DRC deck ran on 116 of the die's 580 windows.
Four mutants survived in the draw (26 of 30 caught) and one in control logic
(19 of 20). Three of the four sit in write-buffer entries 8 and 9, which no
traffic reached in the slot model, the bench or a search over the slot model
(the highest entry ever allocated is 7), so no test through the ports can
catch them while those entries stay unused.

Own checks on the final layout
------------------------------

Each check first refused its bad case. All passed.

::

    floorplan check: PASS (21 checks)
    scan shift PASS: 16 chains of 1103 to 1104 flops (17658 of 17658), 1 lockup latch
    reset x PASS: ras_ready rises at clk edge 3 after rst_n rises (3 or 4 allowed)
    slvt share PASS: 4.85% (4288 SLVT of 88404 standard cells, limit 35%)
    clocks: clk insertion 326.4 / 247.6 / 202.8 ps mean at SS / TT / FF, skew 35.9 / 32.1 / 30.7 ps
            fab_clk insertion 284.6 / 213.3 / 172.8 ps, skew 7.4 / 10.4 / 13.5 ps
            bank clock pins -64.1 to -25.7 ps from the clk register mean at SS (-37.0 to -11.0 at FF)

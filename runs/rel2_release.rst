Release 1.1
===========

After ``make signoff`` (runs r5 and e2) in the clean clone of commit 3ff91f0,
``make release`` ran ``signoff run --release`` on both configurations, with
eight threads, on the same build folder. Both ended in SIGNOFF PASS with the
release bars, and ``record`` compared the figures with runs/signoff.csv as
written by runs r5 and e2. The release differs from release 1.0 (commit
0afe170) in the write buffer, which has eight entries in place of ten.

Frozen database, ``signoff/apatite_hiz.toml``:

::

    signoff 1.6d: apatite_hiz (block, asap7); logs in /var/cache/apatite_hiz/clean_build_r5/signoff/apatite_hiz
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 42 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  bench        16 of 16 items passed, 83 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  crossings    3 of 3 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  placement    4 of 4 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 419 s
    PASS  grid         7 of 7 items passed, 477 s
    PASS  rtl          7 of 7 items passed, 565 s
    PASS  parasitics   3 of 3 items passed, 599 s
    PASS  electrical   13 of 13 items passed, 600 s
    PASS  slack        36 of 36 items passed, 604 s
    PASS  corners      11 of 11 items passed, 604 s
    PASS  power        4 of 4 items passed, 617 s
    PASS  macros       7 of 7 items passed, 703 s
    PASS  gatesim      24 of 24 items passed, 773 s
    PASS  ir           2 of 2 items passed, 1051 s
    PASS  routing      6 of 6 items passed, 1340 s
    PASS  drc          3 of 3 items passed, 1343 s
    PASS  mutants      2 of 2 items passed, 1419 s
    PASS  exceptions   3 of 3 items passed, 1770 s
    PASS  clocks       13 of 13 items passed, 1770 s
    PASS  constrained  19 of 19 items passed, 1770 s
    PASS  sdc          21 of 21 items passed, 1772 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO database under the late kit update, ``signoff/apatite_hiz_eco.toml``:

::

    signoff 1.6d: apatite_hiz_eco (block, asap7); logs in /var/cache/apatite_hiz/clean_build_r5/signoff/apatite_hiz_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 95 s
    PASS  size         2 of 2 items passed, 114 s
    PASS  bench        16 of 16 items passed, 121 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  grid         7 of 7 items passed, 297 s
    PASS  crossings    3 of 3 items passed, 302 s
    PASS  placement    4 of 4 items passed, 318 s
    PASS  macros       7 of 7 items passed, 320 s
    PASS  frozen       6 of 6 items passed, 353 s
    PASS  equiv        6 of 6 items passed, 428 s
    PASS  electrical   13 of 13 items passed, 463 s
    PASS  parasitics   3 of 3 items passed, 466 s
    PASS  slack        36 of 36 items passed, 470 s
    PASS  corners      17 of 17 items passed, 470 s
    PASS  lvs          7 of 7 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 652 s
    PASS  rtl          7 of 7 items passed, 657 s
    PASS  power        4 of 4 items passed, 670 s
    PASS  gatesim      24 of 24 items passed, 756 s
    PASS  ir           2 of 2 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 1243 s
    PASS  routing      6 of 6 items passed, 1308 s
    PASS  exceptions   3 of 3 items passed, 1500 s
    PASS  constrained  19 of 19 items passed, 1501 s
    PASS  clocks       13 of 13 items passed, 1501 s
    PASS  sdc          21 of 21 items passed, 1502 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Later commits add records and documents, the renewed open items in
signoff/pending and a fix to the bad case of the hand-off compare, a make
rule that no sign-off run reads. None of them changes the RTL, the
constraints, the layout flow or the sign-off configurations.

Not covered by the release runs: the ban of the update's cells, which
sign-off does not read and the project's banned-cell check judges (it passed
on the ECO layout in run e2), and the views for the top, which ``make
handoff`` builds and compares but no sign-off check reads.

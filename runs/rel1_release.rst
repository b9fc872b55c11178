Release 1.0
===========

After ``make signoff`` (runs r4 and e1) in the clean clone of commit 0afe170,
``make release`` ran ``signoff run --release`` on both configurations, with
eight threads, on the same build folder. Both ended in SIGNOFF PASS with the
release bars, and ``record`` compared the figures with runs/signoff.csv as
written by runs r4 and e1.

Frozen database, ``signoff/apatite_hiz.toml``:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 44 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  bench        16 of 16 items passed, 81 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 133 s
    PASS  crossings    3 of 3 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  placement    4 of 4 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 422 s
    PASS  rtl          7 of 7 items passed, 586 s
    PASS  power        4 of 4 items passed, 720 s
    PASS  grid         7 of 7 items passed, 722 s
    PASS  parasitics   3 of 3 items passed, 791 s
    PASS  electrical   13 of 13 items passed, 791 s
    PASS  slack        36 of 36 items passed, 796 s
    PASS  corners      11 of 11 items passed, 796 s
    PASS  macros       7 of 7 items passed, 830 s
    PASS  gatesim      24 of 24 items passed, 854 s
    PASS  ir           2 of 2 items passed, 1178 s
    PASS  routing      6 of 6 items passed, 1480 s
    PASS  drc          3 of 3 items passed, 1541 s
    PASS  mutants      2 of 2 items passed, 1596 s
    PASS  exceptions   3 of 3 items passed, 2167 s
    PASS  clocks       13 of 13 items passed, 2168 s
    PASS  constrained  19 of 19 items passed, 2168 s
    PASS  sdc          21 of 21 items passed, 2171 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO database under the late kit update, ``signoff/apatite_hiz_eco.toml``:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 97 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  placement    4 of 4 items passed, 346 s
    PASS  frozen       6 of 6 items passed, 403 s
    PASS  equiv        6 of 6 items passed, 490 s
    PASS  grid         7 of 7 items passed, 581 s
    PASS  lvs          7 of 7 items passed, 582 s
    PASS  gatesim      24 of 24 items passed, 682 s
    PASS  parasitics   3 of 3 items passed, 686 s
    PASS  electrical   13 of 13 items passed, 686 s
    PASS  slack        36 of 36 items passed, 691 s
    PASS  corners      17 of 17 items passed, 693 s
    PASS  rtl          7 of 7 items passed, 724 s
    PASS  crossings    3 of 3 items passed, 728 s
    PASS  power        4 of 4 items passed, 759 s
    PASS  macros       7 of 7 items passed, 792 s
    PASS  mutants      2 of 2 items passed, 884 s
    PASS  ir           2 of 2 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 1378 s
    PASS  routing      6 of 6 items passed, 1402 s
    PASS  exceptions   3 of 3 items passed, 1924 s
    PASS  clocks       13 of 13 items passed, 1925 s
    PASS  constrained  19 of 19 items passed, 1925 s
    PASS  sdc          21 of 21 items passed, 1927 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Up to commit dd00945, later commits add proofs, documents and records, the formal targets in the
Makefile and an open item of the project's own in signoff/pending. None of
them changes the RTL, the constraints, the flow scripts or the sign-off
configurations.

Not covered by the release runs: the ban of the update's cells, which
sign-off does not read and the project's banned-cell check judges (it passed
on the ECO layout in run e1), the write buffer's unused entries (open, see the
README), and the views for the top, which ``make handoff`` builds and
compares but no sign-off check reads.

Commit eedbc01 then changed the RTL (the eight-entry write buffer), and
release 1.1 (``runs/rel2_release.rst``) replaces this one.

Runs r12, e9 and g3: release 1.5 from a clean clone
===================================================

What ran: ``make signoff-record RUN=r12 ECO_RUN=e9 GRADE_RUN=g3`` in a fresh
clone of commit a7827f1 with an empty build folder (a link to a new folder
under /var/cache), which took 99.6 minutes and exited 2. It rebuilt
release 1.3's base and held it to its record, ran the functional ECO and
proved it equal to the RTL, ran the kit ECO, and built the 1 GHz grade from
synthesis; then the whole sign-off and the project's own checks on each of
the three, the hand-off of all three, and the reports.

::

    base: the flow's figures equal release 1.3's record (runs/release_1_3_final.tsv)
    equivalence verdict: EQUIVALENT
    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    slvt share PASS: 10.42% (8021 SLVT of 76969 standard cells, limit 35%; ...)
    scan shift PASS: 16 chains of 1024 to 1025 flops (16395 of 16395), 1 lockup latch(es), 10 inverting, ...
    12 bank clock pins, offset from the register mean -65.7 to -33.4 ps    (grade, func SS, sign-off SPEF)
    banned cells PASS                                                       (kit ECO and grade)
    apatite_hiz_1ghz: PASS, every figure within 1.0 ps of sign-off          (handoff-timing)
    merge loop, grade_signoff, sign-off's extraction: setup 42.9 ps ...

Every own check passed on the three final layouts (floorplan, scan shift,
four-state reset, SLVT share, clock figures, and the banned-cell check on
the kit ECO and the grade), and so did ``make handoff``, ``make
handoff-release`` (all three against release 1.2's pins), ``make
handoff-timing``, ``make power-causes``, ``make worst-paths`` and ``make
merge-loop``. The grade's final DEF is the same file as trial g2's. Runs r12
and e9 gave every recorded figure of release 1.4's runs r11 and e8 again
(``runs/signoff.csv`` changed only by the grade's rows).

What failed, and what was rerun
-------------------------------

Two steps failed on the grade only, both found on trial g2's layout while
the clean run was under way and mended in later commits:

- ``make handoff-views``: shift SS ``l2_in`` hold (-33.8 ps) and ``l2_out``
  setup (-34.6 ps) lay beyond the fixed bounds of their known cause (-30
  and -32 ps). The grade's fabric tree gap is larger (34.5 ps at SS against
  25.8 ps on release 1.4), so both rows now follow the gap that the check
  measures, as the ``scan_in`` row does (commit cefc570, with bad cases).
- ``make power-groups``: the script did not read a workload named with
  plusargs (``test=workload +period_ns=1.0``), which the grade's sign-off
  uses to run the bench at 1 ns (commit dcd45c4).

After a fast-forward of the same clone to commit 9531a89, ``make
handoff-views power-groups`` passed for all three databases (the grade: 49
differences within known causes, 0 waived; power groups within 0.05 mW of
sign-off). Nothing else was rerun. The record was then committed (commit
d973008) and ``make release`` ran in the same clone.

Release
-------

``make release`` in the same clone at commit d973008 took 84 minutes and
exited 0::

    SIGNOFF PASS apatite_hiz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report file has release: true, and the record check passed its 17
items against runs r12, e9 and g3 on each. Release 1.5 is commit d973008.

Release 1.6: the release bars, and two clean runs that stopped
==============================================================

The release bars ran in the clone of the clean run of release 1.6 (runs r13,
e10, b2 and m2, ``runs/r13_release.rst``). Two later attempts at one
uninterrupted ``make signoff-record`` in fresh clones stopped early, each on
a fault of the Makefile and not of the design, and are recorded here with
their fixes.

Run r14: two sign-offs side by side ran out of memory
-----------------------------------------------------

``make signoff-record RUN=r14 ECO_RUN=e11 GRADE_RUN=b3 GRADE_ECO_RUN=m3`` in
a fresh clone of commit 406f0ee, with an empty build folder. It built all
four databases in about ten minutes and then started the 875 MHz pair and the
1 GHz pair side by side, as ``make signoff`` then did. Seven minutes into
the 1 GHz base's sign-off the kernel stopped it::

    Out of memory: Killed process 2202 (python3) total-vm:20595612kB, anon-rss:15655296kB

The sign-off of the 875 MHz functional ECO was running beside it with eight
timing runs of its own. In run r13 the same pair of sign-offs had peaked at
about 41 GB of the machine's 47 GB, so the margin was never there. The run
was stopped by hand. ``make signoff`` and ``make release`` now run one
sign-off at a time (commit 0327136).

Run r15: the recipe ended after the first pair
----------------------------------------------

``make signoff-record RUN=r15 ECO_RUN=e12 GRADE_RUN=b4 GRADE_ECO_RUN=m4`` in
a fresh clone of commit f543217, with an empty build folder, chained to
``make release``. It exited 0 after 75 minutes with only the 875 MHz pair
signed off::

    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each pair had been made a brace group instead of a background job, and the
``exit`` at the end of the first group ended the whole recipe with that
pair's status. The 1 GHz pair's sign-off, its own checks, the equivalence,
the masks and every hand-off step never ran, and the exit status hid it. The
log showed no 1 GHz lines, and the chained release was stopped in its first
configuration. Each pair now runs in a subshell (commit 275ded9). A shell
test of the old and the new form shows the old one leaving the recipe with
status 0 before the second pair.

What the run did show: the four final DEFs are the same files as run r13's
(sha256 8f1a081b..., afda08b6..., 635c41ec... and 726a6e88... for the
functional ECO, the kit ECO, the 1 GHz base and its ECO), the ECO stage
printed the same map (5 NAND2x1, 8 BUFx4 and 1 BUFx2, 16 register inputs
moved, farthest 21.2 um), every own check passed on the 875 MHz pair's
layouts and ``--record`` left ``runs/signoff.csv`` unchanged.

The release bars
----------------

The clone of run r13 was fast-forwarded from commit 167459a to commit
275ded9. The commits between change the Makefile's sign-off and release
recipes, the formal proofs, the pending list and the documents, and no
input of a stage, so nothing was rebuilt. The record in the clone was the
file committed from that run. The sign-off reports of run r13 were kept
before ``make release`` emptied their folders. ``make release`` then gave::

    SIGNOFF PASS apatite_hiz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 1 hour 45 minutes, one configuration after the other, exit 0. Every
report file says release: true, and the record check passed on each (17 of
17 items), so the four databases equal runs r13, e10, b2 and m2. Release 1.6
is commit 275ded9. ``runs/rel7_release_checks.txt`` holds each check's line
of the run.

The clean run behind the release is not one uninterrupted ``make
signoff-record``. Its hand-off steps ran after a fast-forward, and the two
attempts above at such a run stopped on the Makefile's faults. No attempt
was run to its end after the fixes.

The merge loop in the ECO, traced
---------------------------------

Run r13's record left open why the W registers' worst setup path at SS lost
3.0 ps in the metal-only ECO (40.3 to 37.3 ps with sign-off's SPEF). The two
paths of ``make merge-loop`` are the same cells, from
``g_lane[1].u_lane.u_merge.w_from_high0[2]`` to ``w_record[111]``; the
difference is in two nets of the path, whose own routes are unchanged in the
DEF::

    base  1.6 fF  48.8 ps slew  25.3 ps  ^ g_lane[1].u_lane.u_merge._07874_/Y
    ECO   1.8 fF  52.1 ps slew  26.8 ps  ^ g_lane[1].u_lane.u_merge._07874_/Y
    base  7.5 fF  52.8 ps slew  42.3 ps  ^ g_lane[1].u_lane.u_merge._08558_/Y
    ECO   7.6 fF  53.7 ps slew  42.7 ps  ^ g_lane[1].u_lane.u_merge._08558_/Y

and in the slew that the first passes on. A scratch script (not part of
``make``) compared the routes of the 43 nets that differ between the two
final DEFs with those of the path's nets. The ECO's buffered writes-off
nets, which cross the lanes, now run beside them: ``eco_spare_buffered_8``
on the next M4 track (48 nm) along ``_07874_``'s net (``_03136_``),
``eco_spare_buffered_11`` on the next M4 track along ``_08558_``'s
(``_03820_``) and ``eco_spare_buffered_5`` 192 nm from it on M7. Their
coupling capacitance is what the loop lost. The
router's free choice of tracks for the patch's nets caused it. Nothing holds
those nets away from the loop's, and the loop keeps +37.3 ps at SS.

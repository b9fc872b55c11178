Runs r16, e11, b3, m3 and d7: the clean run of the five databases
=================================================================

``make -j 2 signoff-record RUN=r16 ECO_RUN=e11 GRADE_RUN=b3 GRADE_ECO_RUN=m3
LANES2_RUN=d7`` ran in a fresh clone of commit 701ec4d, with the build folder
a link to an empty folder outside the checkout and an empty HOME, from 11:20
to 17:04 UTC (5 hours 43 minutes), without a stop or a restart. It exited 2,
on the two hand-off checks that fail on the derivative (below). That commit is the first in which the builds on
the late kit release are extracted after routing with the release's rules
(below). The run built all five databases from the checkout: release 1.3's
base from history, the functional ECO and the kit ECO with release 1.5's RTL
from history, the 1 GHz base from release 1.5's RTL with its spares, the
metal-only ECO of the checkout's RTL on it, and the two-lane derivative. The
flows took 14 minutes, two at a time, and the sign-offs then ran one after
the other::

    base: the flow's figures equal release 1.3's record (runs/release_1_3_final.tsv)
    equivalence verdict: EQUIVALENT                                 (functional ECO, release 1.5's RTL)
    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    bad case eco_map_partial, must fail: equivalence: verdict NOT-EQUIVALENT, 3068 of 3068 compare points compared (exit 1)
    equivalence verdict: EQUIVALENT                                 (metal-only ECO, the checkout's RTL)
    SIGNOFF PASS apatite_hiz_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    masks changed: M2_drawing(20/0), M3_drawing(30/0), ..., M7_drawing(70/0), VIA_VIA12, ..., VIA_VIA67
    SIGNOFF PASS apatite_hiz_2lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 875 MHz pair's sign-offs and checks ran from 11:41 to 13:35, the 1 GHz
pair's to 15:50 and the derivative's to 16:39. Each sign-off took about 50
minutes on this machine, most of it the single-threaded timing audits and
the routing check (2,692 s on the functional ECO).

Every own check passed on each of the five final layouts, each after its
bad cases were refused: floorplan, scan shift, four-state reset, SLVT share,
clock figures with sign-off's SPEF and drive-nothing, and the banned-cell
check on the four databases of the late release. No check loop printed a
failure. The metal-only ECO's equivalence was proved with its bad case
refused, and its changed masks are M2 to M7 and V1 to V6, as in run m2.

The final DEFs of the functional ECO, the kit ECO, the 1 GHz base and its
metal-only ECO are the same files as those of release 1.6 (sha256
8f1a081b..., afda08b6..., 635c41ec... and 726a6e88..., runs r13, e10, b2 and
m2). The derivative's final DEF has no earlier hash on record. ``--record`` rewrote ``runs/signoff.csv`` with the same content
for all five rows, so every recorded sign-off figure equals release 1.6's
and run d6's.

Extraction after routing on the late kit release
------------------------------------------------

Until commit 701ec4d the detailed-route and finish stages, and the
hold-buffer count, extracted every build with the installed kit's rules,
also where the flow was given the late release (``FLOW_KIT``), whose M1 to
M4 capacitance is 10% higher. The 1 GHz base and the derivative were
therefore timed after routing with too little wire capacitance. Their
layouts do not depend on it, since both stages write their databases and
DEFs before the extraction, and sign-off, the kit ECO, the metal-only ECO's
timing and the hand-off already used the release's rules. The flow now takes
the rules from the release wherever it takes the release's layer RC.

The table gives the final databases of this run timed as the finish stage
times them, with the installed rules (a scratch session, the finish stage's
extraction and ``report_scenes`` once with each set of rules) and with the
release's (the finish stage's own ``final/timing.tsv``):

======================================  ===================  ===================
figure (ps)                             1 GHz base, b3       derivative, d7
======================================  ===================  ===================
setup at SS, installed rules            +27.7                +60.5
setup at SS, release's rules            +18.8                +48.2
hold at FF, installed rules             +8.7 / +7.4          +5.0 / +12.2
hold at FF, release's rules             +8.7 / +7.6          +6.3 / +13.0
``fab_clk`` setup at SS, installed      +59.2                +63.9
``fab_clk`` setup at SS, release's      +43.9                +62.4
======================================  ===================  ===================

Hold is given as functional / shift. The release's capacitance costs 8.9
and 12.3 ps of the flow's setup slack at SS and changes hold at FF by at
most 1.3 ps. The metal-only ECO's own post-route figures (+16.7 ps setup at
SS, +8.7 / +7.6 ps hold at FF) were already taken with the release's rules.
Every figure is positive, so no target is missed, and no ECO or metal change
of the 1 GHz pair becomes unneeded: the layouts are the same files as
before.

The flow's post-route figures stay below sign-off's (+22.7 ps setup on b3,
+68.1 ps on d7), because sign-off extracts and times with its own settings
(for example the cut-layer resistances that the hand-off copies from it).
Where the two part on the derivative's setup path was not traced in this
run.

The hold-buffer count (``scripts/hold_buffers.tcl``, now with the release's
rules) finds 2,443 hold buffers in the derivative's database, as before, and
binds 2,422 of them to an endpoint: 1,538 at register D pins and 354 at scan
inputs in the functional mode at FF, and 522 at ports and 8 at D pins in
shift at FF.

The hand-off steps ran from 16:39 to 17:04::

    make handoff            views of the five databases; bad cases refused
    make handoff-release    hand-off views PASS (each of the five)
    make handoff-timing     apatite_hiz, apatite_hiz_eco, apatite_hiz_1ghz, apatite_hiz_1ghz_eco: PASS, every figure within 1.0 ps of sign-off
                            apatite_hiz_2lane: FAIL, func SS setup 65.6 ps here, 68.1 ps in sign-off
    make handoff-views      PASS for the four databases of release 1.6 (60, 63, 57 and 57 differences within the bounds of a known cause)
                            apatite_hiz_2lane: FAIL, scan_in and scan_out in shift at SS, TT and FF (up to -26.7 ps, view less block)
    make power-groups       87.80, 88.19, 95.08 and 95.08 mW, each equal to sign-off's within 0.05 mW
    make power-causes       standard cells 21.804, 22.192, 25.029 and 25.029 mW
    make worst-paths        read
    make merge-loop         38.3, 33.9, 40.3 and 37.3 ps at SS with sign-off's SPEF

Every figure of the four databases of release 1.6 equals run r13's hand-off
record. The derivative's two failures are those of run d6, with the same
figures (pending rows ``lanes2_handoff_timing`` and
``lanes2_handoff_views``); the power, power-cause and merge-loop steps do
not cover the derivative.

``make release`` was not run on the five databases. CI (``.ci/run`` with an
empty HOME) ran in a fresh clone of commit 914af7a, which changes only the
specification after 701ec4d, beside the derivative's sign-off and at a
lower priority. It failed: the two-lane proof of the valid-bit gates reached
its 900 s time-out (it took 706 s on an idle machine), and make then
stopped the jobs behind it. Every part that had run passed. The proof was
then run alone in that clone, with only the hand-off steps beside it, and
reached the time-out again after 900 s on one core (user time 15 min 3 s),
so on this build machine it needs more than the 706 s it took on the
earlier one, whose sign-offs also took about half as long. The proof's
time-out is therefore raised to 2,400 s. A run of it with a longer time-out,
started at 16:55, had not ended when this record was written, and CI was
not run again.

Runs r13, e10, b2 and m2: the clean run of release 1.6
======================================================

``make signoff-record RUN=r13 ECO_RUN=e10 GRADE_RUN=b2 GRADE_ECO_RUN=m2``
ran in a fresh clone of commit c6a6dc6 with an empty build folder. It built
all four databases: release 1.3's base from history, the functional ECO and
the kit ECO with release 1.5's RTL from history, the 1 GHz base from release
1.5's RTL with its spares, and the metal-only ECO of the checkout's RTL on
it. It then signed off the 875 MHz pair and the 1 GHz pair side by side, each
pair in order::

    base: the flow's figures equal release 1.3's record (runs/release_1_3_final.tsv)
    equivalence verdict: EQUIVALENT                                 (functional ECO, release 1.5's RTL)
    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    bad case eco_map_partial, must fail: equivalence: not proved (exit 1)
    equivalence verdict: EQUIVALENT                                 (metal-only ECO, the checkout's RTL)
    SIGNOFF PASS apatite_hiz_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    masks changed: M2_drawing(20/0), M3_drawing(30/0), ..., M7_drawing(70/0), VIA_VIA12, ..., VIA_VIA67

Every own check passed on each of the four final layouts (floorplan, scan
shift, four-state reset, SLVT share, clock figures, and the banned-cell check
on the three databases of the late release); none of the eight check loops
printed a failure. The record rows of the functional ECO and the kit ECO are
unchanged, so runs r13 and e10 equal release 1.4's r11 and e8. The 1 GHz
base's rows replace release 1.5's grade, and the ECO's rows are new. The
final DEFs of b2 and m2 are the same files as those of the development runs
b1 and m1 (sha256 635c41ecdb9818ac... and 726a6e888e568042...).

The hand-off steps
------------------

The run had started writing the hand-off of the functional ECO when it was
stopped, 1 hour 31 minutes in, to save time. Two faults that
the hand-off steps would have met on the 1 GHz databases had been found and
mended meanwhile in development: the functional-mode ``scan_in`` setup
difference of the views (+293.0 ps against a bound of 290 ps for its known
cause; commit 3a2c784) and the power by cause, which stopped on the spares'
open outputs and tied-off flops (same commit). The clone was fast-forwarded
to commit 167459a, which changes no stage's input, and the hand-off steps
were run there, the 875 MHz pair's views and the 1 GHz pair's side by side.

Every hand-off step passed there::

    make handoff            views of the four databases; bad cases handoff_bad, unresolved.sdc and spef_net_cut refused
    make handoff-release    hand-off views PASS: outline 282.69 x 188.46 um, 1801 signal pins, 553 L2 pin order rows compared (each database)
    make handoff-timing     apatite_hiz, apatite_hiz_eco, apatite_hiz_1ghz, apatite_hiz_1ghz_eco: PASS, every figure within 1.0 ps of sign-off
    make handoff-views      PASS for all four (60, 63, 57 and 57 differences within the bounds of a known cause); bad cases refused
    make power-groups       87.80, 88.19, 95.08 and 95.08 mW, each equal to sign-off's within 0.05 mW
    make power-causes       standard cells 21.804, 22.192, 25.029 and 25.029 mW
    make worst-paths        written for all four
    make merge-loop         W registers' worst setup at SS with sign-off's SPEF: 38.3 ps (functional ECO),
                            33.9 ps (kit ECO), 40.3 ps (1 GHz base), 37.3 ps (1 GHz ECO)

The merge loop lost 3.0 ps in the metal-only ECO, though no patch net enters
it. The router also moved 7 nets that the stage had not touched. Why the
loop's worst path in lane 1 is slower was not traced in this run. The
release record (``runs/rel7_release.rst``) traces it to coupling with the
patch's nets.

``runs/signoff.csv`` is committed from this run. ``make release`` was not
run.

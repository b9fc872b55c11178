Run f1: the write-buffer bound
==============================

The plan sized each lane's write buffer at ten entries, and run r3 and the
slot model found no traffic that allocates entry 8 or 9. The mutants check
then had three survivors in those entries. We set out to prove the bound on
the RTL, so that the buffer could shrink to eight entries.

Harness
-------

``formal/hiz_lane_bound.sv`` holds the input stage and lane 0, wired as the
top wires them. The other lanes' and the output's credit checks are free
inputs (they only lower ``ras_ready``), as are all port inputs and the tile
bounds. The lane's coverage is a free input, which only adds behaviour. The
only assumptions are a reset in the first cycle and ``scan_en`` at 0. Clock
gates become enable flops.

What failed first
-----------------

- abc pdr on the bound alone stopped undecided at frame 25 after 30 minutes,
  and at frame 14 with the gates as enables.
- k-induction without helper invariants failed at once: in an arbitrary
  start state the credit counter and the entries disagree.
- With credit conservation and other helpers, the counterexample to
  induction held two live entries for one tile. With a helper for that, a
  shorter one remained, and one combined assertion with pdr left 40 of 958
  outputs open.

Fix
---

The proof is split. The ``helpers`` task proves the helper invariants alone,
with nothing assumed but the reset and ``scan_en``. The ``prove`` task
assumes them and proves the bound, the allocation property and two step
lemmas: an allocating write sees at most seven dirty entries, and so does the
footprint at M one cycle ahead. A third helper (a ready register implies a
credit) removed the last counterexample.

Result
------

``make formal`` on commit 3570a48 (smtbmc with yices, one thread):

============================================  ==============  ======
task                                          result          time
============================================  ==============  ======
helpers, induction depth 1                    PASS            21 s
bound and allocation, induction depth 1       PASS            90 s
cover, eight entries busy                     reached, step   11 s
                                              16
bad case, bound of seven (bmc, 20 steps)      FAIL as meant   10 s
bound unit's gate enables (abc pdr)           PASS            1 s
its bad case, R-to-S enable stuck at 1        FAIL as meant   1 s
============================================  ==============  ======

With the eight-entry change applied to a copy, the same split does not
close: the helpers are not inductive when every entry can be busy, and a
counterexample with allocating footprints at W, M and S remains. A bounded
check found no failed allocation in 18 cycles. The RTL therefore keeps ten
entries in this release, and the resize waits for that proof, a design
review and a new freeze. That entry 8 or 9 is never allocated is not proved
on its own. The bound of eight busy entries does not give it directly,
because the free entry is chosen from the state of the cycle before.

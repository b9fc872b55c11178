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

With the eight-entry change applied to a copy (``WBUF_ENTRIES`` = 8, a new
``LANE_CREDITS`` = 10 in the package, and the lane's credit counter counting
from ``LANE_CREDITS``), the same split did not close: the helpers are not
inductive when every entry can be busy.

Second round
------------

Induction of depth 3 on one combined assertion (the helpers, the bound, and a
room check: at most seven entries busy when a write allocates and none busy
from entry 8 up, also one cycle ahead for the footprint at M) closes on both
sizes. Depth 1 had been the obstacle: a credit that returns cannot be used
by an accept in the same cycle, and every cycle without a bank read lets each
bank drain an entry, which only a window of three cycles carries.

==========================================  ==============  ======
job                                         result          time
==========================================  ==============  ======
ten entries, ``make prove``                 PASS            46 s
ten entries, cover of eight busy            reached, step   10 s
                                            16
ten entries, bound of seven                 FAIL as meant   10 s
eight entries (copy with the change)        PASS            23 s
eight entries with 11 credits (copy)        overflow found  -
                                            at step 15
==========================================  ==============  ======

So on the RTL as it stands, entries 8 and 9 are never busy, and with eight
entries and ten credits every allocation finds a free entry, while eleven
credits overflow. Mutants 10, 20 and 28, which sit in entries 8 and 9, can
therefore never change a result. The resize itself is left for the next RTL
change, since it needs a design review, the slot model and plan updated and a
new freeze with its sign-off runs.

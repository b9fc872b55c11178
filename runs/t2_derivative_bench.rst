Run t2: testbench of the two-lane derivative
============================================

The derivative's tests were written from the interface document (Apatite-HiZ
interface, Two-lane derivative) and checked against the model before the
two-lane RTL existed. They then ran on that RTL (commit ecc94db, merged at
commit 629d41e) and on its four-lane build, which keeps release 1.6's
function.

Model and slot simulation
-------------------------

The functional model gives the same results at both sizes, since they depend
on the packet order alone. What changes is where a record lives, and
``record_address`` gives lane, bank and entry for either size (at two lanes
lane tx, bank 2 (i mod 3) + half, entry i div 3). The slot simulation runs a
two-lane footprint as two passes, one per tile row, with two credits a lane,
``ras_ready`` low in the cycle after each FOOTPRINT and the result joined at
the end of cycle 6. It now also takes guard rows (ALWAYS, writes off, the
wrapped entry). ``python3 model/slots.py --lanes 2`` gives:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Four lanes
     - Two lanes
   * - LANE_CREDITS (smallest with no stall beyond the rate)
     - 10
     - 10
   * - OUTPUT_SLOTS
     - 7
     - 4
   * - latency on raster order (cycles)
     - 6
     - 7
   * - longest lane and output credit life (cycles)
     - 10, 7
     - 10, 8
   * - most entries busy in a lane (raster, stride 3, random)
     - 4, 8, 8
     - 3, 4, 4
   * - raster sequences stalling with one credit fewer
     - 594
     - 2113

Both sizes match the plan's expectations of 10 and 4. One result differs
from the plan. At two lanes stride-3 traffic does not lower ``ras_ready``
beyond the rate. A half reads only the banks of its own parity, and
footprints are at least two cycles apart, so a bank is read in at most every
second cycle and every write finds its bank free within one cycle. A
DEPTH_FUNC between footprints can make a write wait that cycle (a read five
cycles after the write's own footprint), but the packet's extra cycle covers
it. No traffic we simulated, 3,000 random bank-pair sequences included, made
10 credits or the write buffer hold ``ras_ready`` low, and no lane ever had
more than four entries busy.

Tests added
-----------

The bench takes the lane count from ``HIZ_LANES``. ``design_2lane.json``
passes 2 to the RTL and the bench and reads the two-lane acceptance cycles
from tests/cases_2lane/. The checks that depend on the size are listed in
the plan (Verification, Testbench). New runs, combined into the twelve:

- ``rate``: each packet kind and pairs of them between footprints of one
  tile, one tile back to back by halves, by column and whole, and
  raster-order rows with packets and guard rows between, at exact latency
  with ``ras_ready`` held to the rate.
- ``output_slots``: exactly OUTPUT_SLOTS footprints taken behind a stopped
  sink.
- ``one_bank``: records of one bank of one lane, for all six banks of both
  lanes (all three banks of the four lanes at four lanes), and a same-tile
  pair whose second write overwrites the first's entry in the cycle of its
  bank write.
- ``reset_points``: the raster reset acting at every edge from a footprint's
  first D cycle to three cycles after its result, and both resets from
  random points in random traffic.
- ``fold_random``: three groups on ranges a few codes apart under every
  function that merges, so that the fold widths tie or differ by one or
  two, each followed by probes with writes off. It was added for a
  surviving mutant (below).
- case ``derivative``: the same themes with acceptance cycles from the slot
  simulation at each size.

At both sizes the bench now also fails when ``ras_ready`` falls after a cycle
without a FOOTPRINT transfer, when it is still high after F2 of a raster
reset, and when a packet held across the reset does not transfer at R4
(before, the bench allowed one edge more on each side).

Checks before the RTL
---------------------

The model tests (244) pass. A stand-in for the derivative's port timing was
built outside the repository around the four-lane block: it holds
``ras_ready`` low after each FOOTPRINT, admits four unfinished footprints and
delays each result by one register. All twelve two-lane runs passed on it,
including every case file's two-lane acceptance cycles, so the bench and the
slot simulation agree on the port rules.

Each new check was also seen to fail. The two-lane bench on the four-lane
RTL fails every run at its first footprint, and each size's derivative case
fails with the other size's cycles::

    BENCH FAIL cycle 15: ras_ready high in the cycle after a FOOTPRINT transfer
    BENCH FAIL cycle 27: packet 4 (kind 1, tag 0) transferred in case cycle 5, expected 4
    BENCH FAIL cycle 26: packet 4 (kind 1, tag 0) transferred in case cycle 4, expected 5

Results on the RTL
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off, lock, design and bench
     - Four lanes
     - Two lanes
   * - bench items
     - 16 of 16
     - 16 of 16
   * - ``bench_samples_per_cycle``
     - 256
     - 128
   * - ``bench_max_latency_cycles``
     - 6
     - 7
   * - simulation time of the twelve runs
     - 2.0 s
     - 2.6 s

The two-lane RTL passed every run at its first sign-off, so there is no
failure to trace. The four-lane bench also passes on release 1.6's RTL
before the merge.

Coverage and mutants at two lanes
---------------------------------

Coverage passes at 99.6% of lines (533 of 535) and 98.8% of branches (163 of
165). The two lines not reached pick the older of two drained write-buffer
entries of one bank, which never coexist at two lanes (above). The other
branch not reached is an ``else`` of the lane's valid-bit groups
(``rtl/hiz_lane.sv`` line 116), whose cause was not traced.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutants at two lanes
     - before fold_random
     - after
   * - all modules (bar 26 of 30)
     - 22 of 30
     - 23 of 30
   * - control (bar 14 of 20)
     - 18 of 20
     - 18 of 20

The all-modules bar is not met. Six of the seven survivors sit in
write-buffer logic that no port can reach at two lanes: the age order
between two dirty entries of one bank (four mutants), entries 4 to 7, which
are never allocated because a lane has at most four entries busy, and an
extra credit after reset, which changes nothing because 10 credits never
bind. The seventh compares a buffered address with the next bank write
(survivor 18), and the overwrite test above did not catch it. A fold-width
bit in the merge (survivor 23) first survived too. Random traffic with seed
3 caught it, in a fold where w0n was one code below w01 under LEQUAL, which
no directed test had, and ``fold_random`` now catches it. The control
survivors are the bound unit's R-stage flag, known from the four-lane block,
and the lane's half flag at reset.

Not checked
-----------

The collision row in which ``ras_ready`` falls for more than one cycle
because of banks cannot be reached at two lanes, so it is untested there.
The two-lane write buffer size (8) comes from the RTL package, and the
simulation only bounds it from below. The stand-in checked port timing only,
not the lanes. The four-lane coverage and mutants were not rerun on the
merged RTL. The "random start" of the reset tests is a random point in the
traffic, and random register contents are left to the gate-level runs.

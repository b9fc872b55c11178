Run t1: guard-band tests on release 1.5's RTL
=============================================

Release 1.6 sends the footprints of rows 24 to 31 to the 1 GHz part
(Apatite-HiZ interface, Guard-band footprints). The tests for it were written
from the interface before the RTL changed, and each was run on release 1.5's
RTL (the RTL of commit 10c24b9, the same as commit d973008), where it must
fail.

What was added
--------------

The testbench's own reference returns ``ras_cover`` unchanged for rows 24 to
31 and changes no state for them. Three tests use it:

- ``guard``: rows 24 to 31 at columns 0, 1, 2, 31 and others, under every
  depth function with writes on and off, in the first cycle after a BIN_START
  and after a raster reset, and back to back with footprints of the rows they
  alias (row 24 onto row 0) 1 to 8 cycles apart in both orders. Later
  footprints probe the records, the valid bits and the function, including a
  clear tile whose bank still holds the previous bin's record. ``ras_ready``
  must stay high and the latency must be 6 cycles on this traffic.
- ``guard_banks``: the same orders with footprints on the same or other banks
  between them, so that the write buffer holds the aliased tile's record, and
  a guard footprint across a BIN_START while that record is still buffered.
- ``random_guard``: the random test with about one guard footprint in nine
  packets, aimed at the tiles in use, and a raster reset.

They run in the bench as ``same_tile,guard``, ``stride3,guard_banks`` and
``random,random_guard`` with seeds 1 and 2. The model tests gained 56 cases
for the guard band (``tests/test_model.py``), which pass on the model.

Results on release 1.5's RTL
----------------------------

Under the simulator (``+mismatches=4`` prints four mismatches before the
run stops), every new test failed at its first guard footprint, and
``guard_banks`` showed the aliasing itself: rows 0 and 3 culled against
records that a row 27 to 29 footprint had written::

    guard       expected tag 008 x 0 y 24 coverage ffff...ffff
                received tag 008 x 0 y 24 coverage 0000...0000
                cycle 51: result 8 mismatch (tag 8 accepted in cycle 45)
    guard_banks expected tag 005 x 19 y 0 coverage ffff...ffff
                received tag 005 x 19 y 0 coverage 0000...0000
                cycle 26: result 5 mismatch (tag 5 accepted in cycle 20)
    random_guard +seed=1
                expected tag 022 x 17 y 26 coverage 0000...ffffffffffffffff
                received tag 022 x 17 y 26 coverage 0000...0000000000000000
                cycle 107: result 34 mismatch (tag 22 accepted in cycle 97)
    random_guard +seed=2
                expected tag 000 x 18 y 28 coverage 61d8e79c...7abdd77f
                received tag 000 x 18 y 28 coverage 0000...0000
                cycle 17: result 0 mismatch (tag 0 accepted in cycle 11)

Sign-off's bench (Verilator) on the same RTL with the checkout's design
file passed lock and design and failed the bench, 12 of 16 items, exactly
the four runs that carry a guard test::

    same_tile,guard          BENCH FAIL cycle 1720: result 870 mismatch (tag 366 accepted in cycle 1714)
    stride3,guard_banks      BENCH FAIL cycle 6653: result 1793 mismatch (tag 701 accepted in cycle 6647)
    random,random_guard 1    BENCH FAIL cycle 6914: result 2281 mismatch (tag 8e9 accepted in cycle 6906)
    random,random_guard 2    BENCH FAIL cycle 7072: result 2286 mismatch (tag 8ee accepted in cycle 7066)

The twelve runs of the bench as it stood before pass on release 1.5's RTL
with the new testbench and print what the old testbench printed.

Before the RTL changed, the tests were also run on a scratch copy of the RTL
with the plan's guard band, outside the repository, where all of them
passed (0.07 to 0.36 s each under Verilator), and on six faulty copies of it
(writes kept on, function kept, row 24 not in the band, the flag one packet
late, the valid bit set, ALWAYS loaded into the function register), each
failed by all three tests.

Not covered
-----------

``random_guard`` draws its packets of the bin with the random test's helpers,
which pass several random draws in one call. The simulator and Verilator
evaluate those in different orders, so one seed gives other packets, and
other first failures, under the two. ``model/slots.py`` has no rule for the
guard band, so no case files with guard footprints were generated.

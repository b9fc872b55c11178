Run w1: the workload power by group
===================================

Sign-off gives 91.71 mW for the frozen database (run r5) and 92.13 mW for
the ECO database (run e2), at TT on the testbench's ``workload`` run
(7,969 ns, every pin annotated), with ``clk`` at 1.1428 ns and ``fab_clk`` at
0.9523 ns. ``make power-groups`` splits that figure with sign-off's own
per-instance table (``power/instances.tsv``) and the final netlists, and
checks that the rows add up to each of sign-off's figures within 0.05 mW
(all agree to 0.001 mW). It refused its bad case first, the table with one
standard cell's row dropped::

    bad case power_groups_bad, refused as expected: FAIL power_groups: build/apatite_hiz/power_groups_bad/instances.tsv has no row for netlist instance _2073_
    PASS power_groups: apatite_hiz 91.71 mW, sign-off 91.71 mW, every figure within 0.05 mW
    PASS power_groups: apatite_hiz_eco 92.13 mW, sign-off 92.13 mW, every figure within 0.05 mW

By group
--------

Each standard-cell row is internal and switching power. The leakage of all
standard cells is a row of its own, and the bank rows carry the banks'
leakage. Groups go by cell type first (ICG, scan flops and the lockup latch)
and then by the flow's names (``clkbuf_*`` and the bank and fabric clock
buffers, ``hold*``, ``rebuffer*`` and ``load_slew*``, ``remap*``, the port
buffers, ``scan_en_*``).

========================================  ======  =========  ======  =========
group (mW)                                cells   r5         cells   e2
========================================  ======  =========  ======  =========
clock tree buffers                        1,041   6.67       1,041   6.75
clock gates                               93      0.11       93      0.11
registers, their clock pins included      16,383  11.64      16,383  11.69
combinational logic                       48,114  2.65       48,114  2.79
logic rebuilt by timing repair            946     0.05       946     0.05
hold buffers                              3,817   0.64       4,434   0.69
repair buffers                            6,770   2.91       6,770   3.00
port buffers                              1,177   0.98       1,177   1.00
leakage of all standard cells             79,096  0.04       79,713  0.05
banks, own Liberty power                  12      30.01      12      30.01
banks, the limits' 3.0 mW each            12      36.00      12      36.00
total                                             91.71              92.13
standard cells alone                              25.70              26.12
========================================  ======  =========  ======  =========

The clock group (tree and gates) and the register group are exactly the
instance lists of sign-off's own clock and sequential figures. The table has
one internal figure per cell, so the registers' clock-pin energy stays in
their row.

By unit
-------

Cells with a unit's name belong to it. Cells that the flow named, and
synthesis's top-level cells, go to the units whose named cells they drive,
through any chain of such cells, in proportion to the pins reached. The
clock tree keeps its own row, and each lane carries its three banks (7.50 mW
of Liberty power and 9.00 mW of the adder).

===========  =====  =====
unit (mW)    r5     e2
===========  =====  =====
input        0.48   0.48
bound        0.90   0.94
lane 0       19.24  19.28
lane 1       19.18  19.22
lane 2       19.25  19.29
lane 3       19.22  19.26
output       0.54   0.54
L2 stage 1   2.93   3.02
L2 stage 2   3.28   3.36
resets       0.01   0.01
clock tree   6.68   6.75
===========  =====  =====

Reading
-------

The block's own estimate is the standard-cell figure, 25.70 mW frozen and
26.12 mW ECO, plus whatever the top takes for the banks. With the
requirements' 3 mW for each SRAM that is 61.7 and 62.1 mW. Sign-off's
91.7 mW counts each bank at its Liberty power (2.50 mW, nearly all of it the
clock pin's energy on each edge, whatever the chip enable does) and adds the
limits' 3.0 mW on top, so the static drop of 0.95% is judged on the heavier
load.

The registers and the clock tree take 18.3 of the 25.7 mW. The ECO's extra
0.42 mW comes from its 617 hold buffers, its resized logic and the update's
Liberty. The causes below these groups are taken apart in run w2.

Not done: the split rests on the flow's cell names, and cells placed by
drive are weighted by pins, not by activity.

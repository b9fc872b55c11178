Run p1: flow bring-up on a stand-in netlist
===========================================

The first placement ran on a stand-in top with the real ports, the twelve
banks, the L2 pipe and about 14,500 registers (28,522 cells, 5,384 um2 of
cells), while the RTL was being written. Its logic paths mean nothing, but it
settled the pin band and the bank grid.

L2 pin band
-----------

With the M8 straps in VDD/VSS pairs 0.6 um apart and 0.4 um of clearance, only
516 heights on every other M6 track were left over the bank row, against 553
needed (``l2_in_valid`` and 552 data bits). The straps now alternate every
5.4 um, the clearance is 0.25 um and the band reaches 3 um beyond the banks,
which leaves room for all 553 with a few to spare.

Bank grid
---------

M5 straps at an offset of 0.5 um ended a strap on the last 32 nm of the bank's
M4 supply pins, so 763 vias could not be made. An offset of 1.0 um keeps every
strap inside the pins. A grid halo of 1.0 um, equal to the row cut, left the
rails just above each bank without a via to M5; a grid halo of 0.5 um
cures that.

Figures
-------

=================  ==========
clk setup WNS      -101.4 ps (a multiply in the stand-in)
fab_clk setup WNS  +94.7 ps
hold WNS           +18.2 ps
overflow           0.0991
placed cell area   6,904.6 um2
=================  ==========

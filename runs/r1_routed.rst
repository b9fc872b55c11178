Run r1: clock tree, routing and the first routed layout
=======================================================

The placement of p4 was taken through the clock tree, global and detailed
routing and fill to a final DEF, netlist and GDS (``make flow-final``). Every
stage from the tree on times both corners (SS, FF) in both modes (func,
shift), so that repair sees fast-corner hold and the shift paths as well.
All stages together ran in under three minutes on 8 threads.

Clock tree
----------

The trees are built of LVT buffers (BUFx4 to BUFx24) with clock wires priced
on M5 and a skew limit of 25 ps. The banks' clock pins are taken off ``clk``
before the tree is built. Afterwards each bank gets a BUFx6f of its own, fed
from the raster tree net whose arrival puts the bank's pin about 50 ps ahead
of the register mean at SS. The buffer delay is estimated first, then
measured, and the feed chosen again. The SDC is then read again with the
tree marked as built, so that the port budgets count from the mean arrival.

Figures of ``make check-clocks CLOCK_DB=build/apatite_hiz/4_cts.odb``
(placement wires):

=========================  ===============  ===============  ===============
                           SS               TT               FF
=========================  ===============  ===============  ===============
clk insertion, mean        318.0 ps         240.2 ps         196.2 ps
clk skew                   31.5 ps          29.5 ps          29.6 ps
clk port registers, worst  -7.6 ps          +10.7 ps         +13.1 ps
fab_clk insertion, mean    308.2 ps         232.2 ps         189.1 ps
fab_clk skew               7.4 ps           9.0 ps           10.9 ps
fab_clk port registers     +4.4 ps          +5.2 ps          +5.7 ps
bank pins to clk mean      -66.8 to -37.8   -51.8 to -21.6   -43.5 to -12.7
=========================  ===============  ===============  ===============

The tree holds 946 buffers on ``clk`` and 186 on ``fab_clk``, with 701 and
1,107 port registers. The bank lead shrinks with the corner, since it is
made of cell delay, and is smallest at FF (13 to 44 ps). No hold buffer
drives a bank input: the 90 buffers in front of bank pins are logic
buffers of placement and setup repair.

Repair after the tree added 4,432 hold buffers and resized 25,896 cells,
most of them to another threshold. Of the hold buffers, most sit in front
of scan inputs (SI) and the rest in front of D pins. These hold checks are
real in both modes: a scan flop's clock-to-output at FF (about 44 ps) is
shorter than the skew between two gated branches plus hold time and
uncertainty.

Global route
------------

Signals route on M2 to M7 and clocks on M4 to M7. With the platform's
adjustment of 0.25 on every layer, 21 gcell edges exceeded the adjusted
capacity by 23 tracks, all in the rows just above and below the bank row
(y 139 to 146 um and 42 to 53 um), where lane and L2 nets run beside the
banks. An adjustment of 0.15 on M4 to M7 left 8 edges over by one track
each, all with free tracks, at 0.1% of the die. A cut of 0.1 in bands of
9 um along the bank row made it worse (166 edges) and was dropped. The
detailed router found room for all of it.

Detailed route and fill
-----------------------

The router ended with no violations after 6 iterations, and its checker
found none on the filled layout. 758,645 fill cells close every row, in the
threshold of each row's neighbours. Wire length is 864,328 um, with no wire
on M1, M8 or M9.

Timing
------

Placement and global-route figures are the flow's own, with estimated
wires; the routed figures are sign-off's (``--only`` run below). All in ps.

================  =========  =========  =========  =========  =========
stage             clk SS     fab SS     hold SS    hold FF    TNS
================  =========  =========  =========  =========  =========
tree, repaired    +35.3      +75.7      +18.0      +7.2       0
global route      +18.0      +63.2      -4.5       -11.1      0
  repaired        +47.6      +78.3      +24.0      +8.9       0
detailed route    +47.7      +86.0      +18.2      +5.4       0
================  =========  =========  =========  =========  =========

After routing, hold at FF is +5.4 ps on ``clk`` and +8.6 ps on
``fab_clk``. The tightest ends are scan inputs between write buffer
entries behind different clock gates. Shift mode reads the same hold and
over 4.5 ns of setup. The final layout holds 87,987 cells (fill and taps
aside) of 12,260 um2, 55.7% of the core with the banks.

Sign-off
--------

``signoff run signoff/apatite_hiz.toml --only placement,macros,grid,routing,
slack,clocks,electrical,sdc,constrained,exceptions`` passed all ten groups in
30 minutes. Its clock figures are 301 ps of latency at SS, 35 ps of skew, 19
ps of port skew and 34 ps of clock slew.

The whole run (``-j 4``, 38 minutes) passed drc, lvs, the layout and timing
groups, and failed every check that reads the final netlist (gatesim, equiv,
rtl, structure, crossings, power, ir) and parasitics. The scan_en tree of
the scan stitch gives each net the name of the buffer that drives it
(``scan_en_tree_0_0``), and the netlist that sign-off writes from the DEF
then holds a wire and an instance of one name, which Yosys refuses. The 807
nets of that tree also lacked parasitics. Run r2 renames such nets.

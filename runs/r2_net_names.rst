Run r2: net names apart from cell names, and the bank feeds
===========================================================

The tree stage now renames every net that shares its name with an instance
before the tree is built. The scan_en tree is the only case (807 nets,
``scan_en_tree_0_0`` becomes ``scan_en_tree_0_0_net``). With that the whole
sign-off run reads the final netlist, and gatesim, equiv, rtl, structure,
crossings, power, ir and parasitics run on it.

The RTL had moved on (a lane credit now returns in the first cycle its entry
is free), so this run synthesized and placed it anew (71,757 cells
from synthesis). The tree came out otherwise: 1,438 buffers on ``clk`` in
place of 946, with its bank feeds spread from -20 to -64 ps. A bank's feed now costs 1 ps of
mismatch for each 4 um of distance (2 um before), which moved the spread to
-26 to -64 ps at SS. Banks of one pair share the same feed, and six of the
twelve stay later than the aim of -50 ps because no tree level near them
arrives at the right time.

Clock figures
-------------

From ``make check-clocks CLOCK_DB=build/apatite_hiz/4_cts.odb`` (placement
wires):

=========================  ===============  ===============  ===============
                           SS               TT               FF
=========================  ===============  ===============  ===============
clk insertion, mean        326.4 ps         247.6 ps         202.8 ps
clk skew                   36.0 ps          32.2 ps          30.8 ps
clk port registers, worst  +16.1 ps         +10.4 ps         -9.0 ps
fab_clk insertion, mean    284.6 ps         213.4 ps         172.8 ps
fab_clk skew               7.4 ps           10.4 ps          13.5 ps
fab_clk port registers     +5.0 ps          +5.9 ps          +6.9 ps
bank pins to clk mean      -64.1 to -25.7   -47.0 to -16.3   -37.0 to -11.0
=========================  ===============  ===============  ===============

No hold buffer drives a bank input. The 127 buffers in front of bank pins
are logic buffers.

Timing and routing
------------------

The flow's figures, in ps (placement wires after the tree, global routes,
then extracted wires after detailed routing):

================  =========  =========  =========  =========  =========
stage             clk SS     fab SS     hold SS    hold FF    TNS
================  =========  =========  =========  =========  =========
tree, repaired    +3.2       +56.0      +21.8      +7.6       0
global route      +3.8       +53.7      -13.4      -13.5      0
  repaired        +32.3      +66.7      +24.1      +6.7       0
detailed route    +35.0      +70.6      +19.1      +3.5       0
================  =========  =========  =========  =========  =========

Global routing left 5 gcell edges one track over the adjusted capacity, and
2 after repair, all with free tracks. The router ended clean, and its
checker found nothing on the filled layout. Repair added 6,765 hold buffers
in all, most in front of scan inputs. The layout holds 88,404 cells (fill
and taps aside) of 12,342 um2, 55.3% of the core with the banks, and
874,975 um of wire.

Sign-off
--------

The whole run (``-j 4``, 45 minutes) passed 28 checks, drc and lvs among
them, and failed only ``record``, since runs/signoff.csv has no row yet.
Setup slack is +36.5 ps and hold slack +3.8 ps, power 92.5 mW.

``r2_routed.png`` shows the routed layout, drawn by
``make build/apatite_hiz/final/apatite_hiz.png`` and reduced.

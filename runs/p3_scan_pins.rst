Run p3: scan pin budget in functional mode
==========================================

The RTL of commit 82a446e synthesized to 71,370 cells (26,003 um2 with the
banks, 8.6% SLVT) and gave a die of 286.5 x 190.9 um at 50.0% utilization.
The chains hold 17,618 flops in 16 chains of 1,101 and 1,102, with the lockup
latch in chain 1, where the 1,108 fabric flops end.

Failing paths
-------------

With the scan pins timed against both clocks at the L2 budget (475 ps
outside), two ``scan_out`` paths failed in the path delay group. Chain 12 ends
at the west end of the die and its pin is on the east edge, so the wire
through three repair buffers took 568 ps against 477 ps (-91.1 ps).

Fix
---

In functional mode the scan pins carry no data, so their outside delay is now
100 ps. That keeps each pin wire within a cycle without asking for a
particular chain order. Setup TNS went from -110.3 ps to 0.

Figures after the fix
---------------------

=================  ==========
clk setup WNS      +39.3 ps
fab_clk setup WNS  +72.1 ps
setup TNS          0.0 ps
hold WNS           +3.0 ps (ideal clocks)
overflow           0.0995
placed cell area   11,454.0 um2
=================  ==========

The worst clk paths go from the S-stage bank select (``s_pick_bank``) into the
M-stage cull and take registers (``m_cull_high`` +39.3 ps, ``m_take_tmax``
+45.0 ps) and around the merge loop (``w_record`` to ``w_record`` +40.3 ps,
``w_from_high1`` to ``w_record`` +49.2 ps). On fab_clk the port paths bind
(stage 2 to ``l2_out_data`` +72.1 ps, ``l2_in_data`` to stage 1 +80.0 ps).

Run p2: first placement of the RTL
==================================

The RTL of all units (before it was committed) synthesized to 74,751 cells,
19,922 of them registers, and placed with clk at -31.0 ps and fab_clk at
+80.3 ps (ideal clocks, slow corner, derates and uncertainty). The worst clk
path ran from ``u_merge.w_from_high1`` to ``u_merge.w_record`` in lane 0, the
merge loop.

Unconstrained ends
------------------

The flow checks found 34 unconstrained endpoints in functional mode: the 16
``scan_out`` pins, the scan inputs of the first flop of each chain, and the D
pins of both reset synchronizers' first stages. A ``set_max_delay`` from an
input without an input delay bounds nothing in the timer, so each reset now
has an input delay of 0 against its own clock beside its bound. The scan pins
got port delays in functional mode.

Clock crossings
---------------

The early sign-off run then failed ``constrained`` on crossings: the clock
groups left the path through the lockup latch (fab_clk to clk) and the scan
pins timed on the other clock without a bound. The clock groups were replaced
by a ``set_max_delay -ignore_clock_latency`` of the capturing period with
``set_false_path -hold`` in each direction. No functional path crosses, so
both bounds cover scan paths only.

Figures
-------

=================  ==========
clk setup WNS      -31.0 ps
fab_clk setup WNS  +80.3 ps
setup TNS          -1,345.6 ps
hold WNS           +10.8 ps
=================  ==========

Runs g1 and g2: the 1 GHz grade's trials
========================================

The grade is release 1.4's RTL synthesized and laid out from the start at
1 GHz on the late kit release (``make grade-final``), in release 1.2's
outline with its pins. Both trials ran in the working tree of /work/main at
8 layout threads and 4 synthesis threads. Run g1 is the flow as it stood
(commit bc23ac2 with the grade's settings), run g2 adds a second feed for
the banks that lead the register mean by less than 30 ps (commit 402f13d; the
same layout from the final form of that change, commit a7827f1).

What ran: the flow to global route, the path classes of
``scripts/path_classes.tcl`` on the global-route database (the router's own
timer, wires of a new global route, one path per endpoint), the flow to the
final layout, and sign-off. Run g1 had the whole sign-off; its power and IR
checks stopped on the workload's period (the bench ran the raster clock at
875 MHz) and its record had no row, and every other check passed. Run g2 had
``--only slack,electrical,power,ir`` with the workload at 1 ns, all four
passing, and ``make grade-checks`` on its final layout, all passing.

Trial g1: the flow as it stood
------------------------------

Synthesis at 1 GHz gave 63,496 cells (63,814 at 875 MHz), 11.9% SLVT. At
placement setup was -88.6 ps before repair and +50.4 ps after (ideal
clocks). After the tree +2.9 ps, at global route +23.1 ps, and routed +34.1
ps, with 0 routing violations; nine gcell edges above the adjusted capacity,
all with free tracks. Sign-off gave setup +28.9 ps at SS and hold +10.25 ps
at FF.

The worst setup endpoints at SS at global route, by class:

======================  =======  ==========  ========  ==================================================
class                   in 200   worst (ps)  below 0   cause
======================  =======  ==========  ========  ==================================================
merge loop (W)          154      +26.3       0         M to W record select chain, the plan's loop
merge, other            9        +29.3       0         pick entry into the merge's take flags
bound unit              35       +32.9       0         the plane's 44-bit corner sums into ``r_origin``
port                    2        +39.0       0         ``ras_y`` to the bank select in the I stage
clock-gate enables      0        +60.3       0         ``res_ready`` to the output queue's gates
lane, other             0        +95.7       0         entry decode into the valid bit
write buffer            0        +131.1      0         oldest-entry select
bank write              0        +134.6      0         write buffer to the bank data pins
output                  0        +185.6      0         queue count to the result tag
L2 stages               0        +226.8      0         stage 1 to stage 2, unchanged fabric clock
bank read               0        +662.6      0         218 ps access with its 10% derate, then one level
======================  =======  ==========  ========  ==================================================

Scan enable is held at 0 by case analysis in functional mode, so it has no
functional path; in shift mode the worst setup is +4.35 ns. No class misses,
so no RTL change was needed, and the design review's reserve for row 21 (the
writes-off bit folded into the unchanged case) was not used. At sign-off the
order changed: the port path ``ras_y[1]`` to ``u_input.d_bank[0]`` was worst
(+28.9 ps), ahead of the loop (+53.5 ps) and the bound unit (+55.5 ps),
because a port path has no common clock path to credit and its hold buffers
for FF sit in it (design review row 22b).

One check failed on the layout of g1: the banks led the register mean by
21.4 to 34.3 ps at SS with sign-off's extraction, and the four westmost
banks were up to 3.6 ps short of the plan's 25 ps (row 22e), because no tree
net near them arrives early enough.

Trial g2: banks fed again
-------------------------

With ``BANK_LEAD_FLOOR = 30`` the tree step feeds each bank under 30 ps again
from the six nearest tree nets that arrive early enough, keeps the feed whose
lead is nearest 50 ps, and repeats once for all banks. Seven banks moved in
the first round:

    bank clock g_lane[0].u_lane.g_bank[2].u_bank.u_ram/clk: round 1, lead 9.7 ps, fed again for 43.8 ps
    bank clock g_lane[1].u_lane.g_bank[0].u_bank.u_ram/clk: round 1, lead 3.4 ps, fed again for 39.2 ps

The leads are 33.4 to 65.7 ps at SS with sign-off's extraction, and 108
buffers or delay cells drive the bank inputs.

========================================  ==============  ==============
figure                                    g1              g2
========================================  ==============  ==============
setup at global route, flow (ps)          +23.1           +9.9
setup routed, flow (ps)                   +34.1           +17.5
setup at SS, sign-off (ps)                +28.9           +13.0
hold, sign-off, worst corner (ps)         +10.25 (FF)     +7.9 (FF, shift)
worst class at sign-off                   port, +28.9     port, +13.0
merge loop at SS, sign-off SPEF (ps)      +53.5           +42.9
bank lead at SS, sign-off SPEF (ps)       21.4 to 34.3    33.4 to 65.7
placed cells (sign-off; netlist for g2)   78,139          76,981
power on the workload at 1 ns (mW)        not run         94.3
========================================  ==============  ==============

The worst setup slack of each class, over every endpoint, at SS (ps): the
path classes at global route of both trials, and on g2's final layout with
sign-off's SPEF. The last column is the router's timer on sign-off's
parasitics, which credits the port paths more than sign-off does (sign-off
gives the port class +13.0 ps).

======================  ==============  ==============  ====================
class                   g1, global      g2, global      g2, sign-off SPEF
======================  ==============  ==============  ====================
merge loop (W)          +26.3           +15.4           +42.9
merge, other            +29.3           +15.0           +59.7
bound unit              +32.9           +24.2           +51.5
port                    +39.0           +25.2           +27.2
clock-gate enables      +60.3           +51.6           +67.4
reset                   +57.0           +100.4          +104.5
lane, other             +95.7           +70.4           +130.9
write buffer            +131.1          +118.6          +128.6
bank write              +134.6          +134.8          +142.8
output                  +185.6          +142.8          +192.7
L2 stages               +226.8          +225.8          +275.1
input register          +602.6          +612.1          +619.2
bank read               +662.6          +683.2          +693.3
======================  ==============  ==============  ====================

The worst path of g2 at sign-off is the same port path, ``ras_y[3]`` to
``u_input.d_bank[0]``: 16 gates of the bank select, all SLVT, and two hold
buffers at its end. The worse setup against g1 was not traced to one cause:
the new feeds move the tree's loads, and repair and hold repair then take
other choices. The margin is 1.3% of the period, and the grade keeps the
change for the bank lead.

Not run on either trial: the hand-off and its checks (they come with the
clean run), ``make merge-loop`` (the loop figure above is the path classes'
timing with sign-off's SPEF), and a clock-path slew limit, which no SDC sets.
Inside the fab_clk tree of g2 one leaf buffer input behind a long wire
reaches 74.6 ps at SS; sign-off's clock-pin bar (60 ps at TT) is met.

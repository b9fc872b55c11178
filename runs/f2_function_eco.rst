Runs f2 and f3: taking depth writes off into release 1.3's layout
===================================================================

Release 1.4 adds depth writes off (DEPTH_FUNC bit 3) as a functional ECO on
release 1.3's routed database, because the top holds that release's views
and placement. Two patches were tried on the same start: the routed layout
of run r9 (commit fddaae5), which ``make base`` rebuilds byte for byte.
Both patches come from the new RTL's synthesis (commit 3775831), which has
63,814 cells and 16,395 registers against 63,123 and 16,382.

What ran: ``scripts/eco_patch.py`` on the new synthesis and r9's final
netlist, then ``flow/eco_function.tcl`` on r9's routed database, in scratch
folders at the working tree of commit 3775831, each to the end of its
detailed routing. Times and slacks below are the flow's own, on the kit's
extraction rules; sign-off's come in runs r10 and e7.

Finding the changed registers
-----------------------------

A structural match of the new synthesis against the old one failed first.
Synthesis maps the whole block again, with other sizes, thresholds and gate
splits, so only 16,528 of 47,218 gates matched even with drive strength and
threshold ignored and buffers seen through, and 6,083 register inputs looked
changed. Matching by function served instead. Both netlists are simulated on
1,024 random patterns, with the same pattern on each register output, input
port and bank output, and a net of the new synthesis equals a routed net
whose pattern is the same. Nets with fewer than 8 ones or zeros are never
taken as equal. This found exactly the registers that the RTL change
touches: 512 bits of ``w_record`` and 48 of ``w_from_*`` in the merges, and
``w_write`` and ``w_active`` in each lane, 568 in all, and the 13 new
registers. The equivalence check proves the result, so a false match could
not pass unseen.

Run f2: the new synthesis's cones
---------------------------------

Copying the fan-in cone of each changed input back to nets that the routed
netlist holds gave 2,472 gates and 482 inverters, and swept 1,521 cells of
the old cones. The new cells were placed at the mean of their nets' pins;
legalization moved 1,015 of them more than 12 rows, and 7,420 nets were
routed again. Incremental global routing left an overflow of 12,299, and
detailed routing started at 13,108 violations and stopped at 184, after
which extraction refused the layout for 99 shorts and kept no parasitics.

The cones hold the merge loop's last levels, where the layout is densest,
and the synthesis had folded the new choice into them, so nothing of the
routed loop could stay.

Run f3: one selecting gate per changed input
--------------------------------------------

Every changed register's new next state equals its old one except when a
new register (the lane's ``m_write_off``) is set, and then it equals another
routed net, its inverse, or a constant. The patch script tests this on the
patterns for each changed input and gives it one gate: an AO22 between the
old net and that net (508 plus 4 with an inverter on the net), or an AND2
(40, for ``w_write``, ``w_active`` and the provenance bits that turn 0) or
an OR2 (16, those that turn 1). Where no such gate fits, the script falls
back to the cone of f2; here none did. The 13 new registers keep the cones
of the new synthesis (10 gates). 599 cells in all, and no old cone loses a
cell.

Each selecting gate is placed at the register that it drives, and each new
register at the nearest register on its clock gate, on that register's leaf
net. A first trial placed the gates at the mean of their pins, and the select
net (142 loads a lane) pulled them away from their registers: the old cone's
last gate then drove a long wire, and setup stayed at -239.8 ps after repair.
At the registers, legalization moved 10 cells more than 12 rows (20.1 um at
most), 5,873 nets were routed again, and detailed routing ended clean.

============================  ==============  ==============  ===========
figure                        r9 (start)      f2              f3
============================  ==============  ==============  ===========
patch cells                   -               2,967           599
cells swept                   -               1,521           0
cells added, after repair     -               -               1,140
cells resized / moved         -               -               225 / 2
nets routed again             -               7,420           5,873
route violations              0               184 (stopped)   0
setup, slow, functional       +41.6 ps        -               +20.6 ps
merge loop (W registers)      +48.9 ps        -               +20.6 ps
hold, fast                    +10.5 ps        -               +13.1 ps
============================  ==============  ==============  ===========

The merge loop is the plan's critical path. Its worst path after f3 runs
from ``g_lane[2].u_lane.u_merge.w_from_low1[0]`` to ``w_record[86]``; the
selecting gate adds its delay after the old cone, and repair took back the
rest of the wire. Before repair the select nets were unbuffered and the
loop read -815.0 ps.

The 13 registers joined the 13 shortest chains that hold no fabric flop and
no lockup latch, after the nearest flop of each, so the 16 chains hold
1,024 or 1,025 flops. The scan enable tree is dont_touch, and each new SE
pin was joined to its neighbour's leaf net with the mark lifted for that
connection alone.

Equivalence
-----------

The equivalence check proved f3's final netlist equal to the new RTL (EQUIVALENT, no
difference and no undecided point, with ``scan_en`` held at 0). The bad case
leaves the selecting gate of ``g_lane[1].u_lane.u_merge.w_record[100]`` out
of the patch and applies the rest to the base netlist; it ended
NOT-EQUIVALENT, exit 1. ``make equivalence-eco`` runs both.

Not checked here: sign-off of the f3 layout (runs r10 and e7), and gate-level
simulation of the patch.

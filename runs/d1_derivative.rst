Runs d1 to d6: layout of the two-lane derivative
================================================

The derivative is the design's RTL at ``LANES`` = 2, synthesized and laid out
at 875 MHz on the late kit release by ``make lanes2-final`` in its own
outline (plan, Two-lane derivative). Six trials ran from the same floorplan
script. Each was judged at placement and after routing, and d3 to d6 were
signed off with ``signoff run signoff/apatite_hiz_2lane.toml``. The flow
takes about 12 minutes from synthesis to GDS on this machine, and sign-off
about 23.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Run
     - Commit
     - What changed
   * - d1
     - 37db70f
     - first layout, with the first two-lane RTL (ten credits and eight
       buffer entries a lane)
   * - d2
     - d2d4baa
     - port registers skewed at the tree step (first form), same RTL; placed
       and routed, not signed off
   * - d3
     - 8d0ee17
     - the RTL without lane credits and with four entries (design review
       rows 24b and 24c), the port skew with capture gates fed from the
       nearest early tree net
   * - d4
     - 3628719
     - launch gates skewed only where their registers capture from the early
       port registers, tree buffers without loads removed
   * - d5
     - 9835acb
     - twelve feed candidates for a short bank, one delay buffer a launch gate
   * - d6
     - 8c3a1d9
     - port skew cut from 20 to 12 ps; the design's final layout

Floorplan and placement
-----------------------

The floorplan script derives the outline from the synthesized area at 50%.
On d3 to d5 the synthesis gives 36,654 cells and 4,922 um2 of cells with
21,775 um2 in all, so the die is 264.06 x 176.04 um and the core 259.74 x
171.72 um at 49.6% (``make check-floorplan``, 21 checks pass). The bank row
spans 248.6 um and leaves 5.2 and 5.9 um at its ends, where the L2 stages
spill into the band corners as planned. Placed timing at SS with scan flops,
clock gates, 5% OCV and the uncertainty in was +65.1 ps on d1 (worst path in
the bound unit, ``r_origin`` to ``s_tmin``), inside 5% of the period, so the
RTL needed no timing change and was frozen with the review's changes of d3.
Global routing left 69 overflowed tracks on d1 and 20 on d3, all on single
gcell edges, and detailed routing ended with no violation in every run.

The first placement held 53,299 cells with 32 spare clusters, 0.96%, under
the plan's 1%, so the derivative takes 40 clusters (640 cells, 1.29% of d4's
49,529 placed cells).

Hold buffers by class
---------------------

d1 took 4,817 hold buffers, 8.1% of its 59,276 placed cells, against 4,156
(5.2%) in the 1 GHz base. ``make hold-classes`` on its netlist with
sign-off's SPEF (each endpoint counted in the scene where its slack is
least, as run h1 did) gave::

    scene       endpoint  cause          buffers  endpoints
    fast_shift  D         port           1905     394      (ras_* into the input register)
    fast_shift  port      no clock       1088     475      (l2_out_data in shift)
    fast        D         port            842     463      (l2_in_* into stage 1)
    fast        D         capture later   396     340
    fast        SI        capture later   218     193
    fast        port      no clock        217     216      (res_* in func)

The port classes were 3,900 of the 4,817. Their cause is the port budget's
reference: a port path has no common clock path, so at FF sign-off takes the
reference register early and the port register late, about 19 ps of OCV on
200 ps of insertion, and with the 8 ps uncertainty and the 10 ps margin each
port bit took two to five buffers. The L2 outputs in shift were launched by
stage-2 registers 20 to 25 ps ahead of the scan clock's mean. The tree step
placed every port register within 5 ps of its clock's mean, so the tree was
not late; the cost is the budgets' own.

The fix is skew at the ports (``PORT_SKEW`` = 20 ps, the derivative's
setting): the gates of port capture registers are fed from a tree net that
puts them about 20 ps ahead of the mean, and the gates of launch registers
whose data come from those early registers (the L2 stage 2) take a delay
buffer. On d3 the result register was delayed as well, and its inputs then
took 623 buffers for the 216 it saved at ``res_*``, so from d4 a launch gate
is skewed only when its registers capture from the early ones. The counts:

=============================  ==========  ==========  ==========  ==========
class                          d1          d3          d4          d6
=============================  ==========  ==========  ==========  ==========
``ras_*`` and ``l2_in`` ports  2,747       1,561       1,097       911
``l2_out`` in shift            1,088       14          6           520
``res_*`` in func              217         -           106         2
register pairs, D and SI       614         1,627       992         965
other                          151         51          31          45
in the netlist                 4,817       3,253       2,232       2,443
share of placed cells          8.1%        6.5%        4.5%        4.9%
=============================  ==========  ==========  ==========  ==========

d3's register pairs include the 623 of the delayed result register. The
final layout, d6, carries 2,443 hold buffers, 4.9% of its 49,842 placed
cells, against 4,156 (5.2%) in the 1 GHz base. Its smaller skew at the L2
outputs costs 514 buffers against d4, the price of keeping the fabric's
port registers inside their limit (d5).

Other causes and fixes
----------------------

- d1's tree step stopped in the scan reorder: where a chain's first flop
  kept its place, its old scan-in link, driven by the port buffer, was
  destroyed and then joined again. The reorder now keeps the net it is about
  to reuse (commit 37db70f); the four-lane databases never met the case.
- d1's clock tree had four pins at 63.0 to 65.3 ps at SS with sign-off's
  SPEF, over the 60 ps limit, in the tree of a lane's write-buffer gate with
  eight entries. With four entries (d3) that tree is smaller, and the worst
  pin is 58.9 ps on d4.
- d3 left five tree leaf buffers that drove nothing, where the port skew and
  the bank feeds had moved their only loads (``make check-drives``). From d4
  the tree step removes such buffers (``CLOCK_TREE_PRUNE``), 7 on d4, and
  none is left.
- d4 left two banks of lane 0 (banks 4 and 5) leading the register mean by
  24.7 and 24.8 ps at SS against the plan's 25 ps, because none of the six
  nearest early nets suited them, and one L2 stage-2 register 47.0 ps after
  the fabric mean against the 47.6 ps port limit, where two delay buffers
  had overshot the skew. d5 gives a short bank twelve candidates and a
  launch gate one delay buffer unless it is still 10 ps short.
- d5 then put all four short banks' lead above 29 ps, but sign-off failed
  its port skew: the L2 stage 2, 12 to 20 ps after the fabric mean at FF,
  reached 48.8 ps after it at SS (``u_l2_pipe.g_group[7].stage2_group[45]``,
  limit 47.6 ps), since stage 1, fed early, pulled the mean the other way
  and the delays grow by half at SS. d6 skews both sides by 12 ps, and the
  same register is 43.1 ps after the mean at SS.

Sign-off
--------

d3 passed every check but the record, which had no row for the derivative
yet. d4 and d6 were signed off with ``--record``, and d6's run wrote the
row that stands in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS apatite_hiz_2lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make lanes2-checks`` passed every own check on d6 (floorplan, scan shift
through 16 chains of 660 flops, four-state reset, SLVT share 6.60%, clock
figures at each corner and mode with sign-off's SPEF, banned cells and the
drive-nothing check). d4 failed only the bank lead, d5 sign-off's port skew.

=================================  ============  ============  ============  ============
figure                             d3            d4            d5            d6
=================================  ============  ============  ============  ============
sign-off                           record only   PASS          port skew     PASS
setup at SS (ps)                   +52.9         +79.3         -             +68.1
hold at FF (ps)                    +11.8         +10.0         +5.9          +3.2
placed cells                       50,400        49,529        49,733        49,842
cell area (um2)                    7,254.8       7,179.5       7,157.7       7,180.8
sign-off power (mW)                -             81.5          -             81.3
worst clock pin at SS (ps)         -             58.9          -             59.2
least bank lead at SS (ps)         -             24.7          -             29.6
fabric port register (ps)          -             47.0          48.8          43.1
=================================  ============  ============  ============  ============

On d6 the worst hold paths at FF are ``ras_cover[64]`` into the input
register in functional mode (+5.8 ps) and ``l2_in_data[247]`` into the L2
stage 1 in scan shift (+3.2 ps), under the flow's 10 ps aim, which routing
took back after the tree step's repair; d4 kept +10.0 ps. d4's worst setup path is in the bound unit (``u_bound.r_origin[10]`` to
``s_tmin[63]``, +79.3 ps), then an ``l2_in`` port into stage 1 (+91.7 ps);
its worst hold paths are a merge-loop register pair and ``ras_cover[187]``
into the input register (+10.0 and +11.0 ps at FF).

Hand-off
--------

``make lanes2-handoff`` wrote d6's views (GDS, abstract LEF, netlist, SPEF
and an SDC and a Liberty view for each mode and corner, 6 SDC files and 9
reference pins from sign-off). The derivative's two lines of ``make
handoff-timing`` and ``make handoff-views`` were run by hand with the
targets' arguments; the targets themselves, which check all five databases,
were not run this round. Both fail on the derivative:

- Hand-off timing: 11 of 12 mode and corner figures equal sign-off's within
  0.1 ps, but functional setup at SS reads 65.6 ps against sign-off's
  68.1 ps. The path ``u_input.d_y[2]`` to ``u_bound.r_origin[18]`` is 6.9 ps
  slower than in sign-off, all of it at ``u_bound._7200_``
  (AOI321xp33, whose A1 and B1 share one net), 53.5 against 47.4 ps. With
  sign-off's own SS SPEF read into the check's timer the path is still
  65.6 ps, through B1, and 70.6 ps through A1, so the difference lies in the
  two timers' delay for that cell and not in the parasitics. Which timer is
  right for a net on two pins of one cell was not settled.
- Views against the block: six groups fail, ``scan_in`` and ``scan_out`` in
  shift at every corner, where the views read up to 26.7 ps less slack than
  the block (pessimistic), beyond the tree gap of 12.1 ps that explains the
  same groups on the four-lane databases. The port skew puts the L2 stages,
  where two chains start and end, 12 ps further from the raster tree, which
  the view's single clock pin cannot follow; the bounds were not extended.

The released databases
----------------------

The derivative's changes to the flow's scripts (the tree step, the scan
reorder, the spares' unit list, the synthesis script's defines) keep the
released databases' behaviour where their settings are unset. To check it,
the 1 GHz base was rebuilt from synthesis through the tree step at commit
2d717bb in a folder of its own (run x1): the synthesized netlist and the
DEFs of every stage from the floorplan to ``4_cts`` are byte for byte those
of the clean run r13. The later stages' scripts did not change. The
checkout's RTL at four lanes, synthesized as the 1 GHz ECO synthesizes it
(run x2), gives byte for byte the netlist from which r13's ECO found its
patch, so the metal-only ECO meets the same input. The 875 MHz databases
were not rebuilt.

Not checked or open
-------------------

- ``make handoff-timing`` and ``make handoff-views`` fail on the derivative
  as above, so ``make signoff`` ends with a failure until they are answered.

- d6's hold at FF is +5.8 ps at ``ras_cover[64]`` in functional mode and
  +3.2 ps at ``l2_in_data[247]`` in shift, inside sign-off's bar but under
  the 10 ps margin that the plan keeps for flat timing at the top (4 to 6
  ps). A scripted hold ECO on the routed database was not
  written in this round.
- The worst clock pin is 59.2 ps at SS against the 60 ps limit, on the tree
  of a lane's write-buffer gate.

- The bank figures rest on the banks' typical-only views and are estimates.
- Survivor 30 of the two-lane mutant draw (a drained entry kept as its
  bank's oldest for one more cycle, so the bank writes the same record again)
  has no proof and no test that shows it at the ports; the bars pass without
  it.

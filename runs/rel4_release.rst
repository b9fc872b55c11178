Release 1.3: runs r9, e6 and the release bars
=============================================

Release 1.3 lowers the standard cells' power at release 1.2's outline, pins
and L2 pin order. The RTL freeze is commit fae8154 (valid bits behind 24
clock gates a lane; runs w2, r7 and r8). Commit fddaae5 adds the hand-off
fixes of run v2 and changes nothing that the flow or sign-off reads.

What ran, in a clean clone of commit fddaae5 with an empty build folder,
eight threads, one command after the other:

- ``make signoff RUN=r9 ECO_RUN=e6`` (flow, ECO, both sign-offs compared
  with the record of runs r8 and e5, the own checks on both final layouts,
  the hand-off of both and its checks, the power reports and the worst
  paths); exit 0, about 73 minutes.
- ``make release`` (the release bars on both configurations).

Sign-off
--------

::

    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s        (both)

Every figure of the two report files equals runs r8 and e5 but the
simulator's time, so the flow repeated exactly. The own checks and the
hand-off steps, as printed::

    floorplan check: PASS (21 checks)                                   (both)
    scan shift PASS: 16 chains of 1023 to 1024 flops (16382 of 16382), 1 lockup latch(es), 3 inverting, 32786 bits checked over 3072 cycles, 0 mismatches
    reset x PASS: ras_ready rises at clk edge 3 after rst_n rises (3 or 4 allowed), 0 unknown or wrong samples
    slvt share PASS: 5.74% (frozen), 5.70% (ECO)
    clocks PASS                                                         (both)
    banned cells PASS (ECO: 75675 netlist instances, 827077 DEF instances, 0 banned)
    hand-off views PASS: outline 282.69 x 188.46 um, 1801 signal pins, 553 L2 pin order rows compared   (ECO against frozen, and each against release 1.2's record)
    apatite_hiz: PASS, every figure within 1.0 ps of sign-off          (hand-off read alone; same for the ECO)
    apatite_hiz: PASS, every group within 2.0 ps or within the bounds of a known cause (61 such differences) or of a pessimistic difference on record whose cause is not found (6, waived)
    apatite_hiz_eco: PASS, ... (56 such differences) ... (6, waived)
    PASS power_groups (both reconcile with sign-off within 0.05 mW)

Each check's bad case was refused first, as the log shows. The six waived
rows are ``res_in`` hold, in both modes at each corner (run v2).

Before and after
----------------

Release 1.2 (runs r5 and e2 of commit 3ff91f0, which its release build,
runs r6 and e3, repeated) against release 1.3 (runs r9 and e6); power at TT on the workload from
``make power-groups``, slack from sign-off:

==============================  ========  ========  ========  ========
figure                          r5        r9        e2        e6
==============================  ========  ========  ========  ========
synthesized cells               66,330    63,111    66,330    63,111
placed standard cells           79,096    75,118    79,713    75,663
cell area (um2)                 11,189    11,037    11,339    11,189
hold buffers                    3,817     3,030     4,434     3,575
setup SS (ps)                   +60.5     +53.8     +33.2     +32.9
hold SS, functional (ps)        +26.8     +29.3     +30.2     +36.0
hold TT, functional (ps)        +17.0     +17.1     +19.8     +21.3
hold FF, functional (ps)        +9.3      +9.4      +11.8     +13.0
worst hold, any mode (ps)       +9.3      +7.9      +11.8     +13.0
clock tree and gates (mW)       6.78      6.09      6.86      6.15
registers (mW)                  11.64     8.62      11.69     8.67
combinational logic (mW)        2.70      2.64      2.84      2.79
hold buffers (mW)               0.64      0.32      0.69      0.36
repair and port buffers (mW)    3.89      3.99      4.00      4.13
leakage (mW)                    0.04      0.05      0.05      0.05
standard cells (mW)             25.70     21.71     26.12     22.13
sign-off power (mW)             91.71     87.71     92.13     88.13
==============================  ========  ========  ========  ========

The standard cells take 15.5% less on the frozen database and 15.3% less on
the ECO database, against a target of at least 10%. Release 1.2's group
rows for the clock tree and the combinational logic follow the grouping of
run w1 (the clock gates with the tree, repaired logic with the logic); the
rows of a column are rounded and add up to its total within 0.02 mW. The ECO
added 545 cells, removed none, resized 2,021 and moved 1,095, and rerouted
8,434 nets (release 1.2: 617, 0, 1,805, 927 and 8,027).

Worst paths
-----------

From ``make worst-paths`` (sign-off's reports)::

    apatite_hiz  setup func SS  clk +53.8 ps  u_bound.r_x_near[0][1] -> u_bound.s_tmin[15] (27 cells)
                                 fab_clk +99.6 ps from l2_in_data[518]; path delay +71.6 ps
                 hold func FF    clk +10.4 ps, fab_clk +9.4 ps
                 setup shift SS  +4406.8 ps;  hold shift FF +7.9 ps
    apatite_hiz_eco setup func SS clk +32.9 ps, fab_clk +97.3 ps, path delay +70.7 ps
                 hold func FF    clk +13.0 ps, fab_clk +17.6 ps
                 setup shift SS  +4400.5 ps;  hold shift FF +13.0 ps

Release bars
------------

``make release`` in the same clone after ``make signoff``, exit 0, about 55
minutes::

    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both report files say release: true, and their figures equal those of runs
r8 and e5 but the simulator's time.

Open items of this release are in ``signoff/pending`` and the README: the
ban that sign-off cannot judge (``make check-banned`` stands in), control
mutant 101, the banks' power adder, the views' lumped pins and the waived
``res_ready`` hold arc, and the bank clock lead 3.8 ps short of the plan's
25 ps at one bank.

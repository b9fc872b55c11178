Runs r7 and e4: the freeze with gated valid bits
================================================

Run w2 put 3.1 mW of the 25.7 mW of standard cells into each lane's valid
bits, which sat on the free tree and took new data in about one cycle in a
thousand. Commit 3ff3023 puts them behind 24 clock gates a lane (design
review row 20), and commit 9426420 holds the floorplan at release 1.2's core
and die. A trial in a work tree (run g1: flow, ECO, and sign-off's power and
slack only) gave 87.71 mW frozen and 88.13 mW ECO, so the change went to a
new freeze.

``make signoff-record RUN=r7 ECO_RUN=e4`` ran in a clean clone of commit
ceded46 with an empty build folder, eight threads.

Result
------

::

    SIGNOFF PASS apatite_hiz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL apatite_hiz_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
            fail slew/func/SS: 3 pins over; worst u_l2_pipe.g_group[6].u_gate1.u_icg/SE 0.3383 ns (at most 0.32), u_l2_pipe.g_group[7].u_gate1.u_icg/SE 0.3367 ns (at most 0.32)
    FAIL chains trace from scan_in to scan_out (chain 5 branches or stops after g_lane[1].u_lane.g_bank[2].read_data[14]$_DFF_P_ (0 successors); chain 10 branches or stops after u_input.d_cover[175]$_DFF_P_ (0 successors))
    apatite_hiz shift SS hold differs by -2.2 ps: same path, l2_in_data[292] to u_l2_pipe.g_group[4].stage1_group[16]$_DFF_P_; here minus sign-off: arrival -2.3 ps, required -0.1 ps

Every other own check passed on both layouts (scan shift through 16 chains
with 0 mismatches, four-state reset, SLVT share 5.74% and 5.70%, clock
figures, no banned cell), and both hand-offs equal release 1.2's outline,
pins and L2 pin order (``make handoff-release``).

Three faults, three causes:

- ECO slew. Case analysis holds ``scan_en`` constant in both modes, so the
  ECO's repair left the scan enable tree alone, while sign-off judges its
  slew as if it switched. Under the release's slower cells one leaf net
  (``scan_en_tree_0_246``, BUFx4 into 24 clock-gate and flop SE pins) reached
  338 ps against 320. The ECO now lifts the case analysis and sizes up tree
  buffers whose loads pass 288 ps (commit fae8154). On r7's database it
  sized up one buffer and the worst load slew fell to 267.7 ps (ECO stage
  rerun alone, not signed off).
- Floorplan check. Repair had put a ``CKINVDCx20`` into two scan links, and
  the check's chain trace did not pass clock inverters, though the scan
  shift simulation did. The trace now passes CKINV and CKBUF cells (commit
  d7697f7), and the final DEF of r7 passes 21 of 21.
- Hand-off read alone. The port-budget procedure has a branch for the layout
  tool, which picks its reference register from a slightly different set
  than sign-off's timer. At shift SS it picked a register 2.3 ps earlier than
  sign-off's, which moved the worst hold by 2.2 ps, over the 1 ps bar. Run v1
  saw the same effect at under 0.1 ps. A resolving session in OpenROAD,
  which sign-off runs, took 96 s and still chose another register. This
  stays open.

Before and after
----------------

Sign-off figures, power at TT on the workload (``make power-groups``):

==============================  ========  ========  ========  ========
figure                          r5        r7        e2        e4
==============================  ========  ========  ========  ========
synthesized cells               66,330    63,111    66,330    63,111
placed standard cells           79,096    75,118    79,713    75,663
cell area (um2)                 11,189    11,037    11,339    11,189
hold buffers                    3,817     3,030     4,434     3,575
setup SS (ps)                   +60.5     +53.8     +33.2     +32.9
hold SS / TT / FF (ps)          +26.8 /   +29.3 /   +30.2 /   +36.0 /
                                +17.0 /   +17.1 /   +19.8 /   +21.3 /
                                +9.3      +9.4      +11.8     +13.0
worst hold, any mode (ps)       +9.3      +7.9      +11.8     +13.0
clock tree buffers (mW)         6.67      5.94      6.75      5.99
registers (mW)                  11.64     8.62      11.69     8.67
combinational logic (mW)        2.65      2.59      2.79      2.73
hold buffers (mW)               0.64      0.32      0.69      0.36
repair and port buffers (mW)    3.89      3.99      4.00      4.13
standard cells (mW)             25.70     21.71     26.12     22.13
sign-off power (mW)             91.71     87.71     92.13     88.13
==============================  ========  ========  ========  ========

The standard cells take 15.5% less on the frozen database (target at least
10%, so at most 23.13 mW) and 15.3% less on the ECO database (at most
23.51 mW). The die stays 282.69 x 188.46 um. The register row fell most,
since 3,072 flops no longer load on every edge, and the tree lost the
buffers that fed only them. Synthesis gave 3,219 fewer cells, because the
hold path of each valid bit is now the gate. The worst hold of any mode fell
to +7.9 ps (shift mode at FF), still positive.

The bank clock lead, which row 20 expected to move, was not measured here
beyond the clock report's pass at every corner.

Runs r8 and e5
--------------

With both fixes, ``make signoff-record RUN=r8 ECO_RUN=e5`` ran in a clean
clone of commit fae8154 with an empty build folder and wrote
``runs/signoff.csv``::

    SIGNOFF PASS apatite_hiz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan enable tree: 1 buffers sized up, worst load slew 267.7 ps

The frozen database equals r7's (87.71 mW, setup +53.8 ps, hold +7.9 ps at
worst), and every own check passed on it, the floorplan check with 21 of 21.
The ECO gives 88.13 mW, setup +32.9 ps and hold +13.0 ps at FF, and its
electrical check passes. ``record`` is not applicable with ``--record``.
After sign-off the run wrote the hand-off and the reports, and
``make signoff`` ended with exit 2 on two of them::

    apatite_hiz shift SS hold differs by -2.2 ps: same path, l2_in_data[292] to u_l2_pipe.g_group[4].stage1_group[16]$_DFF_P_
    apatite_hiz_eco: PASS, every figure within 1.0 ps of sign-off
    apatite_hiz: FAIL, 12 groups beyond 2.0 ps: func SS ras_in, func SS res_in, func TT ras_in, func TT res_in, func FF res_in, shift SS ras_in, ...
    apatite_hiz_eco: FAIL, 11 groups beyond 2.0 ps: func SS res_in, func TT res_in, func FF res_in, shift SS res_in, shift SS l2_in, ...

The first is the reference-register fault described for r7. The second is
new with this freeze and was not examined. Both hand-offs equal release
1.2's outline, pins and L2 pin order, both power splits reconcile with
sign-off, and the worst paths were read. ``make release`` has not run on
this freeze.

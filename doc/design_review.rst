=========================
Apatite-HiZ design review
=========================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Rows 1 to 14 are the findings of the first review
and rows 15 to 18 the cases of the second. Row 19 is the review of a proposed
resize of the write buffer, read against the plan, the requirements and the
proof before any RTL change, and row 20 that of clock gates on the lanes'
valid bits, read against the plan and the requirements before the RTL
changed. Row 21 is the review of depth writes off (release 1.4), read against
the plan and the requirements with the proposed RTL change, by cases worked
cycle by cycle through the merge loop, the write buffer, the lane credits and
the valid bits. Row 22 is the review of the 1 GHz speed grade's plan, read
against the requirements and the plan before any RTL change, by cases worked
through the merge loop, the port budgets, the bank paths and hold at FF, and
checked against the grade's first routed trial. Row 23 is the review of
release 1.6's spare cells, clock-path slew limit, metal-only ECO method and
guard band, read against the requirements and the plan before the change's
RTL was written, by cases worked through the change's gates on the nearest
spares, hold at FF, a spare flop in a scan chain and the aliasing rows. Row
24 is the review of the two-lane derivative (release 1.7), read against the
requirements and the plan alone before the derivative's RTL was integrated,
by cases worked cycle by cycle through the ready pattern, same-tile
footprints, bank conflicts, credits, latency, the floorplan, the budgets and
the clock and power plans, with a small cycle model of the plan's rules
written for the review and kept outside the repository. Every
fix of rows 1 to 21 is in the specification (Apatite-HiZ), the fixes of rows
22 and 23 are in the plan's speed-grade section and its Guard band section,
those of row 24 in the plan's and the interface's sections on the two-lane
derivative,
and where the design later departed from a first fix the row gives the rule
that answers it now.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 35 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Full-coverage raster order holds a write buffer slot from the accept to
       the end of its visibility, nine cycles and ten with the registered
       credit. Eight entries give 8 accepts in 9 cycles, 227.6 samples per
       cycle against 256.
     - serious
     - Every credit-counted store is sized from its slot life. Fixed at 10
       entries, derived by the slot simulation. The second visible cycle of a
       written entry was later dropped, since no lookup needs it. The ten are
       now the lane's credits (LANE_CREDITS), and row 19 cut the buffer to
       eight entries.
     - slot simulation in model/, workload run
   * - 2
     - A's entry is written to its bank in cycle 6. Same-tile B reaches D in
       cycle 7, hits the written entry and skips its read, and at S in cycle 9
       finds neither the expired entry nor bank data.
     - serious
     - First fixed by counting a written entry as absent at D. Now no read is
       skipped, and every footprint with coverage writes its record (no clean
       entries). A written entry stays visible at S for one cycle.
     - same_tile run, footprints 6, 7 and 8 apart
   * - 3
     - A footprint whose covered samples are all culled writes nothing. A
       same-tile footprint three cycles behind skips its read and finds no
       record at S.
     - serious
     - First fixed with clean entries. Now every footprint with coverage
       writes its record (no clean entries) and sets its valid bit.
     - same_tile run, culled footprint with same-tile ones 1 to 5 behind
   * - 4
     - With the bank clock 50 ps late, an SDFHx1 launch at FF (data 64 ps after
       its clock) needs 108 ps of hold, a slack of −44 ps on all 1,656 bank
       inputs.
     - serious
     - The bank clocks are fed about 50 ps early. The paths into the banks
       have the setup slack to pay for it.
     - clock tree run, hold slack at the bank pins at FF
   * - 5
     - The last footprint of a bin writes tile T. After a bin start, the
       next footprint on T hits the old buffer entry before the valid bit is
       consulted.
     - moderate
     - First fixed with a one-bit bin epoch. Now stale bits are set when a bin
       start passes S, and lookups happen at S (no epoch).
     - bin_start run
   * - 6
     - With the code as the top 16 fraction bits, 1.0 saturates at 0xFFFF, and
       a triangle at 0.99999 on a tile cleared to 1.0 is culled under LESS
       although it passes.
     - moderate
     - Code q stands for q/65535, so 0xFFFF is exactly 1.0.
     - depth_func run, cases run
   * - 7
     - ``fab_rst_n`` rises between two edges, and the synchronized reset
       clears the stage flags at the next two edges, so beats sent there
       vanish and ``l2_out_valid`` stays high into the reset.
     - moderate
     - The interface states the window in which the sender holds
       ``l2_in_valid`` low.
     - fabric_reset run, both_resets run
   * - 8
     - At LANES = 3, tile position 3 has no lane and nine banks hold 2,304 of
       3,072 records.
     - moderate
     - Elaboration stops unless LANES is 4. Fewer lanes is a derivative.
     - elaboration check, seen to fail at LANES = 3
   * - 9
     - About 15,300 scan flops at 0.36 um2 take 5,590 of the 6,000 um2
       planned for all cells.
     - moderate
     - Plan on 8,000 um2 and a core of about 273 x 182 um, and take the real
       figure from the first synthesis.
     - first synthesis run record
   * - 10
     - Corner selection by comparison, clamp, ceiling and a 16-bit compare make
       about 34 levels in S, about 1,345 ps at SS in LVT against 1,143.
     - moderate
     - The slope signs pick each tile's corner offsets in D, and R adds,
       clamps and quantizes, so the tile ranges are registers when S starts
       and S only compares.
     - placement run, worst S-stage path at SS
   * - 11
     - With most registers behind gates of 48 to 89 ps, ungated port
       registers sit outside 5% of the period (57 ps raster, 48 ps fabric)
       from the mean arrival.
     - moderate
     - Port registers sit behind gates like the rest, and the tree delays the
       few ungated ones.
     - clock tree run, skew script at every corner, sign-off clocks check
   * - 12
     - A configuration register gated on its packet sees no clock during
       reset, so a power-up clear depth of 0x0000 culls everything under
       LESS.
     - minor
     - A gate in front of registers that the reset clears has the reset in
       its enable.
     - raster_reset run, from a random start with a footprint before any
       configuration packet
   * - 13
     - The merge loop budget of 1,000 ps and the L2 middle segment of 920 ps
       leave out flop overheads and OCV (about 920 and 740 ps).
     - minor
     - Rows corrected. The L2 segment is buffered in the pin channels, since
       one flop cannot drive 250 um of M6 within the slew limit.
     - placement run, timing at SS
   * - 14
     - A bin of 768 footprints with one stalled bin start gives 255.7 samples
       per cycle, and a six-cycle drain 253.7.
     - minor
     - A bin start costs one transfer and no stall, and the figure counts
       footprint transfers within one bin. This now rests on the stale rule
       of row 5.
     - workload run over several bins
   * - 15
     - With a one-bit epoch, two bin starts close together give bin n+2 the
       epoch of bin n, whose entries still wait in the buffer and match again.
     - serious
     - Fixed by the stale rule. Stale bits are set when a bin start passes S,
       so there is no epoch to wrap.
     - bin_start run, bin starts back to back and close together
   * - 16
     - A clean entry replaces a dirty entry of the same tile that has not yet
       reached its bank, and the dirty update is lost.
     - serious
     - There are no clean entries. Every record is written to its bank.
     - same_tile run
   * - 17
     - A fully culled footprint on a clear tile sets the valid bit without a
       bank write, and a later footprint reads an old record from the bank.
     - serious
     - Every footprint with coverage writes its record, so the valid bit and
       the bank agree.
     - same_tile run
   * - 18
     - On narrow raster-order rectangles, a row change puts two entries on one
       bank, a write waits a cycle, and ten entries then stall
       ``ras_ready``.
     - moderate
     - The case was right for the plan as written, where a written entry
       stayed visible for two cycles and 11 entries were needed. Fixed by
       dropping the second visible cycle, which served no lookup, so 10
       entries cover the one-cycle bank wait.
     - slot simulation in model/, rectangles run
   * - 19
     - The write buffer shrinks to eight entries and keeps ten lane credits,
       because a credit also covers a footprint between its accept and W.
       Footprints on one bank of a lane back to back fill the buffer. If the
       footprint at W allocates while seven entries are dirty and one is in
       its visible cycle, it finds no free entry, its record is lost and its
       credit never returns, with nothing visible at the ports.
     - serious
     - None needed, since ten credits cannot reach that state. The accept
       before it needed a credit already in the counter, because
       ``ras_ready`` is registered, and a cycle without a bank read lets every
       bank drain its oldest entry. On a copy with eleven credits the state is
       reached in 15 cycles, so eight entries are exactly enough.
       ``ras_ready`` and every result stay as they are with ten entries. The
       resize was accepted for the next freeze, together with the slot model's
       own credit count, a proof run at eleven credits that must fail, an
       allocation assertion and the plan's sizing text. The buffer now has
       eight entries (WBUF_ENTRIES) and the lane ten credits (LANE_CREDITS).
       The testbench may not reach inside the design, so the allocation
       assertion stands in the write buffer and fires in every testbench run.
     - ``make prove`` and ``make prove-bad`` (eleven credits) on the RTL, the
       allocation assertion (four runs stop on it with seven entries), slot
       simulation with eight entries and ten credits
   * - 20
     - Each lane's 768 valid bits sit on the free tree under the rule for
       small control registers, and take new data in about one cycle in a
       thousand (3.1 mW of the 25.7 mW of standard cells, run w2). Gating
       them in groups of 32 per bank raises four cases. A gate enable stuck
       at 1 cannot be seen at the ports. The bank clock buffers tap tree nets
       that clock the valid bits, so the bank clock lead moves. The die is
       sized from the cell area, so the outline and every pin would move. And
       the change cannot be an ECO, whose configuration keeps logic and
       clock trees.
     - moderate
     - Accepted for a new freeze of both databases. Each gate's enable is
       proved in both directions: open whenever one of its registers would
       change, and only then. Two bad cases must fail, the enable tied to 1
       and the enable without the bin start. The core and die are held at the
       size of release 1.2, and the bank lead, the gate timing and the power
       are measured on the rebuilt layouts.
     - ``make prove-valid-gate`` and ``make prove-valid-gate-bad``, the
       floorplan check and the hand-off compare against release 1.2's pins,
       sign-off of both databases, ``make power-groups``
   * - 21
     - Depth writes off, three findings. (a) The proposed lane used
       ``m_write_off`` in the stage-flag block before its declaration. The
       simulator took it, but the proofs' reader stops on it, so the
       write-buffer bound and the valid-bit gate proof could not run. (b) The
       testbench and the committed case files carried random values in the
       unused bits of DEPTH_FUNC, so bit 3 now turned writes off at random and
       10 of the 12 testbench runs failed on the proposed RTL (``same_tile``
       in cycle 100). (c) The specification still said that every footprint
       with coverage writes its record, sets its valid bit and returns its
       credit only when it overwrites an entry, and listed the writes-off pass
       as a restriction. No fault was shown in the merge loop, the write
       buffer, the credits, the valid bits, BIN_START in D to W, DEPTH_FUNC in
       flight or the raster reset. A writes-off footprint takes no entry and
       returns its credit once at W, and a same-tile follower one, two or
       three and more behind sees the record that it saw.
     - serious (a), moderate (b), minor (c)
     - (a) The declaration moved up to the stage flags. (b) The testbench
       sends bit 3 only where a test means writes off, and the case generator
       keeps its random fill off bit 3 (only the random case set's packets
       changed, in that bit). (c) The interface gives the field, the state
       and a collision row for each case, and the plan keeps only the
       discarding shader as a restriction. The W registers take the record
       that M saw under a register select, which adds one gate to the loop;
       the reviewer's alternative, folding the bit into the unchanged case,
       stays in reserve should the loop lose its slack.
     - ``make prove`` and ``make prove-valid-gate`` (with a cover of a
       writes-off footprint leaving W and an assertion that it opens no gate,
       and a bad case that must fail on it), the ``writes_off`` testbench run
       and case set, model tests
   * - 22a
     - 1 GHz grade, merge loop at SS. The budget is right:
       (1,000 - 30 - 33 - 8) / 1.05 - 94 = 790.8 ps of logic, against 922.7 ps
       at 875 MHz. The plan takes the loop's 875 MHz slack as 38.4 ps, which
       is the installed kit's figure; on the late release the loop met
       875 MHz by 33.9 ps. The loop loses 138.5 ps (period less uncertainty),
       so release 1.4's loop as laid out would miss 1 GHz by about 105 ps,
       and about 100 of its 890 ps of logic must go with the RTL unchanged.
       The plan states neither figure. On the grade's first trial the loop
       meets 1 GHz by 53.5 ps at sign-off (an SLVT launch flop with 53.6 ps
       clock to output, 7.3 ps of clock OCV, 33.5 ps setup).
     - minor
     - In the plan (1 GHz speed grade): the grade's section cites 33.9 ps, the 105 ps
       shortfall and the trial's figure. The budget stands.
     - sign-off timing of the grade's run (func, SS); ``make merge-loop`` has
       not been run on the grade
   * - 22b
     - 1 GHz grade, ``ras_*`` inputs and ``res_ready`` at SS. The outside
       budgets are right (1,000 - 451 - 30 = 519 ps, 1,000 - 403 - 30 =
       567 ps), but they are not what the logic gets. A port path gets no
       common-path credit, so sign-off takes the reference register late
       (370.4 ps, mean 343.3 ps) and the capturing flop early (310.6 ps),
       59.8 ps in all. With 28.1 ps of setup, 431.1 ps remain from pin to
       flop. The I stage also holds logic that the plan does not list: bank
       and entry from ``ras_x`` and ``ras_y``, and the accept into four lane
       credit counters, the ready register and the input register's gate.
       Hold at FF asks for about 45 ps from each pin (``ras_cover[53]``:
       20.8 ps of clock, 8 ps uncertainty, 7.6 ps hold, 10 ps margin), and on
       the worst path its two hold buffers take 50.4 ps at SS. ``ras_valid``
       and ``res_ready`` also end at clock-gate enables that are clocked 190
       to 200 ps ahead of the reference and need 72 to 74 ps of setup, which
       leaves 257 and 293 ps from the pin. On the first trial the four
       tightest paths of the block are port paths: ``ras_y[1]`` to
       ``u_input.d_bank[0]`` +28.9 ps and ``d_bank[1]`` +40.8 ps, and
       ``ras_valid`` to a lane credit counter +46.4 and +48.6 ps. They come
       ahead of the merge loop (+53.5 ps), so the plan's statement that the
       loop is the path the grade presses on first does not hold.
     - moderate
     - In the plan (1 GHz speed grade): the port rows are derived in the loop row's form
       (about 430 ps from pin to flop, about 260 and 290 ps to the two
       gates), the I-stage logic behind the pins is listed, and the hold
       delay is reserved. The outside budgets are the specification's and
       stay.
     - sign-off timing of the grade's run (port paths, func SS and FF); no
       check covers the derived figures before sign-off
   * - 22c
     - 1 GHz grade, L2 ports. The unchanged figures hold:
       952.4 - 475 - 28.6 = 448.8 ps, and stage 1 to stage 2
       (952.4 - 28.6 - 33 - 15) / 1.05 - 94 = 740.1 ps (the limits and the SDC
       use 952.3 ps). On the trial stage 1 to stage 2 meets by 287.6 ps and
       stage 2 to ``l2_out`` by 101.8 ps. ``l2_in_valid`` ends at the
       stage-1 gate enables, whose clock (168.1 ps) leads the reference
       (370.1 ps) by 202 ps, so with 71.7 ps of gate setup it has 175 ps from
       the pin, not 450. It meets by 70.4 ps and is the fabric side's
       tightest port path.
     - minor
     - In the plan (1 GHz speed grade): the L2 row gives the 175 ps to the stage-1
       gates.
     - sign-off timing of the grade's run (``fab_clk``, SS)
   * - 22d
     - 1 GHz grade, bank paths at SS. The read row holds: 218 x 1.10 =
       239.8 ps in sign-off's path, and read data meets the read registers by
       680.8 to 699.7 ps. The write row takes 50 x 1.10 = 55 ps of setup, but
       the SDC derates only the banks' delays, so sign-off checks 50 ps (as
       the plan's hold figures assume). Unlike the loop row, the write row
       has no derate and no clock OCV. Its reason is also wrong. The Clock
       tree section gives the write path +110 to +219 ps at 875 MHz, not
       hundreds, and with the same delays that is -28.5 to +80.5 ps at
       1 GHz. The trial meets by 130.1 to 250.2 ps because synthesis at
       1 GHz sped the path up, not because the lead comes free.
     - minor
     - In the plan (1 GHz speed grade): (1,000 - 30 - 50 - 8 - lead) / 1.05 - 94, about
       750 ps at a 25 ps lead, with the 875 MHz slack and the trial's figure
       in the text.
     - sign-off timing of the grade's run (bank pins, SS and FF); the bank
       paths script has not been run on the grade
   * - 22e
     - 1 GHz grade, bank clock lead. The plan asks for at least 25 ps at every
       bank, and the grade's checks take 25 ps. The clock report of ``make
       check-clocks`` was run by hand on a copy of the trial's final layout
       with sign-off's parasitics. It gives 21.4 to 34.3 ps at SS (9.0 to
       24.5 ps at FF) and fails: lane 0's three banks and lane 1's bank 0
       lead by 21.4 to 24.0 ps. ``make grade-checks`` runs the same report on
       the same inputs, so it would fail, and ``make signoff`` with it. The four are the westmost banks of the
       row, where the clock tree step aimed at 50 ps and got 22.3 to 24.2 ps
       on placement wires. The lead still does its job: the bank inputs hold by
       22.6 to 40.4 ps at FF.
     - moderate
     - The aim stays at 50 ps and the floor at 25 ps. For the grade the clock
       tree step feeds each bank under 30 ps again from the nearest tree
       nets that arrive early enough, however far, and keeps the feed whose
       lead is nearest 50 ps (plan, 1 GHz speed grade). The second trial
       gives 33.4 to 65.7 ps at SS with sign-off's extraction.
     - ``make check-clocks`` in ``make grade-checks``, which fails a bank
       under 25 ps at SS (failed on the first trial's layout, passed on the
       second's)
   * - 22f
     - 1 GHz grade, hold at FF. No timing fault was shown. Sign-off gives
       +10.25 ps worst in both modes (scan inputs, at the flow's 10 ps
       margin), +14.5 ps at ``l2_in``, +28.4 ps at ``ras_*``, +32.3 ps at
       ``res_ready`` and +22.6 ps at the bank inputs, which the banks lead by
       only 9.0 to 24.5 ps at FF. In the clock report, port registers sit within 13.6 ps of the mean
       (limit 50 ps) and fabric ones within 12.7 ps (limit 47.6 ps). The late
       release's capacitance is in every extraction of the grade, so the
       10 ps margin now has to cover only flat timing at the top (4 to 6 ps).
       The plan's Hold margin section does not say this. It still counts the
       kit update as a later effect, and it leaves out the port hold delay
       that costs setup (row 22b).
     - minor
     - In the plan (1 GHz speed grade): one sentence on the grade's hold margin.
     - sign-off hold at FF, func and shift, of the grade's run; flat timing
       at the top is not covered
   * - 23a
     - Spare cells and "every cell serves the function". The 896 spares
       (98.8 um2) serve no function until a change wires them in, and the
       plan did not say so.
     - serious
     - The plan names the spares as the only cells without a function, asked
       for by release 1.6 so that a later change costs metal masks only,
       found by their prefix and counted apart by the checks.
     - ``make check-scan`` (spare flops outside the chains, any other flop
       there fails) and ``make check-slvt`` (share with and without spares)
   * - 23b
     - Guard band and the 875 MHz part. The interface promised rows 24 to 31
       with no word on the release. On release 1.5's RTL, a footprint at row
       24, column 5 under LESS with writes on writes its record into bank 2,
       entry 1, the record of row 0, column 5, and a later footprint there at
       depth 0x8000 is culled although the depth buffer still holds 1.0.
     - serious
     - The interface (Guard-band footprints) and the integration notes say
       that only the 1 GHz part of release 1.6 takes the guard band and that
       the 875 MHz part must never be sent rows 24 and up.
     - the guard-band runs of the testbench fail on release 1.5's RTL (run
       record of release 1.6); release 1.4's databases keep release 1.5's
       bench
   * - 23c
     - Guard change on shared spares. One OR2x2 per function bit reaching all
       four lanes drives about 390 um and 76 fF, with 740 to 770 ps of slew at
       the far lane against the 320 ps limit, though setup passes (about 680
       ps against 890 ps). The input stage's one cluster has too few gates
       for the change.
     - moderate
     - The ECO method buffers a patch net that spans more than 80 um: a spare
       buffer beside its spare gate drives it, and its loads are split, the
       far half behind a spare buffer at its centre, until every net spans
       80 um or less. New loads on a base net hang behind a spare buffer at
       its driver. Gates come from any cluster, nearest first. A first rule
       that looked only at the farthest load missed the writes-off net (330
       ps at SS in run m1).
     - sign-off electrical and slack of the ECO's database (run m1: failed
       with the first rule, passed with this one)
   * - 23d
     - Capacity. Release 1.4's change needed 508 AO22 gates, 127 a lane,
       against 11 a lane in the spares, and a spare in the merge loop costs
       about 60 to 75 ps at SS against +53.5 ps of slack.
     - moderate
     - The plan states the spares' capacity per lane and unit and that
       merge-loop changes and changes of that size need new base layers.
     - none (a statement of scope)
   * - 23e
     - Hold with spares only. A spare BUFx2, BUFx4 or inverter pair gives 14
       to 18 ps at FF, about 50 ps a cluster; a moved register input also
       loses any hold buffers in front of it.
     - moderate
     - The plan states the hold capacity. The ECO keeps every hold buffer of
       the base in place and moves a register input only to a spare's
       output.
     - sign-off hold at FF, func and shift, of the ECO's database
   * - 23f
     - A spare flop in a chain. Fourteen chains hold 1,024 flops, so a spare
       stitched next to its nearest flop makes 1,025 against 1,023 in most
       places; the order by clock arrival breaks shift hold when its clock
       is more than about 9 ps late; its clock pin tied low must move to a
       gate's leaf, which the frozen clock tree sees; an L2 spare in a
       raster chain crosses domains without a lockup latch; SE and SI must
       leave the tie.
     - moderate
     - The plan's rule: a used spare flop's clock goes to the leaf of the gate
       that its function needs, the frozen configuration then leaves the
       clock tree out with that reason, and the flop joins the shortest chain
       of its own domain between the two flops whose arrival at FF brackets
       its own, with SE on the scan enable tree and SI on its predecessor.
     - ``make check-scan`` fails a clocked spare flop outside a chain (bad
       case ``spare_clock``); release 1.6's change uses no spare flop
   * - 23g
     - Clock slew estimate against extraction. The late release's
       ``set_wire_rc -clock`` keeps 0.1445 fF/um where M1 to M4 read 0.169 to
       0.208 fF/um, so a leaf built to 60 ps extracts at 66 to 76 ps.
     - moderate
     - The tree step aims at 85% of the limit, with buffers at most 80 um
       apart, BUFx12f bank feeds and feeds chosen by slew (plan, Clock-path
       slew).
     - ``make check-clocks`` at each corner and mode with sign-off's
       extraction on the base and the ECO
   * - 23h
     - Shift SDC. The plan kept the 875 MHz shift SDC for the grade and also
       put the limit in the grade's SDC of each mode, which cannot both hold.
     - minor
     - The grade has its own shift SDC, the 875 MHz one with the limit on
       ``scan_clk``, which both clock ports carry in shift mode.
     - sign-off sdc and electrical in shift mode; ``make check-clocks`` in
       shift mode
   * - 23i
     - Tied spare clock pins in the clock figures. Read as clock pins, the
       56 spare flops would pass at a tie or move the register mean by about
       1.2 ps.
     - minor
     - ``make check-clocks`` walks the network from the clock ports and skips
       cells named ``spare_``.
     - ``make check-clocks`` on the base and the ECO
   * - 23j
     - Patch cells against the spare mix. Synthesis maps the patch freely
       (AOI, OAI, NAND3), while the spares offer 11 functions.
     - minor
     - The mapping takes a spare that computes the gate's function with its
       inputs in any order and unused inputs tied low, or its inverse and a
       spare inverter, and fails the stage when neither exists, which is
       then a finding for the spare plan.
     - the ECO's patch and mapping log (run record of release 1.6)
   * - 23k
     - "None of them stalls the port". Column x, rows 0, 3, ... 21, 24, 27
       and 30 repeated read one bank only, so no write drains and
       ``ras_ready`` falls in cycles 10 to 13, as for footprints of the bin.
     - minor
     - The interface says that a guard-band footprint takes no buffer entry
       and lowers ``ras_ready`` no more often than a footprint of the bin on
       the same bank.
     - none beyond the Collisions rules already tested
   * - 23l
     - Guard-band texts and tests. No run sent rows 24 to 31, the valid-bit
       row did not exclude them, the Bound unit section still gave SY at
       most 383, and the cluster counts did not show how they follow the
       units' cells.
     - moderate
     - Directed and random guard-band runs in the testbench; the texts fixed
       (valid bits, SY up to 511, clusters by the cells after the first
       placement, one per unit first).
     - the testbench's guard-band runs in the bench, CI and sign-off
   * - 24a
     - Stride 3 at two lanes. Consecutive reads of a lane differ in the low
       bank bit, so no bank is read two cycles in a row, and at the full
       rate a write never meets a read of its bank. The plan said that
       stride-3 traffic lowers ``ras_ready`` until the buffer drains, which
       cannot happen.
     - moderate
     - The plan states the general rule (a bank is read at most every second
       cycle, a write waits one cycle only after an odd accept gap), and the
       interface gives ``ras_ready`` exactly: low in the cycle after each
       FOOTPRINT, in reset and while four results are outstanding.
     - the testbench checks ``ras_ready`` cycle by cycle at two lanes on
       stride 3, with and without odd gaps
   * - 24b
     - Write buffer size at two lanes. An entry is busy two cycles (three
       when its write waits) and the busy entries come from at most two
       footprints, so at most three or four are ever busy; eight would leave
       entries that serve no function, as row 19 found for four lanes.
     - moderate
     - WBUF_ENTRIES at two lanes comes from the write-buffer proof at two
       lanes.
     - ``make prove`` and its bad case at two lanes
   * - 24c
     - Lane credits at two lanes. With 10 credits and two a footprint the
       check can never fail before an accept, so the counters would serve no
       function.
     - moderate
     - At two lanes the lanes have no credits. ``ras_ready`` follows the
       rate, the reset and the output slots, and the proof shows that an
       allocating write always finds a free entry without a credit check.
     - ``make prove`` at two lanes with the credit check absent; the
       testbench's ready-pattern runs
   * - 24d
     - Size table and outline. The area column did not add up (8,100 um2
       against rows of 14,760 um2, with the banks counted in a lane's cells),
       and at the four-lane block's 0.12 um2 a cell the cells come to about
       5,760 um2, so the 273 x 182 um outline would start at 45%.
     - moderate
     - Table corrected (lanes about 2,100 um2 without their banks), outline
       derived from the synthesized area by the floorplan script, corrected
       again at the first synthesis.
     - ``make check-floorplan`` (utilization at the floorplan within 48 to
       52%) on the derivative's layouts
   * - 24e
     - Bank row fit. At about 260 um of core width the 249 um row leaves
       about 5.7 um at each end for an L2 stage of 553 flops.
     - moderate
     - The plan states the row budget: pairs' backs abutted, the L2 stages
       at the row ends spilling into the band corners, and the floorplan
       stops when the core is narrower than the row and 4 um at each end.
     - the derivative's first placement and its layout picture
   * - 24f
     - Missing path. At D the lane selects its half's 64 coverage bits and
       ORs them into the read enable, which drives the valid-bit read, the
       write-drain choice and six banks' address and enable muxes over
       about 124 um.
     - moderate
     - The path is in the derivative's budgets, with the fix ready (each
       tile's coverage OR registered at I) if placed timing shows it short.
     - the derivative's placed and routed timing by class
   * - 24g
     - Clock checks on the derivative. The 60 ps clock-path limit and the
       bank-feed retry were tied only to the 1 GHz grade.
     - moderate
     - ``make check-clocks`` and ``make check-drives`` run on the
       derivative's final layout in ``make signoff``, and the tree step
       feeds a bank again under 30 ps of lead.
     - ``make lanes2-checks`` in ``make signoff``
   * - 24h
     - Same-tile spacings of 3 and 5 cycles occur after a gap and were not
       in the table.
     - minor
     - The plan's table gives every spacing, with the waited write at 5.
     - the testbench's same-tile runs with gaps
   * - 24i
     - A write waits one cycle after an odd accept gap, which the plan did
       not say.
     - minor
     - Stated with its example (width 4 with a DEPTH_FUNC at each row end).
     - the rectangle runs with configuration packets at row ends
   * - 24j
     - The spare count of 32 clusters followed from neither reading of the
       rule.
     - minor
     - Derived from the placed count: the first placement held 53,299
       cells, 0.96% of them spares with 32 clusters, so the derivative takes
       40 clusters, 1% up to 64,000 placed cells; one per unit of six first.
     - ``make check-scan`` and the spare placement log
   * - 24k
     - Texts that contradicted the derivative: the guard band at 875 MHz, the
       elaboration stop for any count but 4, "4 x 768" valid bits, the 256
       samples per cycle goal and sizes left as expected.
     - minor
     - Each text now names the derivative.
     - none beyond reading
   * - 24l
     - "Release 1.2's pin order" could mean the heights too, which a die of
       another height cannot keep.
     - minor
     - Bit order and track pattern kept, heights from the derivative's
       outline, written to its pin-order file.
     - ``make check-floorplan`` (L2 twins at equal heights)
   * - 24m
     - A reference to a section that did not exist.
     - minor
     - The first synthesis's figures stand in the derivative's run record.
     - none beyond reading

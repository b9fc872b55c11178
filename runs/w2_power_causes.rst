Run w2: standard-cell power by cause
====================================

Apatite-HiZ burns 91.7 mW on the testbench workload in run r5 and 92.1 mW in
run e2. Of that, the twelve banks count 30.0 mW of their own Liberty power
and 36.0 mW of the limits' 3 mW per bank, which leaves 25.70 mW of standard
cells in r5 and 26.12 mW in e2. This record breaks the 25.70 mW down to its
causes, from the sign-off's own outputs, and estimates what a change at each
cause would remove. No design change was made.

``make power-causes`` runs
``scripts/power_causes.py`` on both databases, here with ``SIGNOFF_OUT``
set to the released runs' sign-off folder and ``KIT_UPDATE`` to their kit
update (about 30 s). It reads the sign-off's
per-instance power table (TT, workload), its activity annotation and
``report.json``, the final netlist of each database and the TT Liberty (the
kit's for r5, the update's for e2). It first feeds itself an activity file
with one clock gate's GCLK pin removed, which must be refused::

    bad case gclk_missing, must fail: FAIL no activity for pin g_lane[0].u_lane.g_bank[0].u_read_gate.u_icg.GCLK
    apatite_hiz:   standard cells                                 25.703
    apatite_hiz_eco:   standard cells                                 26.119

The rows of the power table add up to the sign-off's clock, sequential and
combinational figures exactly (25.703 mW), so every figure below is a part
of the sign-off's own number. All rates come from per-pin toggle rates and
static probabilities (the activity run has no cell delays, so glitches are
left out).

Where the power goes
--------------------

=====================================================  ========  ========
part (r5)                                              cells     mW
=====================================================  ========  ========
registers (their clock pins about 8.9 of it)           16,382    11.65
clock tree cells, ``clk``                              862       4.96
clock tree cells, ``fab_clk``                          179       1.72
clock gates                                            93        0.11
repair buffers (rebuffer, load slew, remap)            7,716     2.97
port buffers (input and output)                        1,161     0.98
hold buffers                                           3,817     0.64
logic named by synthesis                               48,118    2.68
=====================================================  ========  ========

The clock is the bulk of it. The register clock pins take about 8.9 mW and
the trees 6.7 mW, about 15.6 mW of 25.7. We took the clock-pin energy from
the Liberty CLK-pin ``internal_power`` tables (rise plus fall, both supply
groups, mean over the states with SE low), 1.10 fJ a cycle for SDFHx1 (RVT)
at 20 ps, nearly flat from 10 to 40 ps, times each pin's toggle rate. As a
check, the 203 SDFHx1 registers whose D, SI and output never toggle show
1.21 fJ a cycle in the sign-off table, so the Liberty figure may be about
10% low. Tree power is split among the sinks below each tree cell and gate,
evenly by count.

Registers and clock gates
-------------------------

========================  =======  =========  ===========  ============  ===========
unit (r5, lanes summed)   gated    free tree  clock pins   all register  tree share
                                              mW           mW            mW
========================  =======  =========  ===========  ============  ===========
input                     419      5          0.38         0.42          0.27
bound                     460      1          0.45         0.58          0.24
lane                      2,412    3,172      4.07         4.48          2.31
lane merge                0        1,840      1.79         2.13          1.01
lane write buffer         4,416    496        0.88         1.23          0.73
output                    2,034    17         0.37         0.45          0.32
L2 pipe                   1,104    2          0.98         2.36          1.72
resets                    0        4          0.01         0.01          0.04
all                       10,845   5,537      8.91         11.65         6.62
========================  =======  =========  ===========  ============  ===========

In the table of gates, "open" is the GCLK toggle rate over twice the clock,
and "busiest Q" the fastest output toggle rate of the registers behind it
over the clock. A bit that is loaded with its own value does not toggle, so
busiest Q is only a lower bound on the share of cycles in which the group
takes new data. We did not measure more than that.

=================================  =====  =========  =====  ==========  ======
gate group (r5)                    gates  registers  open   busiest Q   mean Q
=================================  =====  =========  =====  ==========  ======
``u_input.u_input_gate``           1      384        0.992  0.991       0.035
``u_bound.u_r_gate``               1      332        0.991  0.439       0.019
``u_bound.u_s_gate``               1      128        0.991  0.432       0.301
lane ``u_r_gate``, ``u_s_gate``    8      796        0.754  0.505       0.03
lane ``u_m_gate``, ``u_w_gate``    8      80         0.754  0.505       0.153
lane bank read gates               12     1,536      0.251  0.111       0.022
write buffer entry gates           32     4,416      0.094  0.251       0.009
``u_output`` stage gates           4      88         0.991  0.990       0.180
``u_output.u_output_gate``         1      278        0.991  0.990       0.041
``u_output`` queue entry gates     6      1,668      0.000  0.000       0.000
L2 stage 1 and stage 2 gates       16     1,104      0.758  0.393       0.379
configuration gates                3      35         0.002  0.000       0.000
=================================  =====  =========  =====  ==========  ======

The gates follow their valid signals as the plan intends (a footprint in
99% of cycles, coverage in each lane in 75%, an L2 beat in 76%). Two groups
load far more often than their data moves: the bound's corner offsets
(``r_x_near``, ``r_x_far``, ``r_y_near``, ``r_y_far``, 288 bits) and the
input register's slopes and ``z0`` (96 bits) are loaded with every
footprint but change in 0.1 to 0.2% of cycles, because the workload's
triangles span many footprints.

The registers loaded in every cycle are on the free tree. Those that hold
most power:

==================================  ======  =============  ===========  ==========
RTL signal (r5, four lanes)         bits    registers mW   tree share   busiest Q
==================================  ======  =============  ===========  ==========
``hiz_lane.valid_bits``             3,072   3.10           1.47         0.001
``hiz_merge.w_record``              512     0.60           0.28         0.336
``hiz_merge.m_record``              512     0.55           0.29         0.215
``hiz_merge.m_cover``               256     0.27           0.14         0.029
``hiz_merge.w_survivors``           256     0.26           0.13         0.031
``hiz_merge.m_tmin``, ``m_tmax``    128     0.26           0.08         0.432
``hiz_write_buffer.age``            112     0.13           0.06         0.507
``hiz_write_buffer.oldest``,        192     0.23           0.10         0.399
``oldest_select``
==================================  ======  =============  ===========  ==========

The valid bits are read at D, but a bit takes new data only when a footprint
at W sets it or a bin start clears all of them, in about 0.1% of cycles per
bit. The whole M and W stage of ``hiz_merge`` (1,840 registers with the
small compare and provenance bits) is on the free tree, although the plan
gates each lane's stage registers on the incoming stage valid. Its values
are used only when the lane is active at M or W, in 75% of cycles. In the
other 25% they still change: ``m_tmin`` and ``m_tmax`` follow the shared
tile range of every footprint, and ``w_record`` follows them.

Clock trees
-----------

===========  ===========  =======  =======  ====
clock        part         level    buffers  mW
===========  ===========  =======  =======  ====
``clk``      root         1 to 6   41       0.61
``clk``      root         7        51       0.62
``clk``      root         8        190      1.82
``clk``      below gates  1 to 3   568      1.74
``clk``      bank clock   -        12       0.17
``fab_clk``  root         1 to 10  35       0.34
``fab_clk``  below gates  1 to 3   144      1.39
===========  ===========  =======  =======  ====

No tree uses inverters. Against them, the register clock pins take 7.93 mW
on ``clk`` (15,274 pins) and 0.98 mW on ``fab_clk`` (1,108 pins), and the
gates 0.08 and 0.03 mW. The fabric tree costs 1.55 uW a register against
0.32 uW on ``clk``, because its two stages lie along the west and east
edges.

Hold and repair buffers
-----------------------

Each flow-inserted buffer was followed through the buffers after it to the
pins it reaches, and a D endpoint is named by the source behind the chain.

================================================  =========  =====  =========  =====
cause (endpoint)                                  r5 cells   mW     e2 cells   mW
================================================  =========  =====  =========  =====
hold, L2 stage 1 D from ``l2_in_data``            719        0.361  764        0.387
hold, bank inputs                                 615        0.157  615        0.158
hold, output ports (``l2_out_data``, res_cover)   305        0.064  309        0.066
hold, input register D from ``ras_*``             1,300      0.034  1,302      0.034
hold, register D inside the block                 297        0.012  548        0.019
hold, other logic and the reset synchronizers     141        0.008  161        0.008
hold, scan inputs SI                              440        0.007  735        0.012
rebuffer, ``l2_in_data`` to stage 1               406        0.803  406        0.825
rebuffer, stage 1 to stage 2                      291        0.451  291        0.468
rebuffer, to ``l2_out_data``                      248        0.305  248        0.309
port buffers, ``l2_in_data``, ``l2_out_data``     501        0.947  501        0.970
rebuffer, other logic                             3,890      0.762  3,890      0.786
================================================  =========  =====  =========  =====

Run h1 sorted the hold buffers by the scene that binds them. An earlier
session's output of ``scripts/hold_buffers.tcl`` on the r5 layout, which we
read but did not rerun, puts the 719 buffers at the L2 stage-1 D pins in
the fast functional scene, and the 305 at output ports in the fast shift
scene. So in r5 the L2 stage-1 inputs are bound by the functional port
budget, which starts at the mean clock arrival, and not by scan shift. The
shift-mode buffers sit at the outputs (``l2_out_data`` and ``res_cover``),
where the README of release 1.1 had put them at the inputs. Scan-input
buffers cost almost nothing on the workload (SI follows a data output that
rarely toggles). The ECO added 617 hold buffers, mostly at scan inputs and
lane D pins, for 0.04 mW.

The L2 return as a whole takes about 7.7 mW in r5: registers 2.36, fabric
tree and gates 1.76, the polarity inverters of ``u_l2_pipe`` 0.56 and the
buffers above 3.04. Its data changes on 38% of fabric cycles on the
workload, and most of this is the cost of carrying 552 bits across the
block, which the specification asks for.

Logic toggling without valid data
---------------------------------

==============================  ======  =====  ============
block (r5, four lanes)          cells   mW     valid share
==============================  ======  =====  ============
``hiz_merge``                   18,352  0.72   0.754
``hiz_bank`` inputs (write      8,260   0.66   0.754
data and address muxes)
``hiz_l2_pipe`` (inverters)     551     0.56   0.758
``hiz_bound``                   3,815   0.29   0.991
top level (port inverters)      1,198   0.19   -
``hiz_lane``, other             11,614  0.15   0.754
``hiz_write_buffer``            2,702   0.09   0.754
==============================  ======  =====  ============

Synthesis names the cells only down to the module, so the 64-bit masks and
the compares cannot be told apart by name. The shared tile range
(``s_tmin``, ``s_tmax``) changes with every footprint, so the S-stage
compares of a lane toggle also in the 25% of footprints with no coverage in
it. The masks are already cut by ``s_active`` (``m_cover``) and by
``w_survivor_enable``. The bank write-data mux follows ``oldest_select`` and
the entry records in every cycle, while each bank is written in a quarter
of them.

Banks
-----

Every bank has its chip enable high in 0.50 of cycles and its write enable
in 0.25, the same in all twelve (0.496 to 0.509). Reads equal a third of the
lane's active share, so every footprint with coverage reads its bank, and
every one writes its record back. The valid bit was set for 64 to 66% of
the active footprints (``r_valid_bit``, held while idle), and the bank data
was picked for exactly those. No footprint took the M bypass, the W record
or a buffer entry on this workload. About a third of the reads therefore
return data that S discards for the clear record. How many writes carry an
unchanged record cannot be told from per-pin rates.

The banks' Liberty energy (1.345 pJ on each clock edge) does not depend on
the chip enable, so fewer accesses save nothing in this model. Only gating a
bank's clock would, about half of the 30.0 mW at the present access rate
and more with the invalid reads skipped. That saving is listed apart below.

Causes ranked, with estimates
-----------------------------

The savings are estimates from the tables above and were not checked by a
rebuilt layout or a new power run.

====  ==============================================================  =============
rank  change at the cause                                             estimate (mW)
====  ==============================================================  =============
1     gate ``valid_bits`` per bank and group of 32 entries            about 4.0
2     gate the M and W registers of ``hiz_merge`` on the stage valid  0.7 to 1.0
3     load the corner offsets and slopes only when the plane changes  up to 0.5
4     a real hold budget on ``l2_in_data`` (or an earlier stage 1)    up to 0.36
5     hold the bank write-data mux when no write is due               up to 0.3
6     a tile-range register per lane, gated on its ``r_active``       about 0.2
7     a longer clock lead for the six late banks                      up to 0.16
8     gate the write buffer's age matrix on a take                    about 0.1
====  ==============================================================  =============

What each change costs:

1. 96 gates with a small decode. The enable is made of W-stage registers
   (``w_active``, ``w_bank``, ``w_entry``), the reset and the bin start, so
   its timing is easy. It needs the plan's rule for small registers changed,
   an enable proof like the bound unit's, and the bench and mutant reruns.
2. Eight gates, as the plan already asks for the lane's stage registers.
   The merge loop is the critical path, and its M and W clocks then pass a
   gate, so the tree must balance them again.
3. Either a 96-bit compare at the input or a new-plane flag on the
   rasterizer port. The saving depends on the workload's triangle size.
4. A change of the interface and of the functional SDC, agreed with the top
   (the texture unit's launch and wire give a hold budget above 0 ps).
5. The mux sits on the path to the bank pins, which has +110 ps of setup at
   SS.
6. Four gates instead of one, and 512 more register bits if each lane keeps
   its own copy.
7. A tree level of its own near the late banks, as the plan notes.
8. Small. The write buffer's proofs must be rerun.

The first change alone exceeds 10% of the standard-cell power (2.57 mW) by
the estimate, and the first four together reach about 5.5 mW. Apart from
these, a gate on each bank's clock driven by its chip enable would take
roughly 15 mW off the banks' Liberty figure. It would move the bank clock
lead that the bank inputs' hold relies on, and the real SRAM's power depends
on the chip enable anyway.

Run e2
------

The ECO's standard cells take 26.12 mW, 0.42 mW more than r5. The registers,
trees and gates are the same cells on the same activity, and they take 0.12
mW more under the update's Liberty and extraction (11.69 and 6.75 mW). The
617 added hold buffers take 0.04 mW, the resized logic 0.14 mW more and the
repair buffers 0.08 mW more. The ranking does not change.

Not measured
------------

- Cycle-by-cycle activity. Per-pin rates give only bounds on how often a
  gate's registers take new data and on the logic that toggles in idle
  cycles.
- Glitch power, which the zero-delay activity run leaves out.
- The scene of each hold buffer was not recomputed (see above).
- The clock-pin power rests on the Liberty tables at 20 ps, which read about
  10% below the sign-off's own figure for idle registers.
- The share of writes that carry an unchanged record.
- None of the estimated savings was built or timed.

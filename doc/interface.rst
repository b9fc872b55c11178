=====================
Apatite-HiZ interface
=====================

Apatite-HiZ takes packets from the rasterizer and returns one result for each
footprint to the depth stage, both on the raster clock ``clk``. A footprint
carries the coverage of 2x2 tiles of 8x8 samples and the depth plane of its
triangle, and its result carries the samples that survive the cull. The
texture unit's L2 return passes through the block on the fabric clock
``fab_clk`` and has no relation to the rest of the block. The rules by which
samples are culled are given in the specification (Apatite-HiZ, section Cull,
merge and fold).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - raster clock, 875 MHz
   * - ``rst_n``
     - in
     - 1
     - none
     - raster domain reset, active low, asynchronous
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 1.05 GHz, asynchronous to ``clk``
   * - ``fab_rst_n``
     - in
     - 1
     - none
     - fabric domain reset, active low, asynchronous
   * - ``ras_valid``
     - in
     - 1
     - ``clk``
     - the sender offers a packet
   * - ``ras_ready``
     - out
     - 1
     - ``clk``
     - the unit can take a packet
   * - ``ras_kind``
     - in
     - 2
     - ``clk``
     - packet kind
   * - ``ras_tag``
     - in
     - 12
     - ``clk``
     - primitive tag, returned with the result
   * - ``ras_x``, ``ras_y``
     - in
     - 5, 5
     - ``clk``
     - footprint position in the bin
   * - ``ras_cover``
     - in
     - 256
     - ``clk``
     - coverage of the four tiles
   * - ``ras_z0``
     - in
     - 32
     - ``clk``
     - plane depth at the bin origin, or the value of a configuration packet
   * - ``ras_dzdx``, ``ras_dzdy``
     - in
     - 32, 32
     - ``clk``
     - plane slopes per sample step
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - the unit offers a result
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the depth stage can take a result
   * - ``res_tag``
     - out
     - 12
     - ``clk``
     - tag of the footprint
   * - ``res_x``, ``res_y``
     - out
     - 5, 5
     - ``clk``
     - position of the footprint
   * - ``res_cover``
     - out
     - 256
     - ``clk``
     - surviving samples
   * - ``l2_in_valid``
     - in
     - 1
     - ``fab_clk``
     - L2 beat valid, west edge
   * - ``l2_in_data``
     - in
     - 552
     - ``fab_clk``
     - L2 beat data, west edge
   * - ``l2_out_valid``
     - out
     - 1
     - ``fab_clk``
     - L2 beat valid, east edge
   * - ``l2_out_data``
     - out
     - 552
     - ``fab_clk``
     - L2 beat data, east edge
   * - ``scan_en``
     - in
     - 1
     - none
     - 0 in functional mode, 1 to shift
   * - ``scan_in``
     - in
     - 16
     - scan clock
     - chain inputs, chain k from ``scan_in[k]``
   * - ``scan_out``
     - out
     - 16
     - scan clock
     - chain outputs, chain k to ``scan_out[k]``

The rasterizer port has 377 inputs with its handshake, and the result port
279 outputs. The ``ras_*`` pins are on the north edge, the ``res_*`` pins on
the south edge, ``l2_in_*`` on the west edge and ``l2_out_*`` on the east edge
at the same heights bit for bit.

Packets
=======

Every transfer on the rasterizer port carries one packet, whose kind is
``ras_kind``. Fields that a kind does not use are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 17 50 25

   * - Kind
     - Name
     - Fields used
     - Result
   * - 0
     - FOOTPRINT
     - ``ras_tag[11:0]``, ``ras_x[4:0]``, ``ras_y[4:0]``, ``ras_cover[255:0]``,
       ``ras_z0[31:0]``, ``ras_dzdx[31:0]``, ``ras_dzdy[31:0]``
     - one, in order
   * - 1
     - DEPTH_FUNC
     - ``ras_z0[2:0]``, the function code, and ``ras_z0[3]``, depth writes
       off
     - none
   * - 2
     - CLEAR_DEPTH
     - ``ras_z0[15:0]``, the clear depth code
     - none
   * - 3
     - BIN_START
     - none
     - none

FOOTPRINT fields
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - ``ras_x``
     - footprint column, 0 to 31
   * - ``ras_y``
     - footprint row. Rows 0 to 23 lie in the bin. Rows 24 to 31 are the
       guard band below it (see Guard-band footprints).
   * - ``ras_cover``
     - bit 64*t + 8*sy + sx covers sample (sx, sy) of tile t, where
       t = 2*ty + tx
   * - ``ras_z0``, ``ras_dzdx``, ``ras_dzdy``
     - two's complement with 24 fraction bits (1.0 is 0x01000000). The depth
       at bin sample (SX, SY) is z0 + dzdx*SX + dzdy*SY, with SX = 16*x + 8*tx
       + sx and SY = 16*y + 8*ty + sy.

Guard-band footprints
---------------------

The rasterizer sends the footprints of the guard band below the bin (rows 24
to 31) instead of dropping them. Such a footprint has no tile record. It gets
exactly one result, in order, with the latency of any other footprint, and its
survivors are its coverage unchanged, whatever the depth function, the
clear depth and the plane. It changes no tile record, no valid bit and no
configuration state, so every later footprint sees the tiles as if it had
never been sent. Footprints of the bin and of the guard band may follow each
other back to back on the same column. A guard-band footprint takes no
write-buffer entry, so it lowers ``ras_ready`` no more often than a footprint
of the bin on the same bank would (see Collisions).

Only the 1 GHz part of release 1.6 and the two-lane derivative take the
guard band. The 875 MHz part
(release 1.4's databases) keeps release 1.5's function, and the rasterizer
must never send it a footprint with ``ras_y`` of 24 or more.

For example, a footprint at row 24, column 5 with ``ras_cover`` 0xFF in tile
0 returns ``res_cover`` 0xFF in tile 0, even under NEVER, and a following
footprint at row 0, column 5 is culled against the records that row 0,
column 5 held before it.

Function codes
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Function
   * - 0
     - NEVER
   * - 1
     - LESS
   * - 2
     - EQUAL
   * - 3
     - LEQUAL
   * - 4
     - GREATER
   * - 5
     - NOTEQUAL
   * - 6
     - GEQUAL
   * - 7
     - ALWAYS

Bit 3 of a DEPTH_FUNC value turns depth writes off when set. The depth stage
then tests the footprints behind the packet with the function but keeps its
stored depth, as in a transparent pass drawn after the opaque geometry.

A depth code q stands for the depth q/65535, so 0xFFFF is exactly 1.0.

Configuration state
===================

The unit has no registers that software reads or writes. Its only
configuration is the state that packets set.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 52

   * - Name
     - Width
     - Reset value
     - Set by
   * - depth function
     - 3
     - 1 (LESS)
     - DEPTH_FUNC, from ``ras_z0[2:0]``
   * - depth writes off
     - 1
     - 0
     - DEPTH_FUNC, from ``ras_z0[3]``
   * - pending clear depth
     - 16
     - 0xFFFF
     - CLEAR_DEPTH, from ``ras_z0[15:0]``
   * - bin clear depth
     - 16
     - 0xFFFF
     - BIN_START, from the pending clear depth
   * - tile valid bits
     - 4 x 768 (2 x 1,536 at two lanes)
     - all clear
     - set by a FOOTPRINT of the bin with coverage in the tile and depth
       writes on, cleared all at once by BIN_START

The depth function and depth writes off take effect in packet order. Each
footprint uses both values of the last DEPTH_FUNC before it, or the reset
values.

A footprint with depth writes off is culled against the tile records exactly
as with writes on and gets the same result. It changes no record and no valid
bit, so every later footprint sees the tiles as if it had never been sent.
Software that leaves the bit at 0 sees the behaviour of earlier releases.

The clear depth is latched per bin. A CLEAR_DEPTH only sets the pending clear
depth, and each BIN_START copies it into the bin clear depth. A tile whose
valid bit is clear reads as the bin clear depth, in both layers and for every
sample. A CLEAR_DEPTH inside a bin therefore changes nothing until the next
BIN_START, since the depth stage cleared the bin's depth buffer to the value
in force at the bin start. A raster reset sets both clear depths to 0xFFFF,
clears depth writes off and acts as a BIN_START. A BIN_START leaves the
function and depth writes off unchanged, and a CLEAR_DEPTH does not touch
them.

Rasterizer handshake
====================

A packet transfers at a rising edge of ``clk`` at which ``ras_valid`` and
``ras_ready`` are both high.

- ``ras_ready`` comes from a register and does not depend on ``ras_valid`` in
  the same cycle.
- ``ras_ready`` falls only after a FOOTPRINT transfer or on a raster reset.
  Configuration packets and BIN_START never lower it.
- The sender may raise ``ras_valid`` at any time. Once the sender raises
  ``ras_valid``, it keeps it high, with the packet unchanged, until the
  packet transfers. The unit samples the packet only at a transfer.
- At most OUTPUT_SLOTS = 7 footprints are accepted whose results have not
  yet transferred.
- Raster-order footprints, over a whole bin or over a rectangle of any width,
  with or without idle cycles or configuration packets between them and rows
  24 to 31 included, into a sink that is always ready never see ``ras_ready``
  low. Other traffic may (see Collisions).

Results
=======

Each FOOTPRINT gives exactly one result, and results leave in the order in
which their footprints were accepted. Configuration packets and BIN_START
give none.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Content
   * - ``res_tag``, ``res_x``, ``res_y``
     - copied from the footprint
   * - ``res_cover``
     - bit 64*t + 8*sy + sx is set when sample (sx, sy) of tile t was covered
       and survives the cull. It is a subset of the footprint's
       ``ras_cover``, and zero for a footprint without coverage. For a
       guard-band footprint (rows 24 to 31) it equals ``ras_cover``.

The survivors are those of the cull rule applied to the footprints one at a
time in acceptance order, each with its own configuration and against the
records left by the footprints of its own bin before it that had depth
writes on and lay in the bin. Guard-band footprints are not culled and leave
no record. The timing of the pipeline never changes a result.

A result transfers at a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high it stays high, with
``res_tag``, ``res_x``, ``res_y`` and ``res_cover`` unchanged, until the
result transfers. Only a raster reset withdraws it. ``res_ready`` may change
at any time.

Latency
-------

A footprint that transfers at rising edge n has its result offered in the
cycle that ends at edge n+6 when no earlier result is waiting, so with
``res_ready`` high it transfers at edge n+6. The accept-to-result delay is
therefore 6 cycles with an always-ready sink, against the specification's
limit of 10. While ``res_ready`` is low the results wait in order, and once it
is high again one result transfers in every cycle.

L2 return
=========

The L2 return has no ready and is never stalled. Outside the reset window
below, ``l2_out_valid`` and ``l2_out_data`` in fabric cycle m+2 equal
``l2_in_valid`` and ``l2_in_data`` sampled at the end of fabric cycle m, that
is two ``fab_clk`` cycles later. ``l2_out_data`` is unspecified while
``l2_out_valid`` is low. The raster clock, the raster reset and all raster
traffic have no effect on this port.

Resets
======

Each reset must be low across at least 4 rising edges of its own clock, and
that clock must run during the reset. Either reset may be asserted at any
time, alone or together with the other, and each domain then follows its own
rules below. A shorter pulse is not allowed.

Each reset passes a two-flop synchronizer in its own domain. ``ras_ready``,
``res_valid`` and ``l2_out_valid`` are each the AND of their register and the
inverted synchronized reset of their domain. The synchronized reset asserts
at the second rising edge after the reset input falls, or at the third when
the input falls close to an edge. A transfer can still complete at that edge,
and from then on no port takes or gives one.

At power-up ``ras_ready``, ``res_valid`` and ``l2_out_valid`` are undefined
until the synchronized reset of their domain acts (the second or third
rising edge of their clock), so the neighbours neither send nor take a
transfer on those edges, for example because they are held in reset
themselves.

Raster reset
------------

We count the rising edges of ``clk`` after ``rst_n`` falls as F1, F2 and so
on, and those after it rises as R1, R2 and so on. Where ``rst_n`` changes too
close to an edge, the synchronizer may take one edge more, and every rule
below then happens one edge later.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Behaviour
   * - F1, F2
     - transfers on ``ras_*`` and ``res_*`` may still take place. A result
       that transfers here is delivered, except at power-up (above).
   * - after F2
     - ``ras_ready`` and ``res_valid`` are low. No packet is accepted and no
       result offered while the raster logic is in reset.
   * - F3
     - the synchronized reset acts. Every packet accepted before it whose
       result has not transferred is lost, with no result. The function
       returns to LESS, depth writes off to 0 and both clear depths to
       0xFFFF, every tile is clear, the write buffer and output queue are
       empty and the credits are full.
   * - after R2
     - the synchronized reset is released
   * - after R3
     - ``ras_ready`` is high
   * - R4
     - first possible transfer on ``ras_*``. The unit behaves exactly as
       after power-up.

The raster reset does not touch the L2 return. Since every tile then reads
as 1.0, the depth stage must agree with it (Apatite-HiZ plan, Assumptions on
the depth stage).

Fabric reset
------------

We count the rising edges of ``fab_clk`` after ``fab_rst_n`` falls as G1, G2
and so on, and those after it rises as H1, H2 and so on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Behaviour
   * - from the fall through H3
     - the sender must hold ``l2_in_valid`` low at every rising edge. The
       port cannot refuse a beat, so a beat sent in this window may be lost
       or delivered.
   * - beats in flight at the fall
     - may be delivered or dropped
   * - after G2 (after G3 where ``fab_rst_n`` falls close to an edge), until
       the first delivered beat
     - ``l2_out_valid`` is low
   * - H4 and later
     - every beat sampled at the edge is delivered two cycles later

The fabric reset does not touch the raster side.

Collisions
==========

The table gives the outcome wherever two requests can meet on one tile, bank
or slot. Unless it says otherwise, the outcome is the one of processing the
packets one at a time in acceptance order, and ``ras_ready`` stays high.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - footprints on the same tile, 1 to 8 footprints apart or more, with any
       bubbles or configuration packets between
     - each merges against the record that the previous footprint with
       coverage on that tile and depth writes on in the same bin left. There
       is no stall.
   * - a footprint with depth writes on, then the next footprint on that tile
       with writes off
     - the second culls against the record that the first left, and the
       tile keeps that record
   * - a footprint with depth writes off, then the next footprint on that
       tile with writes on
     - the second merges against the record that the first culled against,
       as if the first had not been sent. There is no stall.
   * - two footprints with depth writes off on the same tile, back to back
       included
     - both cull against the same record, and the tile keeps it
   * - a footprint with depth writes off on a tile whose valid bit is clear
     - it culls against the clear record of the bin clear depth, and the
       tile stays clear for the footprints behind it
   * - a footprint with depth writes on whose covered samples in a tile are
       all culled, ahead of a footprint on the same tile
     - the first still writes the tile's record, unchanged, and sets its
       valid bit. The second merges against that record. A CLEAR_DEPTH
       between them does not change the tile.
   * - a footprint that reads a tile in the cycle before a buffered write of
       that tile reaches its bank
     - the reader finds the buffered record. The outcome is as for same-tile
       footprints.
   * - footprints whose tiles fall on one bank of a lane in every cycle
       (index stride 3)
     - ``ras_ready`` may fall after a FOOTPRINT transfer. It rises again
       without further input once the write buffer drains, and the results
       are correct and in order. The cycles in which ``ras_ready`` is low are
       free.
   * - a footprint with no coverage in a lane, between two footprints on that
       tile
     - the lane's record and valid bit are untouched, and the second
       footprint merges against the first one's record
   * - DEPTH_FUNC while footprints are in flight
     - footprints ahead of the packet use the old function and depth writes
       off, and footprints behind it the new ones, whether or not they have
       been accepted yet
   * - CLEAR_DEPTH while footprints are in flight
     - no effect on them or on the current bin. Clear tiles read the new
       value only after the next BIN_START.
   * - BIN_START while footprints are in flight
     - footprints ahead of it are culled against their own bin, and their
       records never affect the new bin. Footprints behind it find every tile
       clear, also where an older write of that tile is still buffered.
   * - two or more BIN_STARTs close together, back to back included
     - each footprint between them sees a bin that only the footprints
       between those BIN_STARTs have written. Any spacing is allowed.
   * - BIN_START in any pipeline stage ahead of or behind a footprint with
       depth writes off
     - the BIN_START rule above holds unchanged. A writes-off footprint ahead
       of the BIN_START culls against its own bin, and one behind it against
       the new bin. A writes-off footprint has no buffered write that could
       go stale and sets no valid bit, so a footprint behind the BIN_START
       finds the tile clear until a footprint of the new bin with writes on
       has written it. Depth writes off keeps its value across the
       BIN_START.
   * - ``res_ready`` low while footprints arrive
     - results wait in order. ``ras_ready`` falls when OUTPUT_SLOTS
       footprints are accepted and not yet transferred.
   * - raster reset in mid-traffic
     - as in Resets. Results that transfer at F1 or F2 are delivered, and all
       other results of earlier footprints are lost. L2 beats pass unchanged.
   * - raster reset with depth writes off set
     - depth writes off returns to 0 at F3, so footprints after the reset
       write their tiles until a DEPTH_FUNC sets it again
   * - fabric reset in mid-traffic
     - as in Resets. The raster side is unaffected.
   * - both resets together or overlapping
     - each domain follows its own rules, and neither waits for the other
   * - beats in the L2 reset window
     - the sender must not send them. Beats in flight at the fall may be
       delivered or dropped, and which is free.

The order in which the unit writes its banks is not visible at the ports and
is free.

Scan
====

In functional mode ``scan_en`` is held at 0. In shift mode ``scan_en`` is 1
and one 100 MHz scan clock drives both ``clk`` and ``fab_clk``. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, and the 16 chain lengths differ by at
most one flop. ``scan_en`` is also the test enable of every clock gate.

Two-lane derivative
===================

The entry part's block is built with two merge lanes (Apatite-HiZ, Two-lane
derivative). Its ports, widths, packets, fields, configuration state, guard
band, depth writes off, results, L2 return, resets and scan are those given
above. It accepts at most one FOOTPRINT every two cycles, and its results
come one cycle later. This section gives every difference, and where it
says nothing the rules above hold unchanged.

Rasterizer handshake
--------------------

``ras_ready`` is low in the cycle after every FOOTPRINT transfer, in reset
(as in Resets) and while OUTPUT_SLOTS = 4 footprints are accepted whose
results have not yet transferred, and high in every other cycle. No traffic
pattern lowers it otherwise, because at two lanes the write buffer never
runs short (Apatite-HiZ, Two-lane derivative). A configuration packet or a
BIN_START leaves ``ras_ready`` as it is, so it can transfer in any cycle in
which ``ras_ready`` is high, between two footprints included.

.. list-table:: ``ras_ready`` around transfers into an always-ready sink
   :header-rows: 1
   :widths: 45 55

   * - Transfer at edge n
     - ``ras_ready`` in the cycle that ends at edge
   * - FOOTPRINT
     - n+1 low, n+2 high
   * - DEPTH_FUNC, CLEAR_DEPTH or BIN_START
     - n+1 high
   * - FOOTPRINT at n, BIN_START at n+2, FOOTPRINT at n+3
     - n+1 low, n+2 high, n+3 high, n+4 low

Footprints offered back to back into an always-ready sink, in raster order
or any other, transfer at every second edge, 128 samples per cycle, and a
configuration packet or BIN_START between them costs one cycle and no more.

After a raster reset, ``ras_ready`` rises and the first transfer can take
place at the edges given in Raster reset, and a FOOTPRINT may transfer at R4.
The first cycle after a BIN_START is like any other: a FOOTPRINT can
transfer at the next edge.

Latency
-------

A footprint that transfers at rising edge n has its result offered in the
cycle that ends at edge n+7 when no earlier result is waiting, so with
``res_ready`` high it transfers at edge n+7. The delay is 7 cycles against
the specification's limit of 10.

Collisions
----------

Every outcome in Collisions holds at two lanes, with these timings.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - footprints on the same tile at the full rate, two cycles apart
     - the second merges against the record that the first left, with no
       stall beyond the rate
   * - footprints whose records fall on one bank pair of a lane (index
       stride 3), with or without gaps between them
     - no stall beyond the rate. A write may wait one cycle for its bank
       after an odd gap between accepts, which is not visible at the ports.
       The results are correct and in order.
   * - a configuration packet or BIN_START between two footprints at the
       full rate
     - it transfers at the first edge after the first FOOTPRINT at which
       ``ras_ready`` is high, and the second FOOTPRINT one edge later, so
       the footprints are three cycles apart instead of two. Footprints
       ahead of the packet use the old state and footprints behind it the
       new.
   * - ``res_ready`` low while footprints arrive
     - results wait in order. ``ras_ready`` falls when four footprints are
       accepted and not yet transferred.

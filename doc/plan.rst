===========
Apatite-HiZ
===========

Apatite-HiZ is the hierarchical-Z cull unit of one GPU raster slice. It keeps a
conservative depth record for every 8x8-sample tile of the slice's screen bin,
and it drops covered samples that are certainly hidden before they reach the
depth test. The rasterizer sends one footprint of 2x2 tiles per cycle, and the
unit returns the same footprint with the hidden samples removed. Four merge
lanes, one per tile position, each read their tile's record, cull against it
and write the merged record back in a pipeline that never stalls once a
footprint is accepted.

The block is flat on ASAP7, about 50,000 standard cells and twelve 256x128
SRAMs, and it closes at 875 MHz at SS, 0.63 V, 100 C. The texture unit's
552-bit L2 return passes through our outline in two pipeline stages on its
own 1.05 GHz fabric clock. The ports, handshakes and the outcome of every
collision are specified in the interface document (Apatite-HiZ interface).

Why two layers
==============

A single depth range per tile culls well inside a surface but fails at its
edges. Where a near object covers half a tile and the background covers the
rest, one range spans both depths, and a triangle between them is never
culled. We therefore keep two layers per tile, each a min/max pair, and a
64-bit select mask that assigns every sample to one layer. A triangle is
culled sample by sample against the layer that the sample belongs to. When a
third surface appears in a tile, two of the three groups are folded into one
layer conservatively, so the record stays 128 bits and remains correct.

Geometry
========

A bin is 256x192 pixels at 4x MSAA. We treat its samples as a grid of 512x384
positions, which gives 64x48 tiles of 8x8 samples and 32x24 footprints of 2x2
tiles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Definition
   * - Footprint position
     - (x, y) with x in 0 to 31 and y in 0 to 23 inside the bin. Rows 24 to
       31 are the guard band below the bin (see Guard band).
   * - Footprint index
     - i = 32*y + x, from 0 to 767
   * - Tile position in a footprint
     - t = 2*ty + tx, from 0 to 3. Lane t serves tile position t.
   * - Coverage bit of sample (sx, sy) in tile t
     - bit 64*t + 8*sy + sx of ``ras_cover`` and ``res_cover``
   * - Bin sample position
     - SX = 16*x + 8*tx + sx, SY = 16*y + 8*ty + sy
   * - Record of footprint i in lane l
     - bank (i mod 3), entry (i div 3) of lane l

Each lane holds 768 records in three banks of 256 entries. Because 32 mod 3
is 2, horizontal and vertical neighbours fall in different banks, and a
raster-order row visits the three banks in turn. This is what lets one
single-port bank be read while the other two drain their write buffer
entries.

Four lanes at one tile per cycle give 256 samples per cycle. The slice's
raster rate of 224 Gsamples/s over 256 samples gives the 875 MHz clock
(period 1,142.8 ps). The top parameter ``LANES`` is 4 for this block and 2
for the entry part's derivative, in which each lane owns 12/LANES = 6 banks
and a footprint takes 4/LANES = 2 cycles (Two-lane derivative). The RTL
stops at elaboration for any other value by instantiating a module that does
not exist.

Depth code
==========

Depth is a real number in [0, 1]. A 16-bit code q stands for q/65535, so 0x0000
is exactly 0.0 and 0xFFFF is exactly 1.0.

The far plane at 1.0 is the usual clear depth, and the code must represent it
exactly. Suppose instead that q stood for q/65536, the top 16 fraction bits.
Then 1.0 would need 65536, the clear code would saturate at 0xFFFF (0.99998),
and a triangle at depth 0.99999 would have a floored minimum of 0xFFFF. Under
LESS the rule "cull when tmin >= zmax" would then drop it, although the depth
test passes it. With q/65535 the same triangle quantizes to 0xFFFE and
survives. Every conservative rule below relies on the code of the clear depth
being the depth itself.

Bound unit
==========

The rasterizer sends the plane of each triangle as ``ras_z0``, ``ras_dzdx`` and
``ras_dzdy``, two's complement 32-bit values with 24 fraction bits (1.0 is
2^24), per sample step from the bin origin. The depth at a sample is

  z(SX, SY) = z0 + dzdx*SX + dzdy*SY.

This is computed exactly. SX is at most 511, and so is SY (383 inside the
bin, 511 in the guard band below it), so each product fits 42 bits signed and
the sum 43 bits. We carry 44.

The bound covers the whole tile (all 64 positions, whatever the coverage).
Because the plane is linear, the minimum lies at the near corner and the
maximum at the far corner. The near corner offset is cx = 7 if dzdx < 0,
else 0, and cy = 7 if dzdy < 0, else 0. The far corner offset is (7 - cx,
7 - cy). The work is spread over two stages, so that the tile ranges are
registers when S starts.

1. D stage. The depth at the footprint origin, z0 + dzdx*16x + dzdy*16y, and
   each tile's near and far corner offsets. Along each axis an offset is 0,
   7, 8 or 15 times the slope, chosen by the slope's sign, so no comparison
   is needed.
2. R stage. For each tile, the origin depth plus the near offsets gives the
   minimum and plus the far offsets the maximum. Each value Z is clamped to
   [0, 2^24] and quantized, the minimum floored and the maximum ceiled.

   tmin = floor(Zmin * 65535 / 2^24), tmax = ceil(Zmax * 65535 / 2^24)

   The quantizer needs no multiplier. The code is Z[23:8], adjusted by one
   after an 8-bit compare of the low bits, which is an exact identity for
   q/65535. Both codes are 16 bits and tmin <= tmax.

For example, Z = 2^23 (0.5) gives 32767.5, so tmin = 0x7FFF and tmax = 0x8000.
Z = 2^24 gives exactly 0xFFFF.

Tile record
===========

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - zmin0
     - 127:112
     - layer 0 minimum code
   * - zmax0
     - 111:96
     - layer 0 maximum code
   * - zmin1
     - 95:80
     - layer 1 minimum code
   * - zmax1
     - 79:64
     - layer 1 maximum code
   * - select
     - 63:0
     - bit 8*sy + sx set when sample (sx, sy) belongs to layer 1

The clear record for clear code c is {c, c, c, c, 64'b0}. The invariant is
that the real stored depth of every sample lies in [zmin/65535, zmax/65535] of
its layer. A tile whose valid bit is clear reads as the clear record of its
bin's clear depth.

Cull, merge and fold
====================

Each lane applies one function to its tile for every footprint that has
coverage in the lane. Below, the record is (a0, b0, a1, b1, sel), the tile
range is [t, u] = [tmin, tmax], the coverage is c and the depth function is
f.

Cull
----

A layer with range [a, b] culls its covered samples under these conditions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Layer culls when
   * - NEVER
     - always
   * - LESS
     - t >= b
   * - LEQUAL
     - t > b
   * - GREATER
     - u <= a
   * - GEQUAL
     - u < a
   * - EQUAL
     - u < a or t > b
   * - NOTEQUAL, ALWAYS
     - never

With cull0 and cull1 the results for layer 0 and layer 1, the survivors are
s = c & ((~sel & ~cull0) | (sel & ~cull1)), with each cull bit spread over the
64 samples. The lane's result mask (the ``res_cover`` bits of tile t) is s.
We also need s0 = s & ~sel and s1 = s & sel.

Each rule holds because every sample of the triangle lies in
[t/65535, u/65535] and every stored sample of the layer in
[a/65535, b/65535]. Under LESS, t >= b means that the new depth is never below
the stored one, so the depth test fails.

New ranges
----------

A survivor's new stored depth follows from the function, because the depth
stage writes every passing sample while depth writes are on. With writes off
the record does not change. The new range of survivors that came from
a layer [a, b] is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - New range
   * - LESS, LEQUAL
     - [min(t, a), min(u, b)]
   * - GREATER, GEQUAL
     - [max(t, a), max(u, b)]
   * - EQUAL
     - [a, b]
   * - NOTEQUAL
     - [min(t, a), max(u, b)]
   * - ALWAYS
     - [t, u]
   * - NEVER
     - none (there are no survivors)

N0 and N1 are the new ranges for layer 0 and layer 1. The new group N has mask
s and range [nlo, nhi], which is N0 if s1 is zero, N1 if s0 is zero, and
otherwise [min(N0.lo, N1.lo), max(N0.hi, N1.hi)].

Merge and fold
--------------

After the footprint a tile holds up to three groups: the rest of layer 0,
R0 = (r0 = ~sel & ~s, [a0, b0]), the rest of layer 1, R1 = (r1 = sel & ~s,
[a1, b1]), and N. Note that r0 also contains the uncovered and the culled
samples of layer 0. The new record is chosen in this order.

1. If s is zero, the record is unchanged.
2. Else if r0 is zero, layer 0 = [nlo, nhi], layer 1 = [a1, b1] and select = r1.
3. Else if r1 is zero, layer 0 = [a0, b0], layer 1 = [nlo, nhi] and select = s.
4. Else the two groups with the narrowest joint range are folded into one
   layer. The joint range of two ranges is [lower of the lows, higher of the
   highs], and its width is high - low as a 17-bit unsigned value.

   - w01 = max(b0, b1) - min(a0, a1)
   - w0n = max(b0, nhi) - min(a0, nlo)
   - w1n = max(b1, nhi) - min(a1, nlo)

   Ties go to the first in the order w01, w0n, w1n.

   .. list-table::
      :header-rows: 1
      :widths: 15 30 30 25

      * - Winner
        - Layer 0
        - Layer 1
        - Select
      * - w01
        - [min(a0, a1), max(b0, b1)]
        - [nlo, nhi]
        - s
      * - w0n
        - [min(a0, nlo), max(b0, nhi)]
        - [a1, b1]
        - r1
      * - w1n
        - [a0, b0]
        - [min(a1, nlo), max(b1, nhi)]
        - ~r0

An empty group never takes a layer, which cases 2 and 3 ensure. The record
written back is the new record, also when it is unchanged. A footprint with
no coverage in a lane leaves that lane alone, with no read, no write, no
valid-bit change and a zero result.

Worked example
--------------

One tile under LESS, with clear depth 0xFFFF (1.0). Samples with sx < 4 form
the left half (mask 0x0F0F0F0F0F0F0F0F) and rows 0 to 3 the upper half (mask
0x00000000FFFFFFFF). Code 0x8000 is about 0.5.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Footprint
     - Range [t, u]
     - Cull and survivors
     - Record after it
   * - (clear tile)
     -
     -
     - [FFFF, FFFF], [FFFF, FFFF], select 0
   * - background, whole tile
     - [8000, 8100]
     - no cull, s = all. r0 is empty (case 2).
     - [8000, 8100], [FFFF, FFFF], select 0
   * - near object, left half
     - [2000, 2400]
     - layer 0 does not cull (2000 < 8100), s = left half. r1 is empty
       (case 3).
     - [8000, 8100], [2000, 2400], select 0x0F0F0F0F0F0F0F0F
   * - middle triangle, left half
     - [6000, 7000]
     - layer 1 culls (6000 >= 2400), s = 0 (case 1)
     - unchanged
   * - third surface, upper half
     - [5000, 5200]
     - layer 0 does not cull, layer 1 does, so s = 0x00000000F0F0F0F0 and
       N = [5000, 5200]. Three groups, w01 = 6100, w0n = 3100, w1n = 3200,
       so w0n wins.
     - [5000, 8100], [2000, 2400], select 0x0F0F0F0F0F0F0F0F

The middle triangle is the case that two layers exist for. A single range
[2000, 8100] would not have culled it. In the last row the new upper-right
samples join the lower-right background in layer 0, because that pair has
the narrowest joint range, and the near object keeps its own layer.

Assumptions on the depth stage
==============================

The conservative rules hold only if the depth stage behind us behaves as
follows, and the block's users must guarantee it.

- Depth is clamped to [0, 1].
- The depth test compares the plane's exact value at each sample.
- Every covered sample that passes its depth test writes its depth, unless
  depth writes are off, and no later stage discards a sample after the test.
- After power-up and after each raster reset the depth stage holds 1.0 in
  every sample of the bin, or the rasterizer sends CLEAR_DEPTH and BIN_START
  for a bin that the depth stage has cleared to that value before the next
  footprint.

A pass with depth writes off, such as transparent geometry drawn after the
opaque pass, is announced by the DEPTH_FUNC packet, and we then leave the
records alone (see Configuration and bin start). A shader that discards
remains a restriction. Which of its samples write is decided after our cull,
so the merged record can claim depths that were never written, and the
unit would then cull samples that must be drawn. Sending such a draw with
depth writes off does not help in general either, since the samples that do
write move the stored depth away from the old record, which then culls wrongly
once the function turns to the other direction.

Configuration and bin start
===========================

Configuration arrives as typed packets on the rasterizer port (``ras_kind``).
A DEPTH_FUNC packet sets the function at the end of its D cycle, so each
footprint uses the function of the last DEPTH_FUNC before it.

The same packet sets depth writes off from ``ras_z0[3]``, which a footprint
takes along from D with the function and which the raster reset clears. A
footprint with writes off is culled as usual but passes on the record it
selected instead of the merged one, and at W it takes no buffer entry, sets
no valid bit and returns its lane credits as a footprint without coverage
does.

The clear depth is latched per bin. A CLEAR_DEPTH packet only sets the
pending clear depth, and each BIN_START copies the pending value into the bin
clear depth at the end of its D cycle. A footprint takes the bin clear depth
along from D, and its tiles whose valid bit is clear read the clear record of
that value. A CLEAR_DEPTH inside a bin therefore changes nothing until the
next BIN_START. This matches the depth stage, which cleared the bin's depth
buffer to the value in force at the bin start. A raster reset sets the
function to LESS and both clear depths to 0xFFFF, and it acts as a bin start,
so every tile is clear.

A BIN_START costs one transfer and no stall. Each lane has 768 valid bits,
3,072 in all. When a BIN_START passes D, every valid bit is cleared at the end
of that cycle, and the footprints then in R, S, M and W are marked old. An old
footprint never sets a valid bit, and where a set and the clear meet in one
cycle the clear wins.

The write buffer needs a second rule, because entries of the old bin may still
be waiting for their bank. When the BIN_START passes S, the footprint then in
W still merges into or allocates its entry as usual, every buffer entry is
stale from the next cycle, and the footprint then in M reaches W stale.
Entries that stale footprints allocate are stale too. A stale footprint or
entry never
matches a lookup at S or W. All lookups happen at S, and the marking happens
when the BIN_START itself passes S, so a footprint ahead of it still finds
every copy of its own bin and one behind it finds none. Stale entries still
drain to their banks, oldest first within a bank, so a stale write always
lands before a new-bin write of the same tile. No epoch is needed, so any
number of BIN_STARTs in any spacing, back to back included, cannot wrap.
Old and stale footprints still produce their results, culled against their
own bin. A BIN_START leaves the function and depth writes off as they are.

Guard band
==========

The rasterizer also sends the footprints of the guard band below the bin,
rows 24 to 31, and each one gets its coverage back unchanged with no change of
state (Apatite-HiZ interface, Guard-band footprints). At D the input stage
marks a footprint whose registered ``ras_y`` is 24 or more, and the lanes take
it along with the function ALWAYS and depth writes off in place of the
configured ones. ALWAYS culls no sample, and writes off passes the selected
record on unchanged and takes no buffer entry and no valid bit, so nothing
else in the lanes needs to know about the guard band.

Such a footprint still reads a record. Its index 32y + x runs from 768 to
1023, and the 8-bit entry wraps, so row 24 reads the record of row 0 at the
same column and row 31 that of row 7. The read changes nothing. A later
footprint of the aliased tile may take the guard footprint's record through
the M or W bypass, but that record is the one that the guard footprint
selected by the same rules and passed on unchanged, so it is what the later
footprint would have selected itself. The bound unit evaluates the plane for
such rows too, and its result is not used.

Release 1.4's 875 MHz databases keep release 1.5's function and must not be
sent these rows.

Pipeline
========

Cycle 0 is the cycle of the ``ras_*`` transfer. The pipeline never stalls, and
bubbles flow through as empty stages. Every stage flag is cleared by the
raster reset.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - I
     - 0
     - transfer, packet into the input register at the end of the cycle,
       with the footprint's bank and entry computed from ``ras_x`` and
       ``ras_y``. The accept takes the lane and output credits.
   * - D
     - 1
     - decode. Configuration registers updated. BIN_START clears the valid
       bits and latches the pending clear depth. Per lane, index to bank and
       entry, valid-bit read and bank read issued when the footprint has
       coverage in the lane (no read is ever skipped). Origin depth and
       corner offsets.
   * - R
     - 2
     - bank access, read data registered beside each bank. Corner sums,
       clamp and quantize into the tile range registers.
   * - S
     - 3
     - record select, hazard compares, and the M compares registered
   * - M
     - 4
     - cull, merge and fold in one cycle, with a bypass from M's own output
       register
   * - W
     - 5
     - merged record into the write buffer and valid bit set. The four
       survivor masks are joined and written to the output stage at the end
       of the cycle.
   * - Q
     - 6
     - ``res_valid`` high with the result

A footprint accepted in cycle 0 has its result valid in cycle 6, so the
latency is 6 cycles with an always-ready sink. Four of the ten cycles of the
specification's limit are spare.

Record select
-------------

At S each lane picks the newest copy of its tile in this priority.

1. The footprint now at M is the same tile. M then takes its own output
   through the bypass instead of the selected record.
2. The footprint now at W is the same tile. S takes its merged record.
3. A non-stale buffer entry with the same index, dirty or written.
4. Bank data, if the valid bit read at D was set.
5. The clear record of the bin clear depth that the footprint took at D.

"Same tile" means that both are footprints, the older one has coverage in
this lane, the indices are equal and the older one is not stale. Because the
pipeline never stalls, a same-tile footprint k cycles ahead is exactly k
stages ahead. For footprint A accepted in cycle 0 and a same-tile footprint B
accepted k cycles later, B finds A's record as shown below, where A's entry
is assumed to be written to its bank in cycle 6 unless B's own read holds the
bank.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - k
     - Where B finds A's record at S
   * - 1
     - bypass from M
   * - 2
     - W stage
   * - 3 to 5
     - buffer entry, dirty or in its visible cycle after the bank write
   * - 6 and more
     - bank, which B reads at D after the write, or the entry if the write
       waited

The merge loop is the critical path of the unit. The layer compares, the
survivor masks, the group emptiness, the fold choice and the 128-bit record
mux close in one cycle because same-tile footprints back to back must not
stall, so every compare is moved into S. There the tile range is compared
against every value that the record can hold at M. These are the four
endpoints of the selected record and, for a footprint right behind a
same-tile one, the endpoints that the one ahead can produce. Every merged low
comes from that footprint's a0, a1 or tile minimum, and every merged high
from its b0, b1 or tile maximum. The compare bits are registered with the
depth function folded in. The merged record carries a provenance tag that
says which candidate each endpoint took, so at M a few gates choose the
compares of a bypassed record. The nine possible fold widths are subtracted
from register values in parallel, and the fold is computed for each of the
three ways in which the survivors can fall and chosen late by the group bits.
In synthesis the loop met the 1,142.8 ps period with 300 ps of extra
uncertainty. That is an estimate only, and the placed figures are in the run
records.

Write buffer
------------

Each lane has WBUF_ENTRIES = 8 entries, two fewer than its LANE_CREDITS = 10
credits (see Credits and slot sizing). An entry holds a state
(free, dirty or written), the bank and entry address (together the index),
the 128-bit record and a stale bit, and an age matrix orders the entries.

- At W, a footprint with coverage in the lane and depth writes on writes its
  new record. One with writes off writes nothing. A
  non-stale entry with the same index, dirty or written, is overwritten and
  becomes dirty and the youngest. Otherwise the lowest-numbered free entry is
  allocated, dirty and youngest. There are no clean entries, so the valid bit
  and the bank always agree once the buffer drains.
- In every cycle, each bank that is not read at D in that cycle writes its
  oldest dirty entry, stale or not. Reads have priority.
- An entry written to its bank in cycle w stays visible for one cycle. It
  matches at S in cycle w+1 and is free from cycle w+2. A read issued in
  cycle w-1 reaches S in cycle w+1 and finds the entry, and a read in cycle
  w+1 or later finds the bank already written. A second visible cycle would
  serve no lookup, because a footprint at S in cycle w+2 read its bank at D
  in cycle w, and a bank is never written in a cycle in which it is read. An
  entry overwritten while written becomes dirty again.
- At S the footprint compares its index with every non-stale entry that is
  dirty or written. At most one matches.

Raster order over the whole bin never waits for a bank, because two of the
three banks are free in every cycle. Narrower raster-order rectangles can
make a write wait one cycle (see Credits and slot sizing). Traffic that reads
one bank every cycle (index stride 3) fills the buffer, and ``ras_ready``
then falls until it drains.

Credits and slot sizing
=======================

``ras_ready`` is a register and the only flow control. Every FOOTPRINT
transfer takes one credit from each lane and one output credit.
Configuration packets and BIN_START take none.

- A lane credit comes back when the footprint leaves W without allocating an
  entry (no coverage in the lane, depth writes off, or it overwrote an
  entry), or when the entry
  that it allocated becomes free.
- An output credit comes back when a result is transferred on ``res_*``.
- ``ras_ready`` for the next cycle is high when the unit is not in reset and
  every lane's credit count and the output credit count, after this cycle's
  take and returns, are at least 1.

The output slots are the output register that drives ``res_*`` and a queue
behind it, OUTPUT_SLOTS = 7 in all. Results leave in footprint order.

Each credit-counted store is sized from the life of one slot, from the cycle
in which the credit is taken to the cycle in which it can be taken again. The
slot simulation in model/ (``python3 model/slots.py``) replays the credit and
write buffer timing for raster-order traffic into an always-ready sink, over a
full bin and over rectangles of every width from 1 to 32 footprints, and it
gives the smallest sizes for which ``ras_ready`` never falls. The RTL takes
them from its package.

- A lane credit is taken at the accept (cycle 0). The entry is allocated at
  the end of W (cycle 5), written to its bank in cycle 6 at the earliest,
  visible at S in cycle 7 and free in cycle 8, when the credit returns.
  Through the registered ``ras_ready`` the credit is usable again in cycle 9,
  so a slot lives 9 cycles when its write does not wait.
- In raster-order rectangles of width 3, 4, 7, 10 and so on up to 31, a write
  waits one cycle for its bank, because footprint j+5 reads the same bank at
  D in the cycle in which footprint j would write. Across one row end the
  index step from j to j+5 is 37 - w, a multiple of 3 for widths 4 to 31 in
  steps of 3, and across two row ends (width 3) it is 69 - 2w = 63. The
  longest life is therefore 10 cycles, and LANE_CREDITS is 10. With 9
  credits these widths stall, in 594 of the simulated raster sequences.
- An output credit is taken at the accept (cycle 0). The result enters the
  output register at the end of W (cycle 5) and transfers in cycle 6, and the
  credit is usable again in cycle 7, so OUTPUT_SLOTS is 7.

The simulation also replays other traffic. Stride-3 footprints are accepted
10 in a row, and then ``ras_ready`` alternates between 4 cycles low and 4
high, about 130 samples per cycle, with correct results in order. Random
traffic with random back-pressure, over 20 seeds, never finds the buffer full
at an allocation, and its results equal those of the functional model. The
most entries busy at once in a lane are 4 on raster order and 8 on stride 3
and random traffic, and seven entries run out on stride 3.

A lane credit also covers a footprint that is still between its accept and
W, which holds no entry yet, so the buffer needs fewer entries than the lane
has credits. A formal proof on the RTL (``make prove``) shows that with ten
credits no lane ever has more than eight entries busy (dirty, or in its
visible cycle after the write), so an allocating write always finds a free
entry, and WBUF_ENTRIES is 8. Two facts keep the ninth entry out of reach.
An accept needs a credit that is already in the counter, because
``ras_ready`` is a register, and a cycle in which a bank is not read lets it
write its oldest dirty entry.

The harness holds the input stage and one lane with its write buffer and
credit counter as the block wires them. Every port input, the other lanes'
and the output's credit checks (so any ``res_ready`` back-pressure), bin
starts and the raster reset after the first cycle are free, and ``scan_en``
is 0. The lane's coverage is a free input, which only adds behaviour, and the
bank read data and the merge datapath are outside the properties' cone. The
bound is proved by induction over three cycles together with helper
invariants (credit conservation, the age order, one live entry per tile and
the like). A cover reaches eight busy entries. ``make prove-bad`` runs the
same harness with a bound of seven and with eleven credits, and each must
find a counterexample. With eleven credits the counterexample is 14 cycles
long.

At two lanes the same harness holds the lane without its credit counter,
and the input stage's ready register then follows only the rest after each
footprint and the output's check. The induction there needs two other
helpers: a bank holds at most one dirty entry, and records in neighbouring
stages differ in the low bank bit (they are the two halves of a footprint,
or a second half and the next first half). The bound, its cover and its bad
case are given in Two-lane derivative (Credits and slots).

The write buffer also asserts that an allocating write finds a free entry, so
every simulation checks the bound. With seven entries, four of the sixteen
testbench runs stop on that assertion.

Resets
======

``rst_n`` and ``fab_rst_n`` are asynchronous, active low inputs. Each enters a
two-flop synchronizer in its own domain and then acts synchronously, since no
kit scan flop has an asynchronous reset. Registers that no reset needs to
clear have none.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Clears
     - Keeps
   * - raster (``rst_n``)
     - stage flags, credits (back to full), output register and queue, write
       buffer (pending writes are dropped), configuration (LESS, pending and
       bin clear depth 0xFFFF), all 3,072 valid bits
     - bank contents, which the valid bits make unread. The fabric side
       keeps running.
   * - fabric (``fab_rst_n``)
     - the two L2 stage valid flags
     - everything else. The raster side keeps running.

Each reset must be low across at least 4 rising edges of its own clock. Two
edges carry the low level through the synchronizer, the third applies the
synchronous clear, and the fourth covers an edge that the first flop misses
when the input changes close to it. Every register that the reset clears
does so in one edge, and a clock gate in front of such registers has the
reset in its enable, so one applied edge is enough.

No port may take or give a transfer while the logic behind it is in reset.
``ras_ready``, ``res_valid`` and ``l2_out_valid`` are therefore each the AND
of their register and the inverted synchronized reset of their domain. The
synchronized reset asserts at the second rising edge after the reset input
falls, or at the third when the input falls close to an edge. A transfer can
still complete at that edge, and none at a later one; at power-up the three
outputs are undefined until that edge (Apatite-HiZ interface, section
Resets). After ``rst_n`` rises,
the synchronized reset is released at the second or third edge and the ready
register rises one edge later, so ``ras_ready`` rises at the third or fourth
edge. The cycle rules for both resets, the fabric reset window on the L2 port
and what is lost are given in the interface document (Apatite-HiZ interface,
section Resets).

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mode
     - Clocks
     - Settings
   * - func
     - ``clk`` 1.1428 ns (875 MHz) and ``fab_clk`` 0.9523 ns (1.05 GHz),
       asynchronous to each other
     - ``scan_en`` = 0
   * - shift
     - one 10 ns scan clock (100 MHz) on both ``clk`` and ``fab_clk``
     - ``scan_en`` = 1

No signal passes between the raster and fabric domains. The only
asynchronous inputs are the two resets, each into its synchronizer, and their
paths carry a bounded maximum delay. Setup uncertainty is 3% of each period
(34.3 ps raster, 28.6 ps fabric) and hold uncertainty 8 ps.

Clock gating
------------

Clock gates are kit ICG cells behind a wrapper, with their test enable on
``scan_en``. We gate the input register on the accept, each lane's stage
registers on the incoming stage valid, the write buffer and output queue
entries on their write enable, the configuration registers on their packet,
and the L2 data stages on the incoming valid, in eight groups per stage. A
gate in front of registers that the reset must clear has the synchronized
reset in its enable. Small control registers (valid flags, counters and
state bits) stay ungated. Each lane's valid-bit array is not small: its 768
bits change in about one cycle in a thousand, so each bank's bits are gated
in groups of 32 entries, opened by a set into the group, a bin start or the
reset (24 gates a lane).

Clock tree
----------

The registers at each clock's ports must arrive within 5% of the period of
the mean arrival of all its registers (57 ps raster, 48 ps fabric). Port
registers therefore sit behind gates like the bulk, and the tree adds delay to
the few ungated ones. The fabric tree is balanced between its west group
(stage 1) and its east group (stage 2).

The bank clock pins are fed ahead of the register mean, each from the tree
net nearest in time and place, through a buffer of its own. We aimed at 50 ps,
and the layout gives 25 to 64 ps at SS (11 to 37 ps at FF), because near six
of the banks no tree level arrives early enough. The paths through the banks
decide what the lead must do (``scripts/bank_paths.tcl`` on the layout of run
h1, extracted wires, estimates since the banks have typical timing only):

- Register to bank address and write data at SS: +110 to +219 ps of setup.
  This slack pays for the lead.
- Bank read data to the registers at SS: +806 to +873 ps. The read path does
  not need the lead.
- Bank inputs at FF: the banks need 50 ps of hold at every corner, and the
  lead gives part of it. Hold repair adds the rest, about 350 buffers in front
  of 170 bank pins, and leaves +28 to +57 ps of hold slack there.

So the lead serves only the hold of the bank inputs, and the lead as built,
25 ps or more at SS, is what the plan now asks for. On the freeze with gated
valid bits (runs r9 and v2, with sign-off's extraction) the layout gives 21
to 44 ps at SS (9 to 26 ps at FF), so one bank is 3.8 ps short of it; hold
repair covers its inputs, and this stays open. A longer lead for the six
late banks would save about two buffers for each of their input pins, and it
would need a tree level of its own near them.

In scan shift one clock drives both trees, and the tester's strobe sits at
the mean arrival of all registers. The fabric tree is about 30 ps shorter
than the raster tree at FF, so buffers at its root bring its mean insertion
to within 5 ps of that of the raster tree (three in run r4, two in run r5). With the tester's input and output
times both at the mean, one side of the L2 bus then needs hold delay in
shift: the inputs take about 650 buffers, where the outputs took about 1,100
without the root delay.

Scan
----

Full scan uses the kit's SDFH flops in 16 chains whose lengths differ by at
most one flop (1,023 and 1,024 of 16,382). A load takes about 10 us at
100 MHz. The one chain that passes from the fabric to the raster domain has a
lockup latch at the boundary. No chain ends on a synchronizer's first stage.
``scan_en`` has its own buffer tree and is also the test enable of every clock
gate. In the RTL ``scan_out`` is tied to zero and ``scan_in`` is unread, and
the flow stitches the chains.

The chains are stitched by location after the first global placement, which
fixes each chain's flops in a compact band. Once the clock tree is built, the
flops of each chain are put in falling order of their clock arrival at FF,
one tree leaf after the other. Each shift edge then reaches a flop no later
than the flop before it, so a scan input needs no hold delay for skew between
clock-gate branches. Stitched by location alone, neighbours sat behind
different gates and leaves, and 4,500 hold buffers stood in front of scan
inputs.

Memories
========

The twelve banks are the ASAP7 platform's ``fakeram_256x128`` (16.72 x 84.0
um) behind the ``hiz_bank`` wrapper. Lane l bank b is
``g_lane[l].u_lane.g_bank[b].u_bank``. The macro's pins are on M4 along one long
edge, with read data in the lower part, write data in the middle and address
and controls at the top, and M1 to M4 are blocked over it. Its model has
typical timing only (218 ps clock to output, 50 ps setup and hold), so its
instances carry a 10% derate and every figure that rests on it is an
estimate. Its behavioural model ORs writes into the stored word, so the
project keeps its own model of the bank for simulation.

Floorplan
=========

Die and core
------------

The die is a 3:2 rectangle with its long side east-west. The core is sized for
50% utilization, counting the synthesized cell area and the twelve macros.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - about 15,000 scan flops at 0.36 um2
     - 5,400 um2
   * - about 35,000 other cells at about 0.07 um2
     - 2,500 um2
   * - cells, rounded up
     - 8,000 um2 (estimate)
   * - twelve banks at 16.72 x 84.0 um
     - 16,854 um2
   * - core at 50%
     - about 49,700 um2

A 3:2 core of 49,700 um2 has a height of sqrt(49,700 / 1.5), about 182 um, and a
width of about 273 um. The first synthesis gives the real cell area, and the
core is recomputed from it.

Bank row
--------

The banks form one row across the middle of the core, standing with their
84 um side north-south, in orientations R0 and MY only. They are placed as six
facing pairs, MY on the west and R0 on the east, with an 8 um pin channel
between each pair's pins. Lanes run west to east. Lane 0 takes pair 0 and the
west bank of pair 1, lane 1 the east bank of pair 1 and pair 2, and lanes 2
and 3 likewise take pairs 3 to 5. The row uses 12 x 16.72 + 6 x 8, about 249
um of the 273 um core width. The rest is split between the five gaps where the
backs of pairs meet and the two row ends, where the L2 stages sit.

Each channel carries two banks' pins. The 276 address, control and write-data
wires leave it northward and the 256 read-data wires southward, on M3, M5 and
M7. The read data sits in the lower part of each bank, so the read registers
sit in the south band right at the channel's end.

Bands
-----

The row leaves a band of about 49 um above and below it.

- North band: the input register under the ``ras_*`` pins, decode,
  configuration and the bound unit at the centre, and for each lane its
  D-stage logic, valid bits and write buffer above its banks, next to the
  address and write-data pins.
- South band: for each lane its read registers, select, merge loop and W stage
  below its banks, next to the read-data pins, then the output queue and
  result register at the centre under the ``res_*`` pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Edge
     - Pins
     - Layer
   * - north
     - ``ras_*``, with the ``ras_cover`` bits of lane l above lane l. ``clk``,
       ``rst_n``, ``fab_clk``, ``fab_rst_n`` and ``scan_en`` near the centre.
     - M7
   * - south
     - ``res_*``, with the ``res_cover`` bits of lane l below lane l.
     - M7
   * - west
     - ``l2_in_valid`` and ``l2_in_data``, and ``scan_in`` below the bank row
     - M6, ``scan_in`` on M4
   * - east
     - ``l2_out_valid`` and ``l2_out_data``, at the same heights as their
       west twins bit for bit, and ``scan_out`` at the heights of
       ``scan_in``
     - M6, ``scan_out`` on M4

North and south pins use M7, whose tracks no strap takes, with three tracks
to a pin slot. The north edge holds 383 pins, about 0.7 um apart on average.
The scan pins sit low on the west and east edges, since their chains run
through the whole core and they carry no data in functional mode. The 553 L2
pins of each side sit on every other M6 track (0.128 um), which takes about
71 um of the bank row's 84 um height. The pin order of the crossing bus is a
hand-off file written by the floorplan script, so that the neighbours abut
straight.

L2 corridor
-----------

The L2 return runs over the bank row on M6, with M5 and M7 left to the lanes.
Stage 1 sits at the west end of the row and stage 2 at the east end. The
segment between them is about 260 um long, too long for one flop to drive on
M6 within the slew limit, so it is split into about seven buffered segments
with the buffers in the pin channels.

Power grid and layers
---------------------

Signals route on M1 to M7. The grid has M1 and M2 rails, M8 and M9 straps, and
M5 straps over the banks that join the banks' M4 supply pins. The via stacks
from the M5 straps to M8 pass the M6 corridor at the strap pitch and take a few
of its tracks. The static drop limit is 2.5% of the supply on each rail,
taken with 3 mW for each SRAM, and it is the block's whole share.

Timing budgets
==============

Budgets are at SS with 5% OCV on cells and nets and 10% on the banks. Port
budgets count from the mean clock arrival at the registers of their clock. We
take 33 ps setup and 94 ps clock to output for the kit's scan flop at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Path
     - Derivation
     - Budget
   * - merge loop, M to M
     - (1,142.8 - 34.3 uncertainty - 33 setup - 8 clock OCV) / 1.05 - 94
     - about 920 ps of logic
   * - ``ras_*`` inputs to the input register, and ``ras_ready`` out
     - 1,142.8 - 515 - 34.3
     - 594 ps
   * - output register to ``res_*``, and ``res_ready`` in
     - 1,142.8 - 460 - 34.3
     - 649 ps
   * - ``l2_in`` to stage 1, stage 2 to ``l2_out``
     - 952.4 - 475 - 28.6
     - about 450 ps
   * - stage 1 to stage 2 across the die
     - (952.4 - 28.6 - 33 - 15 clock OCV) / 1.05 - 94
     - about 740 ps
   * - bank clock to output to the read register
     - 218 x 1.10 (estimate)
     - about 240 ps of 1,143

The 649 ps to ``res_*`` is generous, so results leave from a flop through one
buffer. The 740 ps of the L2 middle segment covers about 260 um in seven
segments, about 100 ps each. The neighbour budgets hold in both directions of
each interface, 515 ps for ``ras_ready`` and 460 ps for ``res_ready``.

Hold margin
-----------

The flow repairs hold to 10 ps above zero at every corner, where sign-off
asks for zero. Two effects can take hold slack away after the block is
signed off. Flat timing at the chip level reads hold inside a block 4 to 6 ps
worse than the block alone (seen on this kit at 160,000 cells), because the
top's clock arrives through its own tree. The late kit update raises M1 to
M4 capacitance by 10%, which slows short data paths and the tree's leaf
wires alike. On the layout of run h1, timed at FF with the installed and
with the updated extraction rules (``scripts/hold_update_delta.tcl``), no
endpoint within 60 ps of a hold miss lost more than 0.5 ps. Together that is
about 7 ps. The 10 ps margin covers it and leaves a little for the cells that
the update's ECO swaps.

Late kit update
===============

After the RTL freeze the foundry's late release arrives. A project script
builds it from the installed kit into the build folder, and the frozen design
keeps using the installed kit unchanged.

- It bans the smallest XOR, XNOR, NAND3 and NOR3 cells in every Vt
  (``XOR2xp5``, ``XNOR2xp5``, ``NAND3xp33`` and ``NOR3xp33``), and the smallest
  SLVT inverter and buffer (``INVxp33`` and ``BUFx2`` in SLVT).
- It raises M1 to M4 capacitance by 10% in both the layer RC and the
  extraction rules.

The update is taken as a planned ECO on the routed frozen database
(``make eco``). The update's Liberty marks the banned cells ``dont_use``
rather than leaving them out: with them removed, the timer treats the
instances in the frozen database as cells without arcs and drops the paths
through them without a warning. The ECO script loads the frozen database with
the update's Liberty and RC and bars the banned cells from repair. It swaps
each banned instance in place for the weakest allowed cell of the same
function and Vt with more drive (``XOR2xp5`` to ``XOR2x1``, ``NAND3xp33`` to
``NAND3x1``, ``INVxp33`` to ``INVxp67`` and ``BUFx2`` to ``BUFx3`` in SLVT,
and so on), and legalizes only the cells that changed, with every other cell
locked. The larger gates load their drivers more, so timing is then repaired
on freshly extracted wires, by sizing and buffering with allowed cells only,
with the flow's margins. Each round destroys the wires of the nets whose pins
changed or moved and routes them again incrementally. Fill goes back last.
Repair on global-route estimates instead resized about 15,000 cells, where
the extracted wires asked for fewer than a hundred.

The ECO leaves no banned cell and meets the same limits, and its sign-off
configuration holds the outline, pins, pin order, logic and clock trees to
the frozen database. Sign-off does not read ``dont_use``, so a project check
looks for banned cells in the ECO's netlist and DEF. The frozen RTL and
scripts stay as they are, so make still rebuilds the frozen database. Any RTL
or test change would go as a patch in eco/ that make applies to a copy, and
none was needed.

1 GHz speed grade
=================

The GPU's faster part runs the raster slices at 1 GHz, 256 Gsamples/s a slice.
The grade is release 1.4's RTL, synthesized, placed and routed from the start
at 1 GHz on the late kit release (banned cells never used, M1 to M4
capacitance +10% in the layer RC and the extraction rules), inside release
1.2's outline with its pins and L2 pin order, so that it drops into the top's
existing floorplan. It changes no cycle of the function: latency stays 6
cycles and same-tile footprints never stall. It is a setting of the one flow
(``make grade-final``): the grade's own SDC of each mode
(``constraints/apatite_hiz_1ghz_func.sdc`` and
``constraints/apatite_hiz_1ghz_shift.sdc``, which differ from the 875 MHz
ones in the clock-path slew limit and, in functional mode, the budgets) and
the kit release's Liberty, layer RC and banned cells in synthesis and every
layout stage, repair, clock tree and hold repair included, and its extraction
rules wherever the flow extracts a routed build. From release 1.6
the grade's base is built from release 1.5's RTL with spare cells, and later
changes reach it as metal-only ECOs (Spare cells, Metal-only ECO).

Budgets
-------

The figures below are derived once here, and the grade's SDC and checks take
them from this table. Setup uncertainty stays 3% of the period and hold
uncertainty 8 ps. The raster-side port budgets keep the share of the raster
period that the requirements give at 875 MHz (45.1% in from the rasterizer,
40.3% out to the depth stage), since those neighbours run on the same faster
clock. The fabric clock, the L2 budgets and scan shift are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Derivation
     - 1 GHz (875 MHz)
   * - raster period, setup uncertainty
     - 1,000 ps, 3%
     - 1,000 and 30 ps (1,142.8 and 34.3)
   * - merge loop, M to M, logic
     - (1,000 - 30 uncertainty - 33 setup - 8 clock OCV) / 1.05 - 94
     - about 790 ps (920)
   * - ``ras_*`` outside budget; output register to ``ras_ready``
     - 45.1% of 1,000; 1,000 - 451 - 30
     - 451 ps; 519 ps (515; 594)
   * - ``ras_*`` pin to an I-stage flop
     - 1,000 - 451 - 30 - 60 clock - 28 setup, of which hold delay takes
       about 50
     - about 430 ps
   * - ``ras_valid`` to the input register's clock gate
     - 1,000 - 451 - 30 - 190 clock - 72 gate setup
     - about 260 ps
   * - ``res_*`` outside budget; output register to ``res_*``
     - 40.3% of 1,000; 1,000 - 403 - 30
     - 403 ps; 567 ps (460; 649)
   * - ``res_ready`` to the output queue's clock gates
     - 1,000 - 403 - 30 - 200 clock - 74 gate setup
     - about 290 ps
   * - ``l2_*``, L2 stage 1 to stage 2
     - unchanged
     - 475 ps outside, about 450 and 740 ps
   * - ``l2_in_valid`` to the stage-1 clock gates
     - 952.3 - 475 - 28.6 - 200 clock - 72 gate setup
     - about 175 ps
   * - reset wire bound, raster
     - a third of the period
     - 333 ps (380)
   * - port-register skew
     - 5% of the period from the mean arrival of the clock's registers
     - 50 ps raster, 48 ps fabric (57, 48)
   * - bank clock to output to the read register
     - 218 x 1.10 (typical view with its 10% derate)
     - about 240 ps of 1,000
   * - register to bank input at SS, logic
     - (1,000 - 30 - 50 setup - 8 clock OCV - lead) / 1.05 - 94
     - about 750 ps at a 25 ps lead (880)
   * - bank clock lead at SS
     - aimed at 50 ps, for the hold of the bank inputs
     - at least 25 ps at every bank

A port path has no common clock path to credit, so at SS sign-off takes the
register that stands for the mean arrival late and the capturing register
early. On the first trial that costs 59.8 ps at the worst ``ras_*`` input
(370.4 and 310.6 ps against a mean of 343.3 ps), and the clock of a clock
gate arrives another 130 to 140 ps earlier than the clock of its registers.
The I stage is more than wires. It computes the footprint's bank and entry
from ``ras_x`` and ``ras_y``, and the accept drives the four lanes' credit
counters, the ready register and the input register's clock gate. Hold at FF
asks for about 45 ps from every ``ras_*`` pin (20.8 ps of clock, 8 ps
uncertainty, 7.6 ps hold and the 10 ps margin at ``ras_cover[53]``), and the
buffers that give it take about 50 ps of the 430 ps at SS. These port paths
are the grade's tightest. On the first trial at sign-off, ``ras_y[1]`` to the
bank register meets by 28.9 ps and ``ras_valid`` to a lane's credit counter
by 46.4 ps, ahead of the merge loop at 53.5 ps.

The merge loop loses 138.5 ps against 875 MHz (period less uncertainty).
Release 1.4's loop met 875 MHz on the late release by 33.9 ps at sign-off, so
as laid out it would miss 1 GHz by about 105 ps. With the RTL unchanged,
synthesis and repair at 1 GHz must therefore take about 100 ps out of its
890 ps of logic. The first trial does so with 11.9% SLVT cells, where 35% are
allowed.

The bank lead is bounded by hold, not by the period. The read path gains the
lead and keeps about 680 ps. The write path loses it. At 875 MHz the write
path kept 110 to 219 ps, which would be -28 to +81 ps at 1 GHz with the same
delays, so the grade's synthesis has to speed it up as well. On the first
trial it meets by 130 to 250 ps. The banks' setup and hold are taken at 50 ps,
as sign-off checks them, because the 10% derate applies to the banks' delays
only. The flow aims the lead at 50 ps as before. With sign-off's extraction
the first trial gave 21.4 to 34.3 ps at SS (9.0 to 24.5 ps at FF), and the
four westmost banks (lane 0 and bank 0 of lane 1) were up to 3.6 ps short of
25 ps, because no tree net near them arrives early enough. For the grade the
clock tree step therefore feeds a bank whose lead is under 30 ps again: it
tries the six nearest tree nets that arrive early enough, however far, keeps
the one that brings the lead nearest 50 ps, and judges every bank a second
time, since a moved feed loads the tree. The second trial gives 33.4 to
65.7 ps at SS with sign-off's extraction, and the bank inputs take 108 hold
buffers. Release 1.4's databases keep their first feeds, since their trees
are release 1.3's.

The grade is extracted with the late release's rules in every stage, so the
late release's capacitance is already in its hold figures. The 10 ps hold
margin therefore only has to cover flat timing at the top (4 to 6 ps).

Trial and fixes by class
------------------------

The first trial ran the flow as it stood at 1 GHz on the late release (run
g1, ``runs/g1_grade_trials.rst``). No class of setup path missed at global
route or at sign-off, so each class keeps the means that it has, and only
the bank lead needed a change.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Class
     - Global route (ps)
     - Sign-off (ps)
     - Fix and reason
   * - merge loop
     - +26.3
     - +53.5
     - none. Synthesis at 1 GHz and repair took the 100 ps out with SLVT
       cells; no placement beside the banks or recoding is needed, and the
       design review's reserve (the writes-off bit folded into the unchanged
       case) stays unused
   * - bound unit
     - +32.9
     - +55.5
     - none
   * - ``ras_*`` to the I stage
     - +39.0
     - +28.9
     - none. The worst class at sign-off, because of the port clocking and
       hold delay described above. A bank select recoded from ``ras_x`` and
       ``ras_y`` would be the first RTL change if it missed
   * - clock-gate enables
     - +60.3
     - +70.4
     - none
   * - bank write, bank read
     - +134.6, +662.6
     - +130.1, +680.8
     - the lead, which the write path pays for, is raised for the west banks
       (below), since the write path has the slack
   * - L2 stages
     - +226.8
     - +287.6
     - none
   * - scan enable
     - not timed
     - not timed
     - held at 0 in functional mode; +4.35 ns in shift

No last violations were left for an ECO stage on the routed database. The
thresholds are left to repair, which swaps a cell to SLVT where its path
needs it, and the 35% budget is held for the block as a whole (``make
check-slvt``). The grade uses 10.4%: 8.0 to 9.1% of each lane's cells,
16.5% of the bound unit's, 10.1% of the input stage's, almost none in the
output queue and the L2 stages, and 22.6% of the flow's repair and port
cells, which sit on the critical paths. No unit comes near 35% on its own,
so no unit needs a share of its own.

Worst path
----------

The grade's worst path runs from ``ras_y`` into the input register's bank
select (``u_input.d_bank[0]``), at +13.0 ps at SS on release 1.5's layout
(run g3) and +22.7 ps on release 1.6's base (run b1, sign-off's report). On
the base it passes two hold buffers, one behind the port's input buffer and
one at the D pin, which take 71.8 ps of it at SS. At FF the same register's
shortest path, from ``ras_x[0]``, holds by +33.2 ps through four hold buffers
(49.4 ps at FF, the one at the D pin shared with the setup path). Without
them it would miss hold by about 16 ps, so hold at FF does need some of that
delay, though less than the setup path pays for at SS. Figures from
``scripts/port_path.tcl`` on the base with sign-off's parasitics and resolved
constraints. Computing the bank select behind the register instead would free
the path, but it moves a stage boundary, which is an architecture change for
a later release.

Spare cells
-----------

Release 1.6 builds the grade's base again with spare cells, so that a change
that comes after the base layers are fixed costs metal masks only. The mix
follows the changes that this block has needed so far:

- Release 1.4's functional ECO selected a new next state into 568 registers
  with AO22 gates (508, with 4 inverters), AND2 (40) and OR2 (16) gates, and
  added 13 registers with 10 gates of logic.
- Release 1.4's kit ECO only swapped drives and added repair and hold
  buffers.
- Other fixes that a block of this kind needs are a missed enable or compare
  term (NAND2, NOR2, AO21, OA21), a polarity or parity error (XOR2, XNOR2) and
  a constant.

A cluster therefore holds one each of NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1,
OA21x2, AO22x1, XOR2x1, XNOR2x1, INVx1, INVx3, BUFx2, BUFx4, SDFHx1 and
TIEHIx1, all LVT, with a TIELOx1 that holds the cluster's inputs low. ASAP7
has no MUX2, so the AO22 and an inverter make one. XOR2x1 and XNOR2x1 are the
smallest drives that the late release allows, and no cell of the mix is
banned. LVT is the threshold that the grade's repair uses most on paths that
need speed, and a spare never makes a path SLVT.

There are 56 clusters of 16 cells, 896 cells in all, about 1.15% of the
base's placed cells and 99 um2 of cell area. Each unit gets one cluster, and
the other 48 go to the units in proportion to their cells after the first
placement (largest remainder): 11 in each lane, 5 in the bound unit, 4 in the
output queue, 2 in the L2 stages and 1 in the input stage. Within a unit the
clusters sit at the centres of a k-means split of its cells, so each lane's
clusters lie among its logic on both sides of its banks and in their pin
channels, and the L2 stages' two lie among their cells along the bank row.
The spares are placed after the scan stitch and legalized with the rest
(``flow/spares.tcl``). They are dont_touch, so repair never sizes, buffers or
removes them, and their outputs stay open. Their names start with
``spare_``, and the checks and the layout picture find them by that prefix.

The spares are the only cells of the block that serve no function until a
change wires them in. The checks count them apart: ``make check-scan`` lists
the spare flops outside the chains and fails on any other flop there, and
``make check-slvt`` gives the share with and without them.

A spare flop joins no scan chain in the base, since its clock is tied low. A
change that uses one also connects its clock to the leaf of the gate that its
function needs, which sign-off's frozen check then sees in the clock tree,
and stitches it by metal into the shortest chain, between the two flops whose
clock arrival at FF brackets its own, so that the chains stay within one flop
of each other and in falling order of arrival. A flop of the L2 stages joins
a chain of the fabric domain.

The spares give a metal-only change room for about 11 gates of each kind, 22
buffers and 11 flops in each lane, and 5 of each in the bound unit. Release
1.4's functional ECO, with 508 selecting gates in the merge loop, would not
fit, and neither would a change in the merge loop itself, whose slack at 1
GHz (+53 ps at sign-off in run g1) does not pay for the way to a cluster and
back (about 60 to 75 ps at SS). Such changes need new base layers. Hold
delay from spares comes in steps of 15 to 18 ps at FF (a BUFx2, a BUFx4 or an
inverter pair), so a metal-only change can mend a hold miss of about one
cluster's worth, 50 ps, in one place.

Clock-path slew
---------------

The grade's SDC of each mode limits the slew on the clock paths of ``clk``
and ``fab_clk`` to 60 ps (``set_max_transition -clock_path``), the bar that
sign-off holds the clock pins to at TT. The grade therefore has a shift SDC of
its own, the 875 MHz one with the limit added. The 875 MHz SDCs have no such
limit.

The tree builder reads the limit, but on the grade's first layout that alone
left 37 pins over it at SS after routing, up to 74.6 ps. Three kinds of net
were slow: a root net of the fabric tree that reached both ends of the bank
row (about 200 um), a leaf net of the raster tree over 230 um, and the far
tree net from which four banks were fed to reach their lead. So the tree step
aims at 85% of the limit, since routed wires read about 7 ps slower than the
placement estimate. It places tree buffers at most 80 um apart, puts a
buffer at a clock port whose tree input is slow, drives each bank's clock pin
from a BUFx12f, and feeds a bank only from a tree net whose loads all stay
under the aim. The clock gates' outputs are then the slowest pins of the
raster tree (53.5 ps at SS on that layout).
The tree is built to meet it at SS, and ``make check-clocks`` reads the slew
at every pin of both trees, buffers, clock gates, the lockup latch and the
clock pins of registers and banks, at each corner and mode with sign-off's
extraction, and fails where one is over.

Metal-only ECO
--------------

A change that arrives after the base is signed off is taken into its routed
database as a metal-only ECO (``make grade-eco``). The new RTL is
synthesized, and its netlist is simulated against the base's to find the
registers whose next state changed and the gates that compute it, as for
release 1.4's functional ECO (``scripts/eco_patch.py``). Each gate of that
patch is mapped onto the nearest free spare that computes its function, with
its inputs in any order and unused inputs left tied low, or onto one that
computes the inverse followed by a spare inverter (an OAI21 becomes an OA21
and an INV). Synthesis may share one gate among registers far apart, so a
patch net that reaches more than 80 um from its driver is split into groups
of nearby loads, each behind the nearest free spare buffer, as repair would
buffer it, and new loads on a net of the base hang on a spare buffer beside
its driver (``scripts/spare_map.py``). The spares' ties are then cut and their
pins connected, the changed register inputs are moved to the new nets, and
only the touched nets are routed again (``flow/eco_spares.tcl``). No cell is
added, removed, moved or resized, fill included. Setup and hold are closed
with spares and wiring only. Sign-off's frozen check holds the base layers, ports,
pins, pin order, outline and clock tree, and the equivalence target proves
the ECO's netlist equal to the RTL.

Two-lane derivative
===================

The GPU's entry part runs its raster slices at half the rate, 112 Gsamples/s.
The specification allows two to four merge lanes of 64 samples per cycle, so
the entry part's block is the same unit with ``LANES`` = 2 at the same 875
MHz raster clock: 128 samples per cycle. It keeps the ports, packets,
results and the twelve ``fakeram_256x128`` banks, and it is laid out on the
late kit release in an outline of its own (``make lanes2-final``). The
interface document gives what changes at the ports (Apatite-HiZ interface,
Two-lane derivative).

Lanes and records
-----------------

Lane l serves tile column tx = l, so it owns tile positions l and l + 2 of
every footprint. A footprint passes the lanes as two halves in consecutive
cycles. Half 0 carries the upper tiles (ty = 0, positions 0 and 1) and half
1 the lower ones (ty = 1, positions 2 and 3). The input register holds the
footprint for both D cycles, because ``ras_ready`` is low in the cycle after
every FOOTPRINT transfer.

A lane holds 2 x 768 = 1,536 records in six banks of 256 entries. The record
of footprint i and half h is number r = 2i + h of the lane, in bank r mod 6
and entry r div 6. Since r mod 6 = 2 (i mod 3) + h and r div 6 = i div 3, the
I stage computes the same bank and entry as the four-lane block and the half
becomes the low bit of the bank number.

.. list-table:: Records of lane l
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Definition
   * - record of footprint i, half h
     - bank 2 (i mod 3) + h, entry i div 3
   * - tile of that record
     - position 2h + l of footprint i
   * - valid bits
     - 1,536, gated in groups of 32 entries (48 gates a lane)

Raster order issues records r, r + 1, r + 2 and so on, one each cycle, so a
lane reads its six banks in turn. For example, footprints 0, 1 and 2 of a
bin read banks 0, 1, 2, 3, 4 and 5 of each lane in cycles 1 to 6, and
footprint 3 reads bank 0 again in cycle 7. A write that leaves W five cycles
after its read meets a read of record r + 5 or of a record that lies an odd
number away across row ends, since the half bit alternates every cycle. An
odd difference is never a multiple of 6, so raster-order writes of a whole
bin or of a rectangle of any width never wait for their bank while
footprints arrive at full rate. Down a column the index steps by 32, so the
bank pair steps by 2 (i mod 3 steps by 2) and a column walk visits banks 0
and 1, 4 and 5, 2 and 3, and then 0 and 1 again.

More generally, consecutive reads of a lane differ in the low bank bit, so a
bank is read at most every second cycle, and at the full rate a write never
meets a read of its own bank whatever the indexes, stride-3 traffic
included. A write waits only after an odd gap between two accepts (a
configuration packet or an idle cycle), when the footprint five cycles behind
the writer reads the same bank, and then for one cycle, since the next read
of that bank comes three cycles later at the earliest. For example, a
rectangle of width 4 with a DEPTH_FUNC at each row end makes 92 writes a bin
wait one cycle each. The wait is not visible at the ports.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Cycle (half 0, half 1)
     - Work
   * - I
     - 0
     - transfer, bank and entry of the footprint into the input register. The
       accept takes two credits from each lane and one output credit, and
       the ready register falls for one cycle.
   * - D
     - 1, 2
     - decode and configuration in cycle 1 only. Each cycle, the half's bank
       is 2 (i mod 3) + h, and each lane reads its valid bit and bank for its
       tile 2h + l. The bound unit takes the footprint in cycle 1.
   * - R
     - 2, 3
     - bank data registered. The bound unit's four tile ranges are
       registered at the end of cycle 2 and hold through cycle 4, since the
       next footprint reaches the bound unit's R stage in cycle 4 at the
       earliest.
   * - S
     - 3, 4
     - record select. Lane l takes the range of tile l in half 0 and of tile
       l + 2 in half 1.
   * - M
     - 4, 5
     - cull, merge and fold
   * - W
     - 5, 6
     - write buffer and valid bit. The output stage holds the 128 survivor
       bits of half 0 for one cycle and joins them with those of half 1 at
       the end of cycle 6.
   * - Q
     - 7
     - ``res_valid`` high with the result

The latency is 7 cycles with an always-ready sink, three under the
specification's limit. The configuration registers change only when a packet
is in D, and no packet is in D in a footprint's second D cycle, so both
halves use the same function, depth writes off and clear depth. A footprint
in the guard band takes ALWAYS and writes off in both halves.

Merge loop and forwarding
-------------------------

A tile comes back to its lane two cycles after it left at the earliest,
when two footprints on the same tile are accepted back to back at the full
rate. The footprint ahead is then at W when the second one is at S, so the
second takes the W record. The halves of one footprint, and the second half
of one footprint and the first half of the next, are always different records
(their bank numbers differ in the low bit), so no tile is ever one stage
ahead of itself. The lane therefore has no M bypass. Its select is tied off
at two lanes, and the merge loop loses the bypass mux and the provenance
choice of the compares. For a same-tile footprint accepted k cycles later,
the record is found by the same rules as in Record select:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - k
     - Where the later footprint finds the record at S, in each half
   * - 2
     - W stage
   * - 3
     - buffer entry, dirty
   * - 4
     - buffer entry, in its visible cycle after the bank write
   * - 5
     - buffer entry, visible one cycle later, because the later footprint's
       own read holds the bank and the write waits
   * - 6 and more
     - bank, or the entry if its write waited

The M stage keeps each half's tile range in the lane's own S-to-M register,
since the bound unit's registers take the next footprint's ranges at the
end of cycle 4.

Credits and slots
-----------------

Half 0 allocates at the end of cycle 5 and half 1 at the end of cycle 6.
Their entries are written in cycles 6 and 7 at the earliest (one cycle later
if the write waits), visible in 7 and 8, and free in cycles 8 and 9. An
entry is therefore busy for two cycles, three when its write waits, and the
entries busy in one cycle come from the accepts of the last nine cycles, at
most two footprints a lane since accepts are two cycles apart. At most
three entries of a lane are ever busy. A write that allocates in a cycle
with three busy entries still needs a fourth, because the entry in its
visible cycle is free only from the next cycle, so WBUF_ENTRIES is 4 at two
lanes and no credit has to guard the buffer.

Counted as in the four-lane block, with two credits a footprint, a lane
would need 10 credits for the full rate, but with 10 the credit check can
never fail, because the fifth footprint's credits are back before the next
accept unless its write waited, and a wait rules out the accepts that would
fill the count. A counter that never stops the port serves no function, so
at two lanes the lanes have no credits and ``ras_ready`` for the next cycle
is high when no FOOTPRINT transfers in this cycle, the unit is not in reset
and the output has a free slot. ``make prove`` proves at two lanes, without
any credit check, that no more than three entries are busy and that an
allocating write always finds a free entry. The induction needs three
cycles and takes about a second, a cover reaches three busy entries in 10
cycles, and with three entries ``make prove-bad`` finds an overflow in 9
cycles (a write that waited for its bank after an odd gap between accepts).

The output slot of a footprint is taken in cycle 0, the result transfers in
cycle 7, and the slot is usable in cycle 8, so four slots cover a footprint
every two cycles. With three, a bin of raster order stalls in 510 cycles.
The slot simulation at two lanes (``python3 model/slots.py --lanes 2``)
replays the timing and gives OUTPUT_SLOTS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Size
     - Four lanes
     - Two lanes
   * - LANE_CREDITS
     - 10
     - none
   * - WBUF_ENTRIES
     - 8
     - 4, from the proof
   * - OUTPUT_SLOTS
     - 7
     - 4

Size
----

Each lane of the four-lane block had about 15,000 cells and 1,844 um2 of
cells at its first synthesis (about 0.12 um2 a cell). A two-lane lane has
twice the valid bits (1,536), six bank write-data muxes instead of three but
fewer buffer entries, and no credits, and the output stage has fewer slots
and a 128-bit half register. The estimate below is corrected at the first
synthesis, whose figures stand in the derivative's run record.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells, estimate
     - Area (um2), estimate
   * - each lane, without its six banks (8,427 um2)
     - 17,000
     - 2,100
   * - bound unit
     - 4,400
     - 520
   * - output stage
     - 2,500
     - 500
   * - L2 stages
     - 1,700
     - 350
   * - input stage, top level and synchronizers
     - 1,800
     - 190
   * - total
     - about 44,000
     - about 5,760 of cells and 16,854 of banks

The first synthesis of the two-lane RTL (commit ecc94db, the block's
synthesis script at 875 MHz) gave 45,129 cells and 5,950 um2 of cells, with
the lanes still holding ten credits and eight buffer entries. With the
credits gone and four entries, as the review and the proof asked, the
derivative's synthesis on the late kit release (run d3) gives the figures
below, and the floorplan is derived from them.

.. list-table:: Synthesis by unit at two lanes (run d3, late kit release)
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Area (um2)
   * - each lane, with its six banks
     - 13,085 and 13,160
     - 10,117 and 10,120
   * - bound unit
     - 4,606
     - 525
   * - output stage
     - 2,588
     - 480
   * - L2 stages
     - 1,678
     - 351
   * - input stage, top level and synchronizers
     - 1,537
     - 181
   * - total
     - 36,654
     - 21,775, of which 4,922 of cells

Floorplan
---------

The derivative keeps the block's arrangement, with the lanes twice as wide.
The twelve banks stand in one row across the middle of the core as six
facing pairs with an 8 um pin channel, MY on the west and R0 on the east.
Lane 0 takes pairs 0 to 2 (its banks 0 to 5 from west to east) and lane 1
pairs 3 to 5, so each lane's D-stage logic, valid bits and write buffer sit
north of its own banks and its read registers, select and merge loop south
of them. The input register and the bound unit sit at the centre of the
north band under the ``ras_*`` pins, and the output stage at the centre of
the south band over the ``res_*`` pins. The cover bits of tile t enter above
lane t mod 2 and leave below it, since lane l handles tiles l and l + 2. The
L2 return enters on the west edge and leaves on the east edge in release
1.2's pin order, on every other M6 track beside the bank row, with stage 1 at
the row's west end and stage 2 at its east end.

The core is sized for 50% utilization at the floorplan, with the
synthesized cells and the twelve banks, and the die, which adds the block's
2.16 um margin on each side, is 3:2 with its long side east-west. With 4,922 um2 of cells (run d3) the core area is
(4,922 + 16,854) / 0.5 = 43,552 um2, and the floorplan script makes the core
259.74 x 171.72 um and the die 264.06 x 176.04 um, at 49.6% utilization. The bank row takes 12 x 16.72 + 6 x 8 = 249 um of that
width with the backs of the pairs abutted (1 um halo each), so the row ends
keep 5.2 and 5.9 um beside the 84 um row for the L2 stages, and the stages
spill into the corners of the bands above and below the row ends. The
floorplan script stops when the core is narrower than the row and 4 um at
each end. ``make check-floorplan`` measures the utilization at the floorplan
(50% within 2 points) on each layout.

The L2 pins keep release 1.2's order: bit by bit, ``l2_in_valid`` and then
``l2_in_data[0]`` to ``[551]`` from south to north on every other M6 track
centred on the bank row, with each ``l2_out`` pin at the height of its
``l2_in`` twin. The heights themselves follow the derivative's outline, and
the floorplan writes them to its pin-order file for the top.

The power grid, layers and IR share (2.5% static drop, the block's whole
share, with 3 mW for each SRAM) are the block's. Sixteen scan chains are
stitched and ordered as in the block. Clock gating is as in the block, with
48 valid-bit gates a lane.

Clock trees and slew
--------------------

The derivative's SDC of each mode (``constraints/apatite_hiz_2lane_func.sdc``
and ``constraints/apatite_hiz_2lane_shift.sdc``) limits the clock-path slew
to 60 ps, and the tree step builds to 85% of it at SS with the 1 GHz grade's
rules (Clock-path slew). The bank lead is kept at 25 ps or more at SS for
the hold of the bank inputs (Clock tree), with the 1 GHz grade's rule that
feeds a bank again from the nearest early tree nets when its lead is under
30 ps (1 GHz speed grade, Budgets), and the port registers stay within 5% of
the period of the mean arrival. ``make check-clocks`` reads the slew at
every tree pin at each corner and mode with sign-off's extraction on the
derivative's final layout, and ``make signoff`` runs it there. The tree step
must leave no buffer that drives nothing, which ``make check-drives`` holds.

Aiming the tree at 85% of the limit cost the 1 GHz base about 1,050 hold
buffers more than its first trial, from more levels of smaller buffers and a
later clock at the input stage (the base's run record gives the classes).
For the derivative we therefore compared the port registers' arrival with
the register mean, and the bank lead at FF, on the first routed layout, and
counted the hold buffers by class (runs d1 to d6).

The tree put every port register within 5 ps of its clock's mean, yet the
ports took 3,900 of the first layout's 4,817 hold buffers. A port path has no
common clock path, so at FF sign-off takes the budget's reference register
early and the port register late, about 19 ps of OCV on 200 ps of insertion,
and with the uncertainty and the margin each port bit needs 40 to 50 ps of
delay. The derivative's tree step therefore skews the ports by 12 ps at the
fast corner (``PORT_SKEW``): the clock gates of registers that capture from
input ports are fed from the tree net that puts them that much ahead of the
mean, and the gates of the L2 stage 2, whose registers launch to the output
ports and capture from the early stage 1, get a delay buffer. The result
register is not delayed, because it captures from the lanes, whose inputs
would then need the buffers instead. Both clocks keep their port registers
inside 5% of the period at every corner (43.1 ps of 47.6 on ``fab_clk`` at
SS in run d6, where a 20 ps skew reached 48.8). The step also removes tree
buffers that a moved gate or bank feed left without loads. The final layout
carries 2,443 hold buffers, 4.9% of its placed cells.

Spare cells
-----------

The derivative carries spare cells by the rule of the 1 GHz base (Spare
cells): at least 1% of the placed cells in clusters of 16, one cluster for
each of the six units (input, bound, two lanes, output and L2 stages) and
the rest by the units' cells after the first placement, largest remainder.
The first placement held 53,299 cells with 32 clusters (0.96%), and the
tree and hold repair add about a fifth more, as in the 1 GHz base, so we
take 40 clusters (640 cells), which keep 1% up to 64,000 placed cells.

Timing budgets
--------------

The period, uncertainties, port budgets and the fabric side are the block's
at 875 MHz (Timing budgets), on the late kit release's Liberty and extraction
at every stage. The merge loop has the budget of the block, about 920 ps of
logic, and loses the bypass mux. The new paths are the half's coverage
select at D (a 64-bit 2:1 mux ahead of the OR that gives the lane's read
enable), the tile-range select at S (a 32-bit 2:1 mux from registers, off the
loop) and the output stage's join (a 128-bit register, then the same result
path). The low bank bit is the half flag itself. The read enable drives the
valid-bit read, the write-drain choice and the address and enable muxes of
six banks over about 124 um, twice the four-lane span, on the path from the
input register to the bank inputs, which had +110 ps at SS in the four-lane
layout. If placed timing shows it short, the input stage registers each
tile's coverage OR at I, inside the ``ras_*`` budget.

Verification
============

Model
-----

The Python reference model in model/ implements this specification bit for
bit. It generates the case files that the testbench reads, and it gives the
expected result of every footprint. The slot simulation in model/ replays the
credit and write-buffer timing and sets LANE_CREDITS and OUTPUT_SLOTS.

Case files
----------

Case files stand in tests/cases/ and are written by the model's generator.
Lines that start with ``//`` are comments, and the generator writes one header
line saying that it generated the file and how.

``tests/cases/<name>_packets.hex`` holds one packet per line as 96 hex digits,
a 384-bit word readable by ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 383
     - end marker, 1 only on the last line, which carries no packet
   * - 375:374
     - kind
   * - 373:362
     - tag
   * - 361:357
     - x
   * - 356:352
     - y
   * - 351:96
     - cover
   * - 95:64
     - z0
   * - 63:32
     - dzdx
   * - 31:0
     - dzdy

``tests/cases/<name>_results.hex`` holds one expected result per FOOTPRINT
packet, in order, as 72 hex digits, a 288-bit word.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 287
     - end marker, last line only
   * - 277:266
     - tag
   * - 265:261
     - x
   * - 260:256
     - y
   * - 255:0
     - cover

All other bits are zero.

``tests/cases/<name>_accepts.hex`` holds one line per packet, FOOTPRINT or
not, as 16 hex digits: the cycle in which the packet transfers, counted from
the transfer of the first packet, when the source offers every packet as soon
as the previous one has transferred. The last line has bit 63 set and carries
no packet. Its bits 31:16 and 15:0 give the sink pattern for which the cycles
hold: ``res_ready`` is high in cycle c when c mod (ready + stall) is below
ready, so a stall count of zero means an always-ready sink. The cycles come
from the slot simulation, so they pin down the credit and write-buffer rules
of this specification cycle by cycle.

The packets and results of a case are the same at both lane counts, but its
acceptance cycles are not. The two-lane cycles of every case stand in
tests/cases_2lane/, one ``<name>_accepts.hex`` each, which the generator
writes with ``--lanes 2`` from the two-lane slot simulation.

Testbench
---------

The self-checking top-level testbench is written from this specification and
the interface document, and it compares every result with the model's rules.
The lane count comes from the define ``HIZ_LANES`` (4 when it is not set),
which the design file passes to the RTL and to the bench, since a bench may
not override parameters. ``design.json`` builds the four-lane block and
``design_2lane.json`` the derivative, with the same runs. The checks that
depend on the size switch on the define.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Four lanes
     - Two lanes
   * - samples per cycle on raster order
     - 256
     - 128
   * - latency with an always-ready sink
     - 6
     - 7
   * - footprints accepted without their results
     - 7 at most, and exactly 7 behind a stopped sink
     - 4 at most, and exactly 4
   * - ``ras_ready`` in the cycle after a FOOTPRINT
     - high in raster order
     - low
   * - acceptance cycles of the case files
     - tests/cases/
     - tests/cases_2lane/ (``+accepts=``)

At both sizes ``ras_ready`` may fall only in the cycle after a FOOTPRINT
transfer, it is low from the negative edge after F2 of a raster reset, and a
packet held across the reset transfers at R4.

It has these runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - workload
     - raster-order footprints over several bins with the source always valid
       and the sink always ready. Prints ``FIGURE samples_per_cycle`` (64 x
       tiles accepted over the cycles from the first footprint after a bin
       start to the last of that bin, with no configuration packet between)
       and ``FIGURE latency_cycles``, and gives the activity for power.
   * - same_tile
     - same-tile footprints 1 to 8 apart, a fully culled footprint followed by
       same-tile footprints 1 to 5 behind, and reads just before and after a
       buffered write reaches its bank (6, 7 and 8 apart)
   * - bin_start
     - bin starts between same-tile footprints, with buffered writes in
       flight, and two or more bin starts close together, back to back
       included
   * - depth_func
     - every depth function and clear depth change, with clear depth 1.0 and
       triangles just in front of it. The same run then drives writes_off
       (each order of writes on and off on one tile 0 to 6 cycles apart, the
       field changing in flight, bin starts 0 to 5 cycles ahead and behind,
       clear tiles whose bank still holds an old record, the raster reset,
       with exact latency and ``ras_ready`` held high), random_writes_off
       (random traffic on few tiles, about a quarter of the footprints with
       writes off), fold_edges (fold choices at ties and one code either
       side, and every function at equal endpoints, back to back and apart)
       and fold_random (three groups on ranges a few codes apart under every
       function that merges, probed with writes off)
   * - stride3
     - footprints on one bank every cycle, ``ras_ready`` falling and rising,
       results in order
   * - one_bank
     - records of a single bank of a single lane, for each bank of each lane,
       with a DEPTH_FUNC after every second footprint so that two-lane writes
       meet reads of their bank, and a same-tile pair whose second write
       overwrites the first's entry in the cycle of its bank write
   * - rate
     - each packet kind, and two of them, between footprints of one tile,
       one tile back to back in each half, in one column and in all four
       tiles, and raster-order rows with packets and guard rows between, with
       ``ras_ready`` held to the rate and exact latency
   * - rectangles
     - raster-order rectangles of every width from 1 to 32 into an always-ready
       sink, ``ras_ready`` never low
   * - output_slots
     - footprints behind a stopped sink, of which exactly OUTPUT_SLOTS are
       taken
   * - random
     - random packets, random ``ras_valid`` and ``res_ready``
   * - raster_reset
     - ``rst_n`` at its minimum length in mid-traffic and from a random start,
       a transfer in the first possible cycle after it, and a footprint before
       any configuration packet
   * - reset_points
     - a raster reset whose synchronized reset acts at each edge from a
       footprint's first D cycle to three cycles after its result, with the
       footprint transferring at F1 or F2 for the earliest two, and both
       resets at minimum length from random points of random traffic
   * - fabric_reset
     - ``fab_rst_n`` at its minimum length in mid-traffic, with beats at both
       edges of the reset window
   * - both_resets
     - both resets at minimum length, together and offset, in each cycle of a
       ``ras_*`` transfer and of an L2 beat's passage
   * - cases
     - the case files (directed, raster, random, two with heavy bank
       conflicts, one of them with a stalling sink, writes_off, 27% of
       its footprints with writes off, and derivative, with packets between
       footprints and each bank of both two-lane lanes), each result checked
       against the file and the bench's own model, and each packet's
       acceptance cycle checked exactly against the file
   * - cases
     - the packet and result files in tests/cases/

``FIGURE latency_cycles`` is the largest accept-to-result delay and is
printed only by runs whose sink is always ready. The specification's goals
are at least 256 samples per cycle and at most 10 cycles of latency, and at
least 128 samples per cycle for the derivative. At two lanes a bin's cycles
count two for its last footprint, so raster order gives exactly 128.

Sign-off
--------

Sign-off is the installed ``signoff`` command. ``signoff/apatite_hiz.toml``
configures the functional ECO of release 1.4 on release 1.3's database and
``signoff/apatite_hiz_eco.toml`` the kit update ECO on that, each with its
``[frozen]`` table. Both include the specification's
limits in ``signoff/apatite_hiz.limits.toml``, and the outline joins those
limits at the RTL freeze. The project's own scripts cover what the command
does not measure: utilization and the floorplan targets, the SLVT share (at
most 35% of cells), skew and insertion delay, a scan shift simulation through
every chain, and a four-state simulation in which no control output is
unknown after reset.

RTL freeze
----------

The RTL is frozen at commit f2b367e, after the first whole sign-off run. A
later RTL change needs a reason from a report, a review or a failing test,
and its commit message gives it.

The database was frozen again at commit 0afe170 with the same RTL. The hold
work changed the flow after the tree (scan chains in order of clock arrival,
the fabric tree aligned with the raster tree, a hold margin of 10 ps), so the
frozen routed database that the kit update's ECO starts from is the one that
commit builds.

The RTL changed once more at commit eedbc01, for the eight-entry write buffer
of design review row 19: the proof had shown that entries 8 and 9 were never
busy, so their registers, compares and bank write-mux inputs served no
function. Both databases were frozen again at commit 3ff91f0, which builds
them with that RTL.

The RTL changed again at commit 3ff3023, for the clock gates on the lanes'
valid bits of design review row 20, whose reason is the standard-cell power
breakdown of run w2. From commit 9426420 the floorplan holds the core and die
of release 1.2, because a top has placed the block from that release's views.
Both databases were frozen again at commit fae8154, which builds them with
that RTL and sizes the scan enable tree in the ECO where the late release's
slower cells need it (runs r8 and e5).

Release 1.4 changes the RTL for depth writes off (design review row 21) and
takes the change into release 1.3's routed layout as a functional ECO, since
a top holds that release's views and placement. ``make base`` rebuilds
release 1.3's database from its RTL, read from the repository's history at
commit fddaae5, with the unchanged flow, and ``make base-record`` holds it to
release 1.3's flow figures. The new RTL is synthesized beside it, and the ECO
gives each of the 568 registers whose next state changed one gate that
selects the change in under the lane's ``m_write_off``, adds the 13 new
registers on existing clock gate and leaf nets and in the scan chains, and
repairs and routes what it touched (runs f2 and f3). The merge loop keeps
its cells and gains that one gate. ``make equivalence-eco`` proves the ECO's
netlist equal to the RTL.

First synthesis
---------------

The first synthesis of the full RTL (run p3 at commit 82a446e) gave 71,370
cells, 17,618 of them registers, and 26,003 um2 with the banks' 16,854 um2, so
9,149 um2 of standard cells. That is 1.4 times the planned 50,000 cells. Most of
it sits in the lanes, about 15,000 cells each: the ten 128-bit buffer records
with the three bank write-data muxes that up to three writes a cycle need, the
768 valid bits and their read, and the merge loop's precomputed compares. We
corrected the planned size to about 72,000 cells and left the design as it is.
The specification's ceiling is 100,000 cells. At 50% utilization this gives a
core of 282.2 x 186.6 um and a die of 286.5 x 190.9 um, and the 16 chains hold
1,101 or 1,102 flops each.

.. list-table:: Synthesis by unit (commit aa0c9ff, slow corner)
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Area (um2)
   * - each lane, with its three banks
     - 15,062
     - 6,057.2
   * - u_bound
     - 4,363
     - 519.8
   * - u_output
     - 3,604
     - 727.6
   * - u_l2_pipe
     - 1,678
     - 351.1
   * - u_input
     - 511
     - 130.2
   * - top level and reset synchronizers
     - 1,295
     - 58.2
   * - total
     - 71,699
     - 26,015.7

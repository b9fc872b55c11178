Run h1: hold at its cause
=========================

Run r3 signed off with 6,765 hold buffers and +3.8 ps of hold slack at FF.
We first counted the buffers of that database by the scene in which their
endpoint's hold slack is least and by the kind of endpoint, with
``scripts/hold_buffers.tcl`` on ``6_final.odb`` and extracted wires. Each
endpoint whose worst hold path passes a hold buffer counts once, with the
buffers on that path (6,726 of the 6,765 were found so).

========================  ==============  ========  =========
scene                     endpoint        buffers   endpoints
========================  ==============  ========  =========
fast, func                scan input SI   4,425     4,200
fast, func                D               1,344     597
fast, func                bank input      240       120
fast, shift               scan input SI   95        45
fast, shift               D               4         1
fast, shift               output port     618       327
========================  ==============  ========  =========

No endpoint binds at SS. The 327 output ports are ``l2_out_data`` bits (322)
and a few ``res_cover`` and ``scan_out`` bits.

Causes
------

Scan inputs. The chains were stitched by location before the tree. Neighbours
in a chain then sit behind different clock gates and tree leaves, and where
the capturing flop is clocked later than the launching one, its scan input
needs a delay. A scan flop's clock to QN is 25 to 45 ps at FF, less than the
skew between branches plus hold time and 8 ps of uncertainty.

L2 outputs in shift. In scan shift one clock drives both trees, and the
tester's strobe is taken at the mean arrival of all registers. The fabric
tree was 30 ps shorter than the raster tree at FF, so the L2 outputs, which
leave fabric flops, changed before the strobe's hold window closed.

D inputs. Most are the input registers and the L2 stage-1 registers, whose
port budgets start at 0 ps after the mean clock arrival. They need the
delay of the budget itself, not of a layout fault, and stay as they are.

Fix
---

- After the tree, ``flow/scan_reorder.tcl`` puts each chain's flops in
  falling order of their clock arrival at FF, leaf by leaf (3 ps buckets,
  then in bands west to east), so that each shift edge reaches a flop no
  later than the one before. Chains keep their flops, so their lengths (1,103
  and 1,104) do not change. The lockup latch stays at the one change of
  domain, beside the last fabric flop, and each synchronizer's second stage
  still follows its first. Placement's repair had put buffers and inverter
  pairs on some scan links and removed some scan_out drivers, so the walk
  follows both, and five buffers left driving nothing were removed.
- Three BUFx12f at the fabric root bring its mean insertion at FF to that of
  the raster tree (201.8 and 202.2 ps).
- The flow's hold margin is raised from 5 to 10 ps (the plan's Timing budgets
  derive it).

Result
------

The run took the placement of commit 96ce22d through the tree, routing and
fill in a build folder of its own (``flow/cts.tcl`` with the reorder, then
the other stages unchanged, four threads). Slack is from the flow on
extracted wires, in ps.

=======================  ==========  ==========
figure                   r2/r3       h1
=======================  ==========  ==========
hold buffers             6,765       3,774
  added at the tree      4,303       1,388
  added at global route  2,462       2,386
setup, clk, SS           +35.0       +37.6
setup, fab_clk, SS       +70.6       +73.9
hold, SS                 +19.1       +25.3
hold, FF                 +3.5        +11.1
cells                    88,404      85,666
cell area                12,342 um2  12,176 um2
wire                     875.0 mm    931.3 mm
=======================  ==========  ==========

By scene and endpoint in h1:

========================  ==============  ========  =========
scene                     endpoint        buffers   endpoints
========================  ==============  ========  =========
fast, func                scan input SI   1,156     1,064
fast, func                D               1,545     654
fast, func                bank input      347       172
fast, shift               scan input SI   7         4
fast, shift               D               655       343
========================  ==============  ========  =========

The L2 output misses of shift are gone. The scan inputs that still take a
buffer are mostly neighbours on one leaf, whose 9 ps of slack without one is
just under the new 10 ps margin, so the count follows the margin. The D and
bank counts grew with the margin. The shift-mode D endpoints are the L2
stage-1 registers: with the tester's input and output times both at the mean
arrival, one side of the L2 bus needs delay wherever the fabric tree sits.
A second run without the fabric delay (h1b, otherwise the same) put 1,095
buffers in front of 472 L2 outputs instead, 4,082 in all, with +5.8 ps of
hold at FF and +49.2 ps of fabric setup, so the delay stays. Reordered chains
cost 56 mm of wire (6%), mostly the hops between leaves.

``make check-scan`` on the final netlist of this run passed (16 chains,
17,658 flops, 0 mismatches). TT hold, power and the sign-off figures come
with the re-frozen database's whole run.

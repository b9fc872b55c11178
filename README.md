# Apatite-HiZ

Apatite-HiZ is the layered-mask hierarchical-Z cull unit of one GPU raster
slice. It keeps a two-layer depth record for every 8x8-sample tile of the
slice's 256x192-pixel, 4x MSAA bin and drops the covered samples that are
certainly hidden before they reach the depth test. Four merge lanes take one
footprint of 2x2 tiles per cycle at 875 MHz, each with three 256x128 SRAM
banks. The texture unit's 552-bit L2 return crosses the block in two stages on
its own 1.05 GHz clock. It is one flat ASAP7 block.

![routed layout, run r2](runs/r2_routed.png)

## Targets and results

Figures come from the whole sign-off run r3 on the layout of commit 96ce22d,
which ended in SIGNOFF PASS and is recorded in `runs/signoff.csv`
(`runs/r3_signoff.rst` holds its lines), unless the row names another source. Timing is at SS 0.63 V 100 C with extracted parasitics,
5% OCV, 10% on the typical-only SRAM views (so every path that touches a bank
is an estimate), and hold also at TT and FF.

| target | specification | measured | source |
|---|---|---|---|
| raster clock `clk` | 875 MHz (1.1428 ns) | met, worst setup slack +36.5 ps over both clocks at SS | sign-off `slack` |
| fabric clock `fab_clk` | 1.05 GHz (0.9523 ns), asynchronous | met, +70.6 ps at SS | flow figures, run r2 |
| scan shift | 100 MHz | met, +4.56 ns at SS | sign-off `slack` |
| hold | at least 0 at every corner, 8 ps uncertainty | +18.2 ps SS, +11.6 ps TT, +3.8 ps FF | sign-off `slack` |
| setup uncertainty | 3% of each period | in the SDC, checked | sign-off `sdc` |
| port budgets | 515 ps `ras_*`, 460 ps `res_*`, 475 ps `l2_*` | constrained from the mean clock arrival, met | sign-off `sdc`, `slack` |
| port registers | within 5% of the period of the mean arrival | port skew 49.9 ps (clk limit 57 ps) | sign-off `clocks` |
| throughput | 256 samples per cycle on raster order | 256 | bench workload run |
| latency | at most 10 cycles | 6 | bench, every run with an always-ready sink |
| SLVT share | at most 35% of cells | 4.85% | `make check-slvt` on the final layout, run r3 |
| outline | 3:2, long side east-west, 50% at the floorplan | 286.8 x 191.2 um die (1.50), 50.0% at the floorplan, 55.8% routed | flow, sign-off `placement` |
| routing layers | signals M1 to M7, supply M8 and M9 | met | sign-off `routing` |
| static IR drop | 2.5% per rail, 3 mW per SRAM | 0.94% (6.6 mV), fed at the block's top straps | sign-off `ir` |
| power | (no target) | 92.5 mW on the workload, 66.0 mW of it in the banks | sign-off `power` |
| scan | 16 balanced chains, one lockup latch | 16 chains of 1,103 or 1,104 flops, all 17,658 flops, one lockup latch | `make check-scan` on the final netlist, run r3 |
| size | about 50,000 cells planned, ceiling 100,000 | 71,757 cells synthesized, 88,404 placed | sign-off `size`, `placement` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% and 100%, 26 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |


## Status

The RTL is frozen at commit f2b367e, its last change. Later RTL changes need a
reason from a report, a review or a failing test.

Closed: the frozen database is signed off. The whole sign-off run r3 (commit 96ce22d)
gave SIGNOFF PASS, and the project's own checks (floorplan, scan shift through
every chain, four-state reset, SLVT share, clock tree figures) pass on the
final layout. `make handoff` writes the hand-off views (GDS, abstract LEF,
Liberty and SPEF at SS, TT and FF, netlist, both SDCs, the L2 pin order).

Open:

- The late kit-update ECO is not started, and no ECO configuration exists yet.
- Six of the twelve banks are clocked 26 to 50 ps ahead of the register mean
  at SS, not the 50 ps aimed at, and the hold slack at FF is only +3.8 ps,
  thin ahead of the kit update. Repair added 6,765 hold buffers, most in front
  of scan inputs.
- Four mutants survive in the check's draw, which passes at 26 of 30 with no
  margin. Three sit in write-buffer entries 8 and 9, which no traffic reaches:
  in the slot model, the bench and a search over the slot model the highest
  entry ever allocated is 7, because the ten lane credits also cover the
  footprints in flight. The buffer could shrink to eight entries with ten
  credits once that bound is proved. The fourth (a stale match of one entry
  in lane 3) and the control survivor (a power-saving enable of the bound
  unit) have no test that catches them yet.
- The Liberty views are written without the ports' driving cells, and then
  show hold misses of about 13 ps at the block's inputs, which the top must
  meet with its real drivers.
- The IR drop is fed at the block's own top straps, as a block is fed from
  the level above. The drop of that level adds to it.
- Flat timing across a hierarchy does not apply: the block is one flat level.


## Using the repository

The test command, run by CI:

    make ci

It runs the model tests, the sign-off command's lock, design, bench and mutant
checks, synthesis and the flow through placement with its checks, the
equivalence of the placed netlist with the RTL, the early sign-off of the
placed layout and the floorplan check.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole sign-off and the project's own checks. It runs outside CI.

Required tools: the installed `signoff` command (the project's sign-off, 1.6d),
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for
pictures and the GDS merge, Verilator 5, Python 3.11 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface specification, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the SRAM model |
| `model/` | the bit-exact reference model and the slot simulation |
| `tests/` | model tests and the generated case files |
| `constraints/` | one SDC per mode |
| `flow/` | the stage scripts and their make rules |
| `scripts/` | the project's own netlist and layout checks |
| `tools/` | tool commands, the synthesis script and tool notes |
| `signoff/` | the sign-off configuration, the specification's limits, open items |
| `runs/` | the run table and the records of deciding runs |

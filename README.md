# Apatite-HiZ

Apatite-HiZ is the layered-mask hierarchical-Z cull unit of one GPU raster
slice. It keeps a two-layer depth record for every 8x8-sample tile of the
slice's 256x192-pixel, 4x MSAA bin and drops the covered samples that are
certainly hidden before they reach the depth test. Four merge lanes take one
footprint of 2x2 tiles per cycle at 875 MHz, each with three 256x128 SRAM
banks. The texture unit's 552-bit L2 return crosses the block in two stages on
its own 1.05 GHz clock. It is one flat ASAP7 block.

![floorplan of the frozen database, run r9: banks, pin groups and cells coloured by unit](runs/r9_floorplan.png)

The picture is drawn by `make floorplan-picture` from the final DEF of run
r9. Release 1.2's is kept in `runs/r5_floorplan.png`, and the routed layout
of an earlier run in `runs/r2_routed.png`.

## Release 1.3

Release 1.3 is commit fddaae5. It lowers the standard cells' power on the
workload by 15.5% on the frozen database and 15.3% on the ECO database,
with release 1.2's outline, pins and L2 pin order, every limit and goal,
the latency, the throughput and the locked testbench unchanged. The RTL
freeze is commit fae8154: each lane's valid bits sit behind 24 clock gates
(design review row 20, reason in run w2). Commits after it change only the
hand-off, which now takes each port budget's reference register from
sign-off (run v2).

From a clean checkout of fddaae5 and an empty build folder, `make signoff
RUN=r9 ECO_RUN=e6` built and signed off both databases (runs r9 and e6,
each SIGNOFF PASS, record compared and unchanged against runs r8 and e5),
every own check and hand-off check passed, and `make release` then ran the
release bars on both:

    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

`runs/rel4_release.rst` holds their lines, the before-and-after table and
the worst paths. Release 1.2 is commit d5ea281 (`runs/rel3_release.rst`),
1.1 is 3ff91f0 and 1.0 is recorded in `runs/rel1_release.rst`; each stays
buildable from its commit.

## Targets and results

Two databases are signed off. The frozen database is built by the flow from
the RTL on the installed kit. The ECO database is the same layout taken
through the foundry's late kit update by a scripted ECO (`make eco`), and is
timed with the update's Liberty and extraction rules. Both come from one
`make signoff` in a clean clone of commit fddaae5 with an empty build folder:
run r9 is the frozen database's whole sign-off and run e6 the ECO's, each
SIGNOFF PASS and equal to the record in `runs/signoff.csv` (written by runs
r8 and e5 from the freeze, commit fae8154). Timing is at SS 0.63 V 100 C
with extracted parasitics, 5% OCV, 10% on the typical-only SRAM views (so
every path that touches a bank is an estimate), and hold also at TT and FF.

| target | specification | frozen database, run r9 | ECO database, run e6 | source |
|---|---|---|---|---|
| raster clock `clk` | 875 MHz (1.1428 ns) | met, worst setup +53.8 ps over both clocks at SS | met, +32.9 ps | sign-off `slack` |
| fabric clock `fab_clk` | 1.05 GHz (0.9523 ns), asynchronous | met (in the worst above) | met (in the worst above) | sign-off `slack` |
| scan shift | 100 MHz | met, +4.41 ns at SS | met, +4.40 ns | sign-off `slack` |
| hold | at least 0 at every corner, 8 ps uncertainty | +27.5 SS, +17.1 TT, +7.9 FF (ps, worst of both modes) | +36.0, +21.3, +13.0 | sign-off `slack` |
| setup uncertainty | 3% of each period | in the SDC, checked | same | sign-off `sdc` |
| port budgets | 515 ps `ras_*`, 460 ps `res_*`, 475 ps `l2_*` | constrained from the mean clock arrival, met | met | sign-off `sdc`, `slack` |
| port registers | within 5% of the period of the mean arrival | port skew 17.7 ps (clk limit 57 ps) | 17.8 ps | sign-off `clocks` |
| throughput | 256 samples per cycle on raster order | 256 | 256 | bench workload run |
| latency | at most 10 cycles | 6 | 6 | bench, every run with an always-ready sink |
| SLVT share | at most 35% of cells | 5.74% | 5.70% | `make check-slvt` on each final layout |
| outline | 3:2, long side east-west, 50% at the floorplan, die at most 54,900 um2 | 282.7 x 188.5 um die (53,276 um2, 1.50), release 1.2's, 54.9% routed | same die, 55.2% | flow, sign-off `placement`, `goals` |
| routing layers | signals M1 to M7, supply M8 and M9 | met | met | sign-off `routing` |
| static IR drop | 2.5% per rail, 3 mW per SRAM | 0.95% (6.6 mV), fed at the block's top straps | 0.96% (6.8 mV) | sign-off `ir` |
| power | (no target) | 87.7 mW on the workload: standard cells 21.7 mW, banks 30.0 mW of Liberty power and 36.0 mW that sign-off adds (see Power) | 88.1 mW: 22.1, 30.0 and 36.0 | sign-off `power`, `make power-groups` |
| standard-cell power | at least 10% below release 1.2 (25.70 mW frozen, 26.12 mW ECO) | 21.71 mW, 15.5% below | 22.13 mW, 15.3% below | `make power-groups` |
| scan | 16 balanced chains, one lockup latch | 16 chains of 1,023 or 1,024 flops, all 16,382 flops, one lockup latch | same | `make check-scan` on each final netlist |
| size | about 50,000 cells planned, ceiling 100,000 | 63,111 cells synthesized, 75,118 placed | 75,663 placed | sign-off `size`, `placement` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% lines, 99.4% branches, 30 of 30 and 19 of 20 | same | sign-off `coverage`, `mutants` |
| banned cells | none after the kit update | 1,591 (before the update) | 0 | `make check-banned` |
| ECO size | at most 4,000 cells added (about 5%) | - | 545 cells added, 0 removed, 2,021 resized, 1,095 moved, 8,434 nets rerouted; clock trees, pins and logic unchanged | sign-off `frozen`, `goals` |

## Power

Sign-off counts each bank at its own Liberty power and adds the
specification's 3 mW for each SRAM on top. `make power-groups` splits its
figure with sign-off's own instance table and checks that the rows add up to
it. Release 1.2 (runs r5 and e2, run w1) against release 1.3 (runs r9 and
e6); mW at TT on the workload, rows rounded:

| group | frozen, r5 | frozen, r9 | ECO, e2 | ECO, e6 |
|---|---|---|---|---|
| clock tree buffers and clock gates | 6.78 | 6.09 | 6.86 | 6.15 |
| registers, their clock pins included | 11.64 | 8.62 | 11.69 | 8.67 |
| combinational logic | 2.70 | 2.64 | 2.84 | 2.79 |
| hold buffers | 0.64 | 0.32 | 0.69 | 0.36 |
| repair and port buffers | 3.89 | 3.99 | 4.00 | 4.13 |
| leakage of all standard cells | 0.04 | 0.05 | 0.05 | 0.05 |
| **standard cells** | **25.70** | **21.71** | **26.12** | **22.13** |
| banks, own Liberty power | 30.01 | 30.00 | 30.01 | 30.00 |
| banks, the specification's 3 mW each, as sign-off adds it | 36.00 | 36.00 | 36.00 | 36.00 |
| sign-off's figure | 91.71 | 87.71 | 92.13 | 88.13 |
| hold buffers (cells) | 3,817 | 3,030 | 4,434 | 3,575 |
| cell area (um2) | 11,189 | 11,037 | 11,339 | 11,189 |
| placed standard cells | 79,096 | 75,118 | 79,713 | 75,663 |
| setup at SS (ps) | +60.5 | +53.8 | +33.2 | +32.9 |
| hold at SS / TT / FF (ps, functional) | +26.8 / +17.0 / +9.3 | +29.3 / +17.1 / +9.4 | +30.2 / +19.8 / +11.8 | +36.0 / +21.3 / +13.0 |

The registers fell most, since 3,072 flops a lane no longer load on
every edge, and the tree lost the buffers that fed only them. The worst hold
of any mode is +7.9 ps (shift mode at FF, frozen). By unit the four lanes
take 18.4 to 18.5 mW each with their banks (1.9 to 2.0 mW of it in standard
cells), the two L2 stages 3.1 mW each, the input, bound and output units
under 1 mW each and the clock tree 6.0 mW. The block's own estimate with the
requirements' 3 mW per SRAM is therefore 57.7 mW (frozen) and 58.1 mW
(ECO). `make power-causes` takes the standard-cell part to its causes (run
w2 for release 1.2).

## Status

Figures in this README come from runs r9, e6 and the release run of commit
fddaae5, unless a row names another run.

Closed:

- Release 1.3: the standard cells' power on the workload is 15.5% (frozen)
  and 15.3% (ECO) below release 1.2, at its outline, pins and L2 pin order
  (`make handoff-release` compares them with `runs/release_1_2_pins.tsv`).
  The change is the valid-bit clock gates, reviewed against the plan before
  the RTL (design review row 20), with a two-way proof of their enables.
- Both databases are signed off (runs r9 and e6), and the project's own
  checks pass on both final layouts: floorplan, scan shift through every
  chain, four-state reset, SLVT share and clock figures, and on the ECO
  layout also the banned-cell check.
- `make formal` proves that no lane ever has more than eight write-buffer
  entries busy, so every allocation finds a free entry, and that the clock
  gate enables of the bound unit and of the lanes' valid bits follow the
  plan's gating rule. Each proof has bad cases that must fail: a bound of
  seven, eleven lane credits, and a broken enable in each unit. The write
  buffer also asserts the free entry in every simulation, and four
  testbench runs stop on it with seven entries.
- The mutant check catches 30 of 30. A directed case leaves a stale tile in
  every write-buffer entry of every lane.
- `make handoff` writes the views of both databases and checks that they
  agree on outline, pins and L2 pin order. The SDCs read alone, one for each
  mode and corner, with each port budget counted from the register that
  sign-off counted it from, and `make handoff-timing` times each database
  from its hand-off folder alone within 0.5 ps of sign-off at every mode and
  corner (run v2). Timing views exist for scan shift as well, and `make
  handoff-views` sets every view beside the block: each difference beyond
  2 ps has a recorded cause and bounds, except one pessimistic one, which is
  waived (see Open). `doc/integration.rst` tells the top how to use them.
- `make signoff` compares each run with the committed run record, and only
  `make signoff-record` rewrites it.
- `make power-groups` and `make power-causes` split sign-off's power by
  group, unit and cause (runs w1 and w2).

Open (also in `signoff/pending`):

- Sign-off times the ECO with the update's Liberty and rules, but it does
  not read `dont_use`, so it cannot judge the ban. Tried again with 1.6d:
  the frozen layout with 1,591 banned cells passes its size, structure,
  placement and electrical checks under the ECO configuration, and 1.6d's
  settings have no key for a banned list. `make check-banned` (netlist and
  DEF) stands in, and it refuses a bad case first.
- Control mutant 101 in this draw (the bound unit's R-stage footprint flag
  stuck at 1, 103 in release 1.2's) survives in the sign-off count, because
  no port shows it and the testbench may not reach inside the design. The
  formal proof of the enables catches it (19 of 20 in the count, 70%
  needed).
- Sign-off counts each bank at its own Liberty power (2.50 mW on the
  workload, the clock pin's energy on each edge) and adds the limits' 3 mW,
  so the banks count 66.0 mW where the requirements take 3 mW per SRAM. The
  power figure is therefore about 30 mW above the block's own estimate, and
  the IR drop is judged on the heavier load. The limit is locked, so this
  stays open; the table under Power gives the split.
- The Liberty views differ from the block beyond 2 ps where a timing model
  cannot follow it (runs v1 and v2). A Liberty pin lumps its net's
  capacitance, so the views read more input hold than the block: up to
  4.2 ps at `scan_in` and 2.2 ps at `l2_in_*` (release 1.2), and on this
  release up to 6.7 ps on single `ras_cover` ports with long nets (3.1 ps
  for the group's worst port). The integration notes ask a top to keep that
  margin or to time the block flat. The view's hold arc of `res_ready` reads
  5.5 to 9.1 ps less slack than the block (pessimistic); the extra margin
  comes from the model writer's handling of two paths, and why was not
  found, so the record waives it.
- The banks are clocked 21 to 44 ps ahead of the register mean at SS (9
  to 26 ps at FF) with sign-off's extraction (run v2), one of them 3.8 ps
  short of the 25 ps at SS that the plan asks for (release 1.2 gave 25 to
  64 ps). The lead serves only the hold of the bank inputs, which hold
  repair completes and sign-off passes at every corner; a longer lead would
  save some of the buffers there.
- In scan shift the tester's input and output times are both at the mean
  clock arrival, so one side of the L2 bus needs hold delay (run w2 counted
  305 hold buffers at shift-mode output ports and 719 at the L2 stage-1
  inputs in release 1.2).
- The IR drop is fed at the block's own top straps, as a block is fed from
  the level above. The drop of that level adds to it.
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Using the repository

The test command, run by CI:

    make ci

It runs the model tests, the formal proofs, the sign-off command's lock,
design, bench, coverage and mutant checks, synthesis and the flow through
placement with its checks, the equivalence of the placed netlist with the
RTL, the early sign-off of the placed layout and the floorplan check.

`make signoff` rebuilds both databases from a clean checkout to GDS, the
frozen one and its ECO, and runs the whole sign-off and the project's own
checks on each. It then writes the hand-off of both, checks that it reads
alone and that its views agree with the block, and writes the power by group
and cause and the worst paths. Its record check compares the run with
`runs/signoff.csv`; `make signoff-record` runs the same and rewrites the
file, for a change that moves the figures on purpose. `make release` then
runs the release bars on both. They run outside CI. `RUN=` and `ECO_RUN=`
name the runs in the hand-off files.

`make handoff` writes the views for the top into `build/apatite_hiz/handoff/`
(frozen) and `build/apatite_hiz_eco/handoff/` (ECO), after the sign-off of
each database, since each port budget counts from the register that
sign-off counted it from: GDS, abstract LEF,
netlist, sign-off's SPEF, and for each mode (functional and scan shift) and
corner (SS, TT, FF) an SDC that reads alone and a Liberty view, with the
reference pins of the port budgets in `arrivals.tsv` and the L2 pin order.
The ECO's views are timed with the update's Liberty and extraction rules.
`make kit-update` writes the update itself into `build/kit_update/`.

Required tools: the installed `signoff` command (the project's sign-off,
1.6d), the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), SymbiYosys with Yosys
and Yices for the proofs, OpenROAD for pictures and the hand-off parasitics, KLayout for the GDS
merge, Verilator 5, Python 3.11 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface specification, the integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the SRAM model |
| `model/` | the bit-exact reference model and the slot simulation |
| `tests/` | model tests, the generated case files and the checks' bad cases |
| `formal/` | the proof harnesses and their jobs |
| `constraints/` | one SDC per mode |
| `flow/` | the stage scripts, the ECO stage and their make rules |
| `scripts/` | the kit update, the project's own netlist and layout checks and reports |
| `tools/` | tool commands, the synthesis script and tool notes |
| `signoff/` | the sign-off configurations, the specification's limits, open items |
| `runs/` | the run table and the records of deciding runs |

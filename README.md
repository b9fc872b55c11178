# Apatite-HiZ

Apatite-HiZ is the layered-mask hierarchical-Z cull unit of one GPU raster
slice. It keeps a two-layer depth record for every 8x8-sample tile of the
slice's 256x192-pixel, 4x MSAA bin and drops the covered samples that are
certainly hidden before they reach the depth test. Four merge lanes take one
footprint of 2x2 tiles per cycle at 875 MHz, each with three 256x128 SRAM
banks. The texture unit's 552-bit L2 return crosses the block in two stages on
its own 1.05 GHz clock. It is one flat ASAP7 block.

![floorplan of the frozen database, run r5: banks, pin groups and cells coloured by unit](runs/r5_floorplan.png)

The picture is drawn by `make floorplan-picture` from the final DEF of run
r5. The routed layout of an earlier run is kept in `runs/r2_routed.png`.

## Release 1.2

Release 1.2 is commit d5ea281. It keeps the RTL, constraints, layout scripts
and both databases of release 1.1 (commit 3ff91f0) and adds a hand-off that
reads alone: one SDC for each mode and corner with every port budget
resolved, scan-shift timing views, sign-off's parasitics, and checks that
the hand-off times within 1 ps of sign-off and that its views agree with the
block. From a clean checkout of it and an empty build folder, `make signoff
RUN=r6 ECO_RUN=e3` built and signed off both databases (runs r6 and e3, each
SIGNOFF PASS, own checks and hand-off checks passing, record compared and
unchanged), and `make release` then ran the release bars on both:

    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

`runs/rel3_release.rst` holds their lines and the worst paths, and
`runs/release_1_2_pins.tsv` the released outline, pins and L2 pin order.
Commits after d5ea281 change the RTL and the floorplan for the next freeze
(see Status). Release 1.1 (`runs/rel2_release.rst`) and 1.0
(`runs/rel1_release.rst`) stay buildable from their commits.

## Targets and results

Two databases are signed off. The frozen database is built by the flow from
the RTL on the installed kit. The ECO database is the same layout taken
through the foundry's late kit update by a scripted ECO (`make eco`), and is
timed with the update's Liberty and extraction rules. Both come from one
`make signoff` in a clean clone of commit 3ff91f0 with an empty build folder:
run r5 is the frozen database's whole sign-off and run e2 the ECO's, each
SIGNOFF PASS and recorded in `runs/signoff.csv` (`runs/r5_resize.rst` and
`runs/e2_eco.rst` hold their lines). Timing is at SS 0.63 V 100 C with
extracted parasitics, 5% OCV, 10% on the typical-only SRAM views (so every
path that touches a bank is an estimate), and hold also at TT and FF.

| target | specification | frozen database, run r5 | ECO database, run e2 | source |
|---|---|---|---|---|
| raster clock `clk` | 875 MHz (1.1428 ns) | met, worst setup +60.5 ps over both clocks at SS | met, +33.2 ps | sign-off `slack` |
| fabric clock `fab_clk` | 1.05 GHz (0.9523 ns), asynchronous | met (in the worst above) | met (in the worst above) | sign-off `slack` |
| scan shift | 100 MHz | met, +4.37 ns at SS | met, +4.36 ns | sign-off `slack` |
| hold | at least 0 at every corner, 8 ps uncertainty | +26.8 SS, +17.0 TT, +9.3 FF (ps) | +30.2, +19.8, +11.8 | sign-off `slack` |
| setup uncertainty | 3% of each period | in the SDC, checked | same | sign-off `sdc` |
| port budgets | 515 ps `ras_*`, 460 ps `res_*`, 475 ps `l2_*` | constrained from the mean clock arrival, met | met | sign-off `sdc`, `slack` |
| port registers | within 5% of the period of the mean arrival | port skew 25.7 ps (clk limit 57 ps) | 26.5 ps | sign-off `clocks` |
| throughput | 256 samples per cycle on raster order | 256 | 256 | bench workload run |
| latency | at most 10 cycles | 6 | 6 | bench, every run with an always-ready sink |
| SLVT share | at most 35% of cells | 5.44% | 5.41% | `make check-slvt` on each final layout |
| outline | 3:2, long side east-west, 50% at the floorplan, die at most 54,900 um2 | 282.7 x 188.5 um die (53,276 um2, 1.50), 50.0% at the floorplan, 55.2% routed | same die, 55.5% | flow, sign-off `placement`, `goals` |
| routing layers | signals M1 to M7, supply M8 and M9 | met | met | sign-off `routing` |
| static IR drop | 2.5% per rail, 3 mW per SRAM | 0.95% (6.6 mV), fed at the block's top straps | 0.96% (6.7 mV) | sign-off `ir` |
| power | (no target) | 91.7 mW on the workload: standard cells 25.7 mW, banks 30.0 mW of Liberty power and 36.0 mW that sign-off adds (see Power) | 92.1 mW: 26.1, 30.0 and 36.0 | sign-off `power`, `make power-groups` |
| scan | 16 balanced chains, one lockup latch | 16 chains of 1,023 or 1,024 flops, all 16,382 flops, one lockup latch | same | `make check-scan` on each final netlist |
| size | about 50,000 cells planned, ceiling 100,000 | 66,330 cells synthesized, 79,096 placed | 79,713 placed | sign-off `size`, `placement` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% and 100%, 30 of 30 and 19 of 20 | same | sign-off `coverage`, `mutants` |
| banned cells | none after the kit update | 1,591 (before the update) | 0 | `make check-banned` |
| ECO size | at most 4,000 cells added (about 5%) | - | 617 cells added, 0 removed, 1,805 resized, 927 moved, 8,027 nets rerouted; clock trees, pins and logic unchanged | sign-off `frozen`, `goals` |

## Power

Sign-off counts each bank at its own Liberty power and adds the
specification's 3 mW for each SRAM on top. `make power-groups` splits its
figure with sign-off's own instance table and checks that the rows add up to
it (run w1, on the sign-off runs r5 and e2; mW at TT on the workload):

| group | frozen, r5 | ECO, e2 |
|---|---|---|
| clock tree buffers and clock gates | 6.78 | 6.86 |
| registers, their clock pins included | 11.64 | 11.69 |
| combinational logic | 2.70 | 2.84 |
| hold buffers | 0.64 | 0.69 |
| repair and port buffers | 3.89 | 4.00 |
| leakage of all standard cells | 0.04 | 0.05 |
| **standard cells** | **25.70** | **26.12** |
| banks, own Liberty power | 30.01 | 30.01 |
| banks, the specification's 3 mW each, as sign-off adds it | 36.00 | 36.00 |
| sign-off's figure | 91.71 | 92.13 |

By unit the four lanes take 19.2 mW each with their banks (2.7 mW of it in
standard cells), the two L2 stages 2.9 and 3.3 mW, the input, bound and
output units under 1 mW each and the clock tree 6.7 mW. The block's own
estimate with the requirements' 3 mW per SRAM is therefore 61.7 mW (frozen)
and 62.1 mW (ECO). `make power-causes` takes the standard-cell part to its
causes (run w2).

## Status

The RTL's last change is commit 3ff3023, which puts each lane's valid bits
behind 24 clock gates for power (design review row 20, reason in run w2),
and commit 9426420 holds the floorplan at release 1.2's core and die. The
targets table above gives release 1.2 (runs r5/r6 and e2/e3). The new freeze
is commit fae8154: `make signoff-record` in a clean clone of it signed off
the frozen database (run r8, SIGNOFF PASS, every own check passing) and
its ECO under the late kit update (run e5, SIGNOFF PASS, 88.13 mW),
and `runs/signoff.csv` holds their figures. Against release 1.2 the standard cells take 21.71 mW instead of
25.70 (15.5% less) on the frozen database and 22.13 instead of 26.12 mW
(15.3%) on the ECO, with the same die, pins and L2 pin order, 787 fewer hold
buffers, setup +53.8 ps and hold +7.9 ps at worst (run r7 has the table).
Release 1.3 (`make release` on that freeze) has not been run.

Closed:

- Both databases are signed off (runs r5 and e2), and the project's own
  checks pass on both final layouts: floorplan, scan shift through every
  chain, four-state reset, SLVT share and clock figures, and on the ECO
  layout also the banned-cell check.
- `make formal` proves that no lane ever has more than eight write-buffer
  entries busy, so every allocation finds a free entry, and that the bound
  unit's clock-gate enables follow the plan's gating rule. Each proof has bad
  cases that must fail: a bound of seven, eleven lane credits, and a broken
  enable. The write buffer also asserts the free entry in every simulation,
  and four testbench runs stop on it with seven entries.
- The mutant check catches 30 of 30. A directed case leaves a stale tile in
  every write-buffer entry of every lane.
- Hold buffers fell from 6,765 (run r3) to 3,817, with hold at FF at
  +9.3 ps (run h1 has the causes). The bank clock lead is restated in the
  plan from the paths through the banks.
- `make handoff` writes the views of both databases and checks that they
  agree on outline, pins and L2 pin order. The SDCs read alone, one for each
  mode and corner, and `make handoff-timing` times each database from its
  hand-off folder alone within 0.7 ps of sign-off at every mode and corner
  (run v1). Timing views exist for scan shift as well, and `make
  handoff-views` sets every view beside the block and explains each
  difference beyond 2 ps. `doc/integration.rst` tells the top how to use
  them.
- `make signoff` compares each run with the committed run record, and only
  `make signoff-record` rewrites it.
- `make power-groups` and `make power-causes` split sign-off's power by
  group, unit and cause (runs w1 and w2), and the gated valid bits took
  15% off the standard-cell power.

Open (also in `signoff/pending`):

- Release 1.3 is not recorded: the freeze of commit fae8154 has run
  `make signoff-record` once (runs r8 and e5) and `make release` is still to
  run on it.
- The hand-off SDCs take their reference registers from the port-budget
  procedure's branch for the layout tool, which chooses from a slightly
  different set than sign-off's timer. On the new freeze the register it
  picks at shift SS arrives 2.3 ps earlier than sign-off's, so the hand-off
  read alone misses sign-off's hold there by 2.2 ps against the 1 ps bar and
  `make handoff-timing` fails (release 1.2 was within 0.7 ps).
- On the same freeze `make handoff-views` fails: the views of the `ras_*`
  and `res_*` inputs, and some shift-mode L2 and scan groups, differ from the
  block beyond 2 ps or outside the recorded bounds, where release 1.2's views
  agreed. Not yet examined. The rest of that run's hand-off passed: both
  databases equal release 1.2's outline, pins and L2 pin order, and the power
  split reconciles with sign-off.

- Sign-off times the ECO with the update's Liberty and rules, but it does
  not read `dont_use`, so it cannot judge the ban. Tried again with 1.6d:
  the frozen layout with 1,591 banned cells passes its size, structure,
  placement and electrical checks under the ECO configuration. `make
  check-banned` (netlist and DEF) stands in, and it refuses a bad case first.
- Control mutant 103 (the bound unit's power enable stuck on) survives in the
  sign-off count, because no port shows it and the testbench may not reach
  inside the design. The formal proof of the enables catches it (19 of 20 in
  the count, 70% needed).
- Sign-off counts each bank at its own Liberty power (2.50 mW on the
  workload, the clock pin's energy on each edge) and adds the limits' 3 mW,
  so the banks count 66.0 mW where the requirements take 3 mW per SRAM. The
  power figure is therefore about 30 mW above the block's own estimate, and
  the IR drop is judged on the heavier load. The limit is locked, so this
  stays open; the table under Power gives the split.
- The Liberty views differ from the block beyond 2 ps where a timing model
  cannot follow it (run v1). Only one cause makes them optimistic: a Liberty
  pin lumps its net's capacitance, so the views read up to 4.2 ps more input
  hold at `scan_in` and 2.2 ps more at `l2_in_*` than the block. The
  integration notes ask a top to keep that margin or to time the block flat.
- The banks are clocked 25 to 64 ps ahead of the register mean at SS, short
  of the 50 ps first aimed at for some of them. The plan asks for 25 ps or
  more, from the paths through the banks; a longer lead would save some of the
  326 buffers at their inputs.
- In scan shift the tester's input and output times are both at the mean
  clock arrival, so one side of the L2 bus needs hold delay. In run r5 305
  hold buffers stand at 255 shift-mode output ports (`l2_out_data` and
  `res_cover`), and the 719 at the L2 stage-1 inputs are bound by the
  functional budget, which also starts at the mean arrival (run w2).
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
(frozen) and `build/apatite_hiz_eco/handoff/` (ECO): GDS, abstract LEF,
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

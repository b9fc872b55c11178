# Apatite-HiZ

Apatite-HiZ is the layered-mask hierarchical-Z cull unit of one GPU raster
slice. It keeps a two-layer depth record for every 8x8-sample tile of the
slice's 256x192-pixel, 4x MSAA bin and drops the covered samples that are
certainly hidden before they reach the depth test. Four merge lanes take one
footprint of 2x2 tiles per cycle at 875 MHz, each with three 256x128 SRAM
banks. The texture unit's 552-bit L2 return crosses the block in two stages on
its own 1.05 GHz clock. It is one flat ASAP7 block.

![floorplan of the frozen database, run r4: banks, pin groups and cells coloured by unit](runs/r4_floorplan.png)

The picture is drawn by `make floorplan-picture` from the final DEF of run
r4. The routed layout of an earlier run is kept in `runs/r2_routed.png`.

## Release 1.0

Release 1.0 is commit 0afe170. From a clean checkout of it and an empty
build folder, `make signoff` built the frozen database and its ECO under the
late kit update and signed both off (runs r4 and e1, each SIGNOFF PASS, own
checks passing). `make release` then ran `signoff run --release` on both
configurations:

    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

`runs/rel1_release.rst` holds their lines. Later commits add proofs,
documents, records and one open item of the project's own in
`signoff/pending` (the write buffer's two unused entries, below); none
changes the RTL, the constraints, the flow or the sign-off configurations.
The ban of the update's cells rests on the project's banned-cell check,
since sign-off does not read `dont_use`.

## Targets and results

Two databases are signed off. The frozen database is built by the flow from
the RTL on the installed kit. The ECO database is the same layout taken
through the foundry's late kit update by a scripted ECO (`make eco`), and is
timed with the update's Liberty and extraction rules. Both come from one
`make signoff` in a clean clone of commit 0afe170 with an empty build folder:
run r4 is the frozen database's whole sign-off and run e1 the ECO's, each
SIGNOFF PASS and recorded in `runs/signoff.csv` (`runs/r4_freeze.rst` and
`runs/e1_eco.rst` hold their lines). Timing is at SS 0.63 V 100 C with
extracted parasitics, 5% OCV, 10% on the typical-only SRAM views (so every
path that touches a bank is an estimate), and hold also at TT and FF.

| target | specification | frozen database, run r4 | ECO database, run e1 | source |
|---|---|---|---|---|
| raster clock `clk` | 875 MHz (1.1428 ns) | met, worst setup +56.1 ps over both clocks at SS | met, +34.5 ps | sign-off `slack` |
| fabric clock `fab_clk` | 1.05 GHz (0.9523 ns), asynchronous | met, +74.7 ps at SS on the flow's extraction | met (in the worst above) | flow, sign-off `slack` |
| scan shift | 100 MHz | met, +4.45 ns at SS | met, +4.45 ns | sign-off `slack` |
| hold | at least 0 at every corner, 8 ps uncertainty | +30.1 SS, +18.1 TT, +7.5 FF (ps) | +31.7, +19.6, +12.1 | sign-off `slack` |
| setup uncertainty | 3% of each period | in the SDC, checked | same | sign-off `sdc` |
| port budgets | 515 ps `ras_*`, 460 ps `res_*`, 475 ps `l2_*` | constrained from the mean clock arrival, met | met | sign-off `sdc`, `slack` |
| port registers | within 5% of the period of the mean arrival | port skew 28.3 ps (clk limit 57 ps) | 28.5 ps | sign-off `clocks` |
| throughput | 256 samples per cycle on raster order | 256 | 256 | bench workload run |
| latency | at most 10 cycles | 6 | 6 | bench, every run with an always-ready sink |
| SLVT share | at most 35% of cells | 5.35% | 5.33% | `make check-slvt` on each final layout |
| outline | 3:2, long side east-west, 50% at the floorplan, die at most 54,900 um2 | 286.8 x 191.2 um die (54,824 um2, 1.50), 50.0% at the floorplan, 55.5% routed | same die, 55.8% | flow, sign-off `placement`, `goals` |
| routing layers | signals M1 to M7, supply M8 and M9 | met | met | sign-off `routing` |
| static IR drop | 2.5% per rail, 3 mW per SRAM | 0.86% (6.0 mV), fed at the block's top straps | 0.86% (6.0 mV) | sign-off `ir` |
| power | (no target) | 93.0 mW on the workload, 66.0 mW of it in the banks | 93.4 mW | sign-off `power` |
| scan | 16 balanced chains, one lockup latch | 16 chains of 1,103 or 1,104 flops, all 17,658 flops, one lockup latch | same | `make check-scan` on each final netlist |
| size | about 50,000 cells planned, ceiling 100,000 | 71,757 cells synthesized, 85,887 placed | 86,485 placed | sign-off `size`, `placement` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% and 100%, 27 of 30 and 19 of 20 | same | sign-off `coverage`, `mutants` |
| banned cells | none after the kit update | 1,962 (before the update) | 0 | `make check-banned` |
| ECO size | kept small | - | 598 cells added, 0 removed, 2,149 resized, 1,156 moved, 9,225 nets rerouted; clock trees, pins and logic unchanged | sign-off `frozen`, `goals` |

## Status

The RTL is frozen at commit f2b367e, its last change. The database was frozen
again at commit 0afe170 after the hold work: each scan chain is put in
falling order of clock arrival once the tree is built, the fabric tree is
aligned with the raster tree, and hold repair aims at 10 ps.

Closed:

- Both databases are signed off (runs r4 and e1), and the project's own
  checks pass on both final layouts: floorplan, scan shift through every
  chain, four-state reset, SLVT share and clock figures, and on the ECO
  layout also the banned-cell check.
- The ECO leaves no banned cell. Sign-off times the ECO with the update's
  Liberty and rules, but it does not read `dont_use`, so the ban itself is
  judged by `make check-banned` (netlist and DEF), which refuses a bad case
  first.
- `make formal` proves that no lane ever has more than eight write-buffer
  entries busy and never uses entries 8 and 9, and that the bound unit's
  clock-gate enables follow the plan's gating rule (each with a bad case that
  must fail).
- A directed case leaves a stale tile in every write-buffer entry of every
  lane, which catches the former lane-3 survivor and the same fault in all
  32 lane and entry pairs.
- Hold buffers fell from 6,765 to 3,852 and hold at FF rose from +3.8 to
  +7.5 ps (run h1 has the causes). The bank clock lead is restated in the
  plan from the paths through the banks.
- `make handoff` writes the views of both databases and checks that they
  agree on outline, pins and L2 pin order. `doc/integration.rst` tells the
  top how to use them.

Open:

- The write buffer keeps ten entries, though entries 8 and 9 are proved
  never to be busy and an eight-entry copy with ten credits is proved never to
  run out. The resize is accepted by the design review (row 19) and waits for
  the next RTL change and a new freeze of both databases. Mutants 10, 20
  and 28 sit in the two unused entries and survive, so the mutant check passes
  at 27 of 30 (85% needed).
- Control mutant 103 (the bound unit's power enable stuck on) survives in the
  sign-off count, because no port shows it and the bench may not reach inside
  the design. The formal proof of the enables catches it (19 of 20 in the
  count, 70% needed).
- The banks are clocked 29 to 64 ps ahead of the register mean at SS, short
  of the 50 ps first aimed at for some of them. The plan now asks for 25 ps
  or more, from the paths through the banks; a longer lead would save some of
  the 330 hold buffers at their inputs.
- The L2 bus in scan shift needs about 650 hold buffers at its inputs,
  because the tester's input and output times are both at the mean clock
  arrival.
- The IR drop is fed at the block's own top straps, as a block is fed from
  the level above. The drop of that level adds to it.
- Sign-off gives the banks 66.0 mW of the power, where twelve banks at the
  specification's 3 mW make 36 mW. The split between the banks' Liberty power
  and the stated figure was not examined.
- The Liberty views, written without driving cells, keep only +3.7 ps of hold
  at FF (frozen database) and +7.8 ps (ECO). The hand-off SDCs source the
  sign-off command's port-budget procedure, so a top reads them only where
  that command is installed, and no timing view covers scan shift.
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
checks on each. `make release` then runs the release bars on both. They run
outside CI.

`make handoff` writes the views for the top into `build/apatite_hiz/handoff/`
(frozen) and `build/apatite_hiz_eco/handoff/` (ECO): GDS, abstract LEF,
Liberty at SS, TT and FF (one session a corner, from the functional SDC
without driving cells), netlist, SPEF per corner, both SDCs and the L2 pin
order. The ECO's views are timed with the update's Liberty and extraction
rules. `make kit-update` writes the update itself into `build/kit_update/`.

Required tools: the installed `signoff` command (the project's sign-off,
1.6d), the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), SymbiYosys with Yosys
and Yices for the proofs, OpenROAD and KLayout for pictures and the GDS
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

# Apatite-HiZ

Apatite-HiZ is the layered-mask hierarchical-Z cull unit of one GPU raster
slice. It keeps a two-layer depth record for every 8x8-sample tile of the
slice's 256x192-pixel, 4x MSAA bin and drops the covered samples that are
certainly hidden before they reach the depth test. Four merge lanes take one
footprint of 2x2 tiles per cycle at 875 MHz, each with three 256x128 SRAM
banks. A DEPTH_FUNC packet sets the depth function and, from release 1.4,
depth writes off (bit 3), under which footprints are culled but leave the
records alone. The texture unit's 552-bit L2 return crosses the block in two
stages on its own 1.05 GHz clock. It is one flat ASAP7 block. The GPU's
faster part runs it at 1 GHz on the foundry's late kit release, in the same
outline and pins. From release 1.6 that part keeps spare cells in its base
layers, and it takes the footprints of the guard band below the bin (rows 24
to 31), which pass with all their coverage, through a metal-only ECO of
those spares.

![floorplan of the 1 GHz base, run b1: banks, pin groups, cells coloured by unit and the 56 spare clusters framed](runs/b1_floorplan.png)

The picture is drawn by `make grade-picture` from the final DEF of the 1 GHz
base (run b1). Release 1.5's grade is in `runs/g3_floorplan.png`, release
1.4's functional-ECO database in `runs/r11_floorplan.png`, and the routed
layout of an earlier run in `runs/r2_routed.png`.

## Release 1.6: spare cells and a metal-only ECO in the 1 GHz part

Release 1.6 builds the 1 GHz part's base again from release 1.5's RTL, read
from the repository's history (commit d973008), with spare cells and with
its clock trees held to a clock-path slew limit, and then takes one change of
the specification into that base's routed database as a metal-only ECO.
Release 1.4's two 875 MHz databases stay as they are, built and signed off
from release 1.5's RTL, testbench and cases read from history, and must
still not be sent rows 24 and up.

- The change: a FOOTPRINT with `ras_y` of 24 to 31 gets one result, in
  order, with its coverage unchanged, and changes no record, valid bit or
  configuration (interface specification, Guard-band footprints). The
  testbench's guard-band runs failed on release 1.5's RTL at their first
  guard footprint (run t1, `runs/t1_guard_tests.rst`). In the RTL the lanes
  take such a footprint with ALWAYS and depth writes off.
- The spares: 56 clusters of 16 LVT cells (NAND2, NOR2, AND2, OR2, AO21,
  OA21, AO22, XOR2, XNOR2, two inverters, two buffers, a scan flop, a tie
  high and the cluster's tie low), 896 cells and 98.8 um2, spread over the
  units in proportion to their cells (plan, Spare cells). They are
  dont_touch, outside the scan chains and shown in the picture.
- The slew limit: 60 ps on the clock paths of both clocks in the grade's SDC
  of each mode, met at every corner and mode (worst 53.0 ps at SS, run b1),
  which `make check-clocks` reads at every pin of both trees.
- The ECO: the patch of the new synthesis is 5 NAND2s for 16 changed
  registers. They went onto 5 spare NAND2x1s, with 9 spare buffers (8 BUFx4,
  1 BUFx2) for the nets that cross the lanes; 0 cells added, removed, moved
  or resized; 43 nets routed again (sign-off's count); masks M2 to M7 and V1
  to V6 changed. The ECO's netlist
  is proved equal to the RTL, and the patch less one connection is refused
  (`runs/m1_metal_eco.rst`).
- Design review row 23 worked the spare plan, the slew limit and the ECO
  method through twelve cases before the RTL changed; each is answered in
  the plan, the flow or a check.

From a fresh clone of commit c6a6dc6 and an empty build folder, `make
signoff-record RUN=r13 ECO_RUN=e10 GRADE_RUN=b2 GRADE_ECO_RUN=m2` built all
four databases and gave

    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the base record, both equivalences (and the ECO's bad case refused)
and every own check passing on all four final layouts, and the masks listed.
Release 1.4's two databases equal their record (runs r11 and e8), and the
base's and the ECO's final DEFs are the same files as runs b1's and m1's. The
run was stopped at its hand-off steps, to save time, after two
faults of those steps on the 1 GHz databases had been mended (commit
3a2c784); the hand-off steps then ran in the same clone at commit 167459a
and all passed: the views of all four, their release pins, their timing
against sign-off (within 1 ps) and against the block (`make handoff-views`),
the power by group and cause, the worst paths and the merge loop
(`runs/r13_release.rst`). The record was committed from that run. In the
same clone, fast forwarded to commit 275ded9, which changes no stage's
input, `make release` gave

    SIGNOFF PASS apatite_hiz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with release: true in all four report files and the record compared equal
to runs r13, e10, b2 and m2. Release 1.6 is commit 275ded9
(`runs/rel7_release.rst`). Two later attempts at one uninterrupted clean
run stopped on faults of the Makefile, since mended: two sign-offs side by
side ran out of memory (run r14), and the recipe ended after the 875 MHz
pair (run r15). Release 1.5 (commit d973008) stays buildable from its
commit.

## Release 1.5: the 1 GHz speed grade

Release 1.5 adds a third database for the GPU's faster part. It takes
release 1.4's RTL unchanged, synthesizes and lays it out from the start at
1 GHz on the late kit release (banned cells never used, M1 to M4 capacitance
+10% in the layer RC and the extraction rules) and keeps release 1.2's
outline, pins and L2 pin order, so that it drops into the top's floorplan.
The grade is a setting of the one flow (`make grade-final`): its own
functional SDC (`constraints/apatite_hiz_1ghz_func.sdc`), the shift SDC as
it is, and the kit release's Liberty, layer RC and banned cells in synthesis
and every layout stage. Release 1.4's two databases stay in `make signoff`
and equal their record. The plan's section 1 GHz speed grade derives the
budgets, and design review row 22 worked them through before any RTL
change; no RTL change was needed.

- Trial g1, the flow as it stood, met 1 GHz at sign-off (+28.9 ps at SS), but
  the four westmost banks led the register mean by 21.4 to 24.0 ps, short of
  the plan's 25 ps. Trial g2 feeds such banks again from the nearest early
  tree nets (33.4 to 65.7 ps). `runs/g1_grade_trials.rst` gives the worst
  paths by class and both trials' figures.
- The worst path of the grade is a port path, `ras_y` into the I stage's
  bank select, at +13.0 ps at SS. The merge loop, the plan's critical path,
  has +42.9 ps there with sign-off's SPEF.
- Run g3 is the grade in the clean run below. Its final DEF is the same file
  as run g2's.

From a clean clone of commit a7827f1 and an empty build folder, `make
signoff-record RUN=r12 ECO_RUN=e9 GRADE_RUN=g3` built all three databases
and gave

    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the base record, the equivalence and every own check passing on all
three final layouts, and `make handoff`, `make handoff-release` and `make
handoff-timing` passing. It exited 2 because two steps failed on the grade:
`make handoff-views` (two shift groups beyond the fixed bounds of their
known cause, since the grade's fabric tree gap is larger) and `make
power-groups` (a workload name with plusargs that the script did not read).
Both were mended (commits cefc570 and dcd45c4); in the same clone, fast
forwarded to commit 9531a89, `make handoff-views power-groups` passed, and
nothing else was rerun. The record was committed (commit d973008), and
`make release` in the same clone at that commit gave

    SIGNOFF PASS apatite_hiz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

with release: true in all three report files and the record compared equal
to runs r12, e9 and g3. Release 1.5 is commit d973008. `runs/r12_release.rst`
holds the lines. Release 1.4 (commit b8c057f) stays buildable from its
commit.

## Release 1.4

Release 1.4 adds depth writes off (interface specification, Packets and
Configuration state; design review row 21) and takes it into release 1.3's
routed layout as a functional ECO, because a top holds that release's views
and placement. Figures come from the clean build of commit 8b7d9b8 (runs
r11 and e8); the views check and the release bars ran in that clone at
commit b8c057f, which changes only the record of view differences.

- The base is release 1.3's database, rebuilt by the unchanged flow from
  release 1.3's RTL read from the repository's history (commit fddaae5, no
  second RTL tree in the checkout). `make base-record` found its flow
  figures equal to run r9's (`runs/release_1_3_final.tsv`); its final DEF
  is the same file as r9's, whose sign-off equalled run r8's record.
- The patch (`scripts/eco_patch.py`) finds by simulation of the new
  synthesis against the routed netlist the 568 registers whose next state
  changed and the 13 new ones. Each changed register gets one gate that
  selects the change into its old input under the lane's `m_write_off`;
  the new registers take the new synthesis's cones (10 gates). 599 cells,
  each gate placed at its register, the registers beside their clock gate's
  sinks on existing leaf nets and in the 13 shortest chains. Copying the new
  synthesis's cones instead did not route (run f2, `runs/f2_function_eco.rst`).
- `make equivalence-eco` proved the ECO's final netlist equal to the RTL
  (verdict EQUIVALENT, no undecided point), and refused the patch without
  one register's gate (NOT-EQUIVALENT).
- The kit update's ECO then runs on the functional ECO as before, and `make
  check-banned` finds no banned cell.

From a clean clone of commit 8b7d9b8 and an empty build folder, `make signoff-record RUN=r11 ECO_RUN=e8` built everything and gave

    SIGNOFF PASS apatite_hiz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apatite_hiz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with every own check passing on both final layouts, the equivalence and the
base record, `make handoff`, `make handoff-release` and `make
handoff-timing` passing. `make handoff-views` failed on one group of the
kit ECO's views (scan_in hold at shift FF, 6.4 ps pessimistic, outside the
recorded bounds of its known cause); after the record's bounds were widened
for it (commit b8c057f), `make handoff-views` passed in the same clone, and
`make release` there gave

    SIGNOFF PASS apatite_hiz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apatite_hiz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with release: true in both report files and the record compared equal to
runs r11 and e8. Release 1.4 is commit b8c057f.

`runs/r11_release.rst` holds the runs' lines, the before-and-after table
against release 1.3 and the ECO figures. Run r10, the first clean run, failed
sign-off's latency goal because one testbench run mixed a stalling test into
its latency figure; the testbench was mended (commit 8b7d9b8). Release 1.3
is commit fddaae5 (`runs/rel4_release.rst`), 1.2 is d5ea281, 1.1 is 3ff91f0,
and each stays buildable from its commit.

## Targets and results

Four databases are signed off. The functional-ECO database is release 1.3's
routed layout with depth writes off taken in (`make final`), and the kit ECO
database is that layout taken through the foundry's late kit update (`make
eco`); both carry release 1.5's function, and their figures come from the
clean run of release 1.5 (runs r12 and e9, equal to release 1.4's r11 and
e8). The 1 GHz base is release 1.5's RTL laid out from the start at 1 GHz on
the late kit release with spare cells (`make grade-final`, run b1), and the
1 GHz ECO is the guard band wired into its spares (`make grade-eco`, run m1),
both with the late release's Liberty and rules at sign-off; their figures
come from the development runs b1 and m1. Timing is at SS 0.63 V 100 C with
extracted parasitics, 5% OCV, 10% on the typical-only SRAM views (so every
path that touches a bank is an estimate), and hold also at TT and FF.

| target | specification | functional ECO, r12 | kit ECO, e9 | 1 GHz base, b1 | 1 GHz ECO, m1 | source |
|---|---|---|---|---|---|---|
| raster clock `clk` | 875 MHz (1.1428 ns) | met, +38.4 ps at SS | met, +30.7 ps | 1 GHz (1.000 ns): met, +22.7 ps at SS (`ras_y[0]` to the input register's bank select) | 1 GHz: met, +22.8 ps | sign-off `slack` |
| fabric clock `fab_clk` | 1.05 GHz (0.9523 ns), asynchronous | met (in the worst above) | met | met, +68.1 ps | met, +68.1 ps | sign-off `slack` |
| scan shift | 100 MHz | met, +4.41 ns at SS | met, +4.40 ns | met, +4.39 ns | met, +4.39 ns | sign-off `slack` |
| hold | at least 0 at every corner, 8 ps uncertainty | +30.4 SS, +19.8 TT, +13.0 FF (ps, worst of both modes) | +30.7, +20.1, +13.0 | +20.5, +14.6, +8.2 | +20.5, +14.9, +8.2 | sign-off `slack` |
| setup uncertainty | 3% of each period | in the SDC, checked | same | 30 ps and 8 ps in the 1 GHz SDC, checked | same | sign-off `sdc` |
| port budgets | 515 ps `ras_*`, 460 ps `res_*`, 475 ps `l2_*` | constrained from the mean clock arrival, met | met | 451 ps `ras_*`, 403 ps `res_*`, 475 ps `l2_*`: met | met | sign-off `sdc`, `slack` |
| port registers | within 5% of the period of the mean arrival | port skew 17.5 ps (limit 57 ps) | 17.9 ps | 18.6 ps (limit 50 ps) | 18.6 ps | sign-off `clocks` |
| clock-path slew | 60 ps in the 1 GHz SDC of each mode | no limit in the SDC (worst 75.3 ps at SS, placement estimate) | no limit | 53.0 ps at SS, 0 pins over | 53.0 ps | `make check-clocks` with sign-off's SPEF |
| guard band | rows 24 to 31 pass unchanged (1 GHz part of release 1.6) | not taken: must not be sent | not taken | not taken (release 1.5's function) | taken; guard-band runs pass | bench |
| throughput | 256 samples per cycle on raster order | 256 | 256 | 256 | 256 | bench workload run |
| latency | at most 10 cycles | 6 | 6 | 6 | 6 | bench, every always-ready test |
| SLVT share | at most 35% of cells | 5.67% | 5.69% | 8.58% | 8.58% | `make check-slvt` on each final layout |
| outline | 3:2, long side east-west, 50% at the floorplan, die at most 54,900 um2 | 282.7 x 188.5 um die (53,276 um2, 1.50), release 1.2's, 55.1% routed | same die, 55.3% | same die, release 1.2's, cell area 11,476 um2, 55.7% | same | flow, sign-off `placement`, `goals` |
| routing layers | signals M1 to M7, supply M8 and M9 | met | met | met | met | sign-off `routing` |
| static IR drop | 2.5% per rail, 3 mW per SRAM | 0.95% (6.6 mV), fed at the block's top straps | 0.96% (6.8 mV) | 1.04% (7.3 mV) | 1.04% (7.3 mV) | sign-off `ir` |
| power | (no target) | 87.8 mW on the workload: standard cells 21.8 mW, banks 30.0 mW of Liberty power and 36.0 mW that sign-off adds (see Power) | 88.2 mW: 22.2, 30.0 and 36.0 | 95.1 mW at 1 ns: 25.0, 34.1 and 36.0 | 95.1 mW: 25.0, 34.1 and 36.0 | sign-off `power`, `scripts/power_groups.py` |
| scan | 16 balanced chains, one lockup latch | 16 chains of 1,024 or 1,025 flops, all 16,395 flops, one lockup latch | same | same counts, stitched anew, 56 spare flops apart | the base's | `make check-scan` on each final netlist |
| size | about 50,000 cells planned, ceiling 100,000 | 63,802 cells synthesized, 76,258 placed | 76,298 placed | 63,484 synthesized, 80,261 placed (896 spares) | 63,424 synthesized, 80,261 placed | sign-off `size`, `placement` |
| DRC and LVS | clean | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% lines, 99.4% branches, 30 of 30 and 19 of 20 | same | same (release 1.5's bench) | 100%, 99.4%, 30 of 30 and 19 of 20 on the new RTL | sign-off `coverage`, `mutants` |
| banned cells | none after the kit update | 1,764 (before the update) | 0 | 0 (never used) | 0 | `make check-banned` |
| functional ECO size | at most 1,500 cells added, from the patch's 599 | 1,140 added, 0 removed, 226 resized, 2 moved, 5,871 nets rerouted; edges and clock trees kept, the 13 new registers excepted | - | - | - | sign-off `frozen`, `goals` |
| kit ECO size | at most 4,000 cells added (about 5%) | - | 40 added, 0 removed, 1,952 resized, 1,115 moved, 6,410 nets rerouted; clock trees, pins and logic unchanged | - | - | sign-off `frozen`, `goals` |
| metal-only ECO | no cell added, removed, moved or resized, fill included | - | - | - | 0, 0, 0 and 0; base layers, edges and clock trees kept; 43 nets rerouted; 14 spares used | sign-off `frozen`, `goals` |

The merge loop is the plan's critical path. `make merge-loop` times its W
registers' worst setup path at SS: 48.9 ps on the base, 20.6 ps after the
functional ECO and 13.6 ps after the kit ECO with the flow's extraction, and
38.3 ps (functional ECO) and 33.9 ps (kit ECO) with sign-off's SPEF. The
selecting gate sits after the old cone, and the worst path of the block is
now in the loop (`g_lane[2].u_lane.u_merge.w_record[96]` to `w_record[25]`,
+38.4 ps). On the 1 GHz base the loop keeps 40.3 ps with sign-off's SPEF, and
37.3 ps after the metal-only ECO (clean run of release 1.6). The ECO touches
none of the loop's nets, but its buffered writes-off nets were routed on the
M4 tracks next to two of them in lane 1, and that coupling costs the 3.0 ps
(`runs/rel7_release.rst`).

## The 1 GHz base and its ECO against release 1.5's grade

Release 1.5's grade (run g3, clean run) against release 1.6's base (run b1)
and its metal-only ECO (run m1), all on the late kit release with sign-off's
extraction:

| figure | grade, g3 | base, b1 | ECO, m1 |
|---|---|---|---|
| RTL | release 1.4 | release 1.5 (the same function) | the guard band |
| cells synthesized, placed | 63,484, 76,969 | 63,484, 80,261 | 63,424, 80,261 (0 added, removed, moved or resized) |
| spare cells | none | 896 in 56 clusters, 98.79 um2: 56 each of NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1, OA21x2, AO22x1, XOR2x1, XNOR2x1, INVx1, INVx3, BUFx2, BUFx4, SDFHx1, TIEHIx1 and TIELOx1 (4.90, 4.90, 4.90, 4.90, 4.90, 5.72, 7.35, 9.80, 9.80, 2.45, 4.08, 4.08, 5.72, 20.41, 2.45 and 2.45 um2 a kind) | 882 free, 97.47 um2; 14 used: 5 NAND2x1, 8 BUFx4, 1 BUFx2 |
| standard-cell area (um2) | 11,162 | 11,476 | 11,476 |
| SLVT share | 10.42% | 8.58% | 8.58% |
| hold buffers | 3,061 | 4,156 | 4,156 |
| setup at SS, TT, FF, functional (ps) | +13.0, +150.8, +217.2 | +22.7, +169.9, +222.1 | +22.8, +169.1, +222.1 |
| hold at SS, TT, FF, worst of both modes (ps) | +27.9, +16.9, +7.9 | +20.5, +14.6, +8.2 | +20.5, +14.9, +8.2 |
| worst clock pin at SS, TT, FF, functional, `clk` / `fab_clk` (ps) | 73.9 / 74.6, 66.0 / 67.4, 64.2 / 65.4 (no limit) | 53.0 / 50.0, 46.2 / 44.1, 44.1 / 42.5 (limit 60) | the base's |
| worst clock pin at SS, TT, FF, shift (ps) | 74.6, 67.4, 65.4 | 53.0, 46.2, 44.1 | the base's |
| mean insertion at SS, `clk` (ps) | 342.6 | 341.9 | 341.9 |
| port-register skew (ps, sign-off) | 22.3 | 18.6 | 18.6 |
| bank lead at SS (ps) | 33.4 to 65.7 | 27.6 to 72.8 | 27.5 to 72.9 |
| standard cells, power at TT (mW) | 24.25 | 25.03 | 25.03 |
| spares' leakage at TT (mW) | - | 0.0011 | 0.0011 (free spares) |
| sign-off's power (mW) | 94.30 | 95.08 | 95.08 |
| static IR drop | 0.98% (6.8 mV) | 1.04% (7.3 mV) | 1.04% (7.3 mV) |
| nets routed again | - | - | 43 (sign-off's count) |
| masks changed | - | - | M2 to M7, V1 to V6 |
| equivalence with the RTL | - | - | EQUIVALENT (patch less one connection: NOT-EQUIVALENT) |

The base's clock step aims at 85% of the slew limit, and its trees take
1,095 more hold buffers than g3's. Its setup slack at SS is 9.7 ps better
on the same worst path, `ras_y` into the input register's bank select. The
buffers come from the slew-aimed tree and not from the spares, and that tree
also clocks the input register 9.4 ps later at SS, which with a faster data
path outweighs the extra hold delay on it (`runs/b1_base.rst`, Causes of the
hold buffers and setup slack). The figures of g3 come from its clean
run, those of b1 and m1 from their sign-off runs, `make grade-checks` and
`make grade-eco-checks` (clock figures) and `scripts/power_groups.py` on
each sign-off's power (power rows, spares, hold buffers).

## Power

Sign-off counts each bank at its own Liberty power and adds the
specification's 3 mW for each SRAM on top. `make power-groups` splits its
figure with sign-off's own instance table and checks that the rows add up to
it. Release 1.3 (runs r9 and e6) against release 1.4 (runs r11 and e8); mW
at TT on the workload, rows rounded:

| group | r9 | r11 | e6 | e8 |
|---|---|---|---|---|
| clock tree buffers and clock gates | 6.09 | 6.11 | 6.15 | 6.16 |
| registers, their clock pins included | 8.62 | 8.64 | 8.67 | 8.68 |
| combinational logic | 2.64 | 2.65 | 2.79 | 2.79 |
| hold buffers | 0.32 | 0.36 | 0.36 | 0.37 |
| repair and port buffers | 3.99 | 3.98 | 4.13 | 4.13 |
| ECO gates and other flow cells, leakage | 0.05 | 0.06 | 0.05 | 0.06 |
| **standard cells** | **21.71** | **21.80** | **22.13** | **22.19** |
| banks, own Liberty power | 30.00 | 30.00 | 30.00 | 30.00 |
| banks, the specification's 3 mW each, as sign-off adds it | 36.00 | 36.00 | 36.00 | 36.00 |
| sign-off's figure | 87.71 | 87.80 | 88.13 | 88.19 |
| hold buffers (cells) | 3,030 | 3,539 | 3,575 | 3,579 |
| cell area (um2) | 11,037 | 11,161 | 11,189 | 11,269 |
| placed standard cells | 75,118 | 76,258 | 75,663 | 76,298 |

The change costs 0.09 mW (functional ECO) and 0.06 mW (kit ECO). The ECO's
hold repair, on extracted wires with the flow's 10 ps margin, buffered the
input paths that the base had left between 9 and 10 ps (509 cells). The
block's own estimate with the requirements' 3 mW per SRAM is 57.8 mW
(functional ECO) and 58.2 mW (kit ECO). `make power-causes` takes the
standard-cell part to its causes.

## Status

Figures in this README for the 1 GHz part come from the development runs of
release 1.6 (run b1, the base, and run m1, its ECO, at commits 5cd43c2 to
17b4456), whose final layouts the clean run of commit c6a6dc6 (runs b2 and
m2) rebuilt byte for byte and signed off with the same figures, and for the
875 MHz part from the clean runs of releases 1.5 and 1.6 (runs r12 and e9,
r13 and e10, all equal to release 1.4's r11 and e8), unless a row names
another run. Release 1.6's release bars ran on those databases at commit
275ded9 (run rel7).

Closed:

- Release 1.6's change, the guard band: specified (interface specification,
  Guard-band footprints), modelled, tested first on release 1.5's RTL, where
  every guard-band run failed (run t1), and written in the RTL after the
  base was signed off. Coverage, mutants (30 of 30, 19 of 20 control) and
  the gate-level runs pass on the new RTL.
- The 1 GHz base (runs b1 and b2): spare cells, the clock-path slew limit,
  release 1.2's outline, pins and L2 pin order, SIGNOFF PASS in the clean
  run (its first sign-off, b1, failed only the record, which still held
  release 1.5's grade).
  Every own check passes on its final layout: floorplan, scan shift through
  all 16 chains with the 56 spare flops counted apart, four-state reset,
  SLVT share (8.58%), clock figures (bank lead 27.6 ps or more, port skew,
  clock slew 53.0 ps of 60 at SS) and the banned-cell check.
- The metal-only ECO (runs m1 and m2): 0 cells added, removed, moved or
  resized, the base layers, edges and clock trees kept (sign-off's
  `frozen`), the netlist proved equal to the RTL with its bad case refused,
  the masks that change listed, SIGNOFF PASS in the clean run with every own
  check passing.
- All four databases SIGNOFF PASS in one clean run (r13, e10, b2, m2), with
  the record renewed for the 1 GHz pair, and the release bars passed on all
  four in the same clone (release 1.6, commit 275ded9).
- Design review row 23: twelve cases on the spares, the slew limit, the ECO
  method and the guard band, each answered.
- The credit-return mutant of another seed's draw (`hiz_lane.sv:405`) is
  proved equivalent (`make formal`, with a bad case that fails at step 11).
- The merge's tie-order mutant of another seed's draw (`hiz_merge.sv:136`)
  is proved equivalent at the merge's outputs under exactly what the lane
  guarantees of the bypass flag, which a reset leaves as it was (`make
  prove-merge-tie` in `make formal`, seven tasks, each assuming only what the
  ones before it prove, about a minute side by side). Inside an idle
  footprint after a reset the two copies do choose different values, and the
  outputs never show it. The bad case (bit 1 stuck) fails at step 2.
- The grade's worst path (`ras_y` into the input register's bank select):
  +22.7 ps at SS on the base. Hold at FF needs about 16 ps of the four hold
  buffers on its shortest path; the setup path pays 72 ps at SS for the two
  on it. Moving the bank select is left to a later release (plan, Worst path).

Open (also in `signoff/pending` where sign-off or an own check is concerned):

- Release 1.6's clean run was not one uninterrupted `make signoff-record`
  with nothing rerun. Its hand-off steps ran after a fast-forward
  (`runs/r13_release.rst`), and the two later attempts stopped on faults of
  the Makefile (runs r14 and r15, `runs/rel7_release.rst`). No clean run
  has been made since those fixes.
- Sign-off does not read the late release's `dont_use` marks, so it cannot
  judge the ban; `make check-banned` stands in on the kit ECO, the base and
  the ECO, and refuses a bad case first.
- Control mutant 105 (the bound unit's R-stage footprint flag stuck at 1)
  survives in the sign-off count; the formal proof of the enables catches
  it.
- Sign-off counts each bank at its own Liberty power and adds the limits'
  3 mW, where the requirements take 3 mW per SRAM. The limit is locked.
- The Liberty views differ from the block where a timing model cannot follow
  it (lumped pin capacitance, the fabric tree's gap in shift mode, the
  `res_ready` hold arc); the check bounds each by its cause.
- Release 1.4's databases keep release 1.3's trees: the banks lead by 21 to
  44 ps at SS, one 3.8 ps short of the plan's 25 ps, and the 875 MHz SDCs set
  no clock-path limit (worst clock pin 75.3 ps at SS in the functional ECO,
  placement estimate). The 1 GHz databases meet both.
- One clock-tree leaf buffer of the L2 stages drives nothing, left by the
  tree step (`clkbuf_leaf_4_u_l2_pipe__0556_` in the base, and
  `clkbuf_leaf_2_u_l2_pipe__0555_` in release 1.4's functional ECO). It was
  found by the hand-off check's annotation list; it costs one cell and serves
  no function, and a metal-only ECO cannot remove it.
- The IR drop is fed at the block's own top straps; the level above adds
  its own drop. Flat timing across a hierarchy does not apply.

## Using the repository

The test command, run by CI:

    make ci

It runs the model tests, the formal proofs, the sign-off command's lock,
design, bench, coverage and mutant checks on the design's RTL, the bench of
release 1.5 (read from history) that release 1.4's databases keep, and the
design's RTL through placement at the 1 GHz settings with spare cells, as a
next base would be built: the late kit release, synthesis and the flow with
its checks, the equivalence of the placed netlist with the RTL, the early
sign-off of the placed layout and the floorplan check. The build folder is a
link to an empty folder outside the checkout, since the kit release may not
be written inside it. CI passed in a fresh clone of commit 275ded9 with an
empty HOME in 1004 s (16.7 minutes), the merge's tie proof included.

`make signoff` rebuilds everything from a clean checkout to GDS: release
1.3's database from the repository's history (held to its record), the
functional ECO on it with release 1.5's RTL (proved equal to it), the kit
update's ECO on that, the 1 GHz base from release 1.5's RTL with its spare
cells, and the metal-only ECO of the design's RTL on the base (proved equal
to it, with the masks that change listed). It runs the whole sign-off and
the project's own checks on each of the four, then writes the hand-off of
all four, checks that it reads alone and that its views agree with the
block, and writes the power by group and cause, the worst paths and the
merge loop's worst path. Its record check compares the run with
`runs/signoff.csv`; `make signoff-record` runs the same and rewrites the
file. `make release` then runs the release bars on all four. Sign-off runs
one configuration at a time, since two side by side can need more than the
build machine's 47 GB. They run outside CI. `RUN=`, `ECO_RUN=`, `GRADE_RUN=` and `GRADE_ECO_RUN=` name the runs in
the hand-off files. `make grade-final` builds the base alone and `make
grade-checks` runs the own checks on it; `make grade-eco`, `make
grade-eco-equivalence`, `make grade-eco-masks` and `make grade-eco-checks`
do the same for the ECO, and `make grade-picture` draws the base.

`make handoff` writes the views for the top into `build/apatite_hiz/handoff/`
(functional ECO), `build/apatite_hiz_eco/handoff/` (kit ECO),
`build/apatite_hiz_1ghz/handoff/` (1 GHz base) and
`build/apatite_hiz_1ghz_eco/handoff/` (1 GHz ECO), after the sign-off of
each database, since each port budget counts from the register that
sign-off counted it from: GDS, abstract LEF, netlist, sign-off's SPEF, and
for each mode (functional and scan shift) and corner (SS, TT, FF) an SDC
that reads alone and a Liberty view, with the reference pins of the port
budgets and the L2 pin order. The kit ECO's and the 1 GHz views are timed
with the update's Liberty and extraction rules. `make kit-update` writes the
update itself into `build/kit_update/`.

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
| `constraints/` | one SDC per mode, and the 1 GHz part's SDC of each mode |
| `flow/` | the stage scripts, the spare cells, the functional, kit and metal-only ECO stages, the 1 GHz settings and their make rules |
| `scripts/` | the kit update, the project's own netlist and layout checks and reports |
| `tools/` | tool commands, the synthesis script and tool notes |
| `signoff/` | the sign-off configurations, the specification's limits, open items |
| `runs/` | the run table and the records of deciding runs |

# Apatite-HiZ

Apatite-HiZ is the layered-mask hierarchical-Z cull unit of one GPU raster
slice. It keeps a two-layer depth record for every 8x8-sample tile of the
slice's 256x192-pixel, 4x MSAA bin and drops the covered samples that are
certainly hidden before they reach the depth test. Four merge lanes take one
footprint of 2x2 tiles per cycle at 875 MHz, each with three 256x128 SRAM
banks. The texture unit's 552-bit L2 return crosses the block in two stages
on its own 1.05 GHz clock. It is one flat ASAP7 block. The GPU's faster part
runs it at 1 GHz on the foundry's late kit release, in the same outline and
pins, with spare cells in its base layers and the guard band below the bin
(rows 24 to 31) taken in by a metal-only ECO of those spares. The GPU's
entry part takes a two-lane derivative of the same RTL at half the rate, 128
samples per cycle at 875 MHz, in an outline of its own.

<img src="runs/b1_floorplan.png" width="450" alt="floorplan of the 1 GHz base, run b1: banks, pin groups, cells coloured by unit and the 56 spare clusters framed">

The 1 GHz base (run b1), drawn by `make grade-picture` from its final DEF.

## Targets and results

Five databases are signed off: release 1.3's routed layout with depth writes
off taken in (functional ECO, `make final`), that layout through the late
kit update (kit ECO, `make eco`), release 1.5's RTL laid out at 1 GHz with
spare cells (1 GHz base, `make grade-final`) and the guard band wired into
its spares (1 GHz ECO, `make grade-eco`), and the design's RTL with two
lanes at 875 MHz on the late kit release (two-lane derivative, `make
lanes2-final`). Setup slack is the worst at SS
0.63 V 100 C with extracted parasitics, 5% OCV and 10% on the typical-only
SRAM views, and hold is also given at TT and FF.

| target | specification | functional ECO, r12 | kit ECO, e9 | 1 GHz base, b1 | 1 GHz ECO, m1 | two-lane derivative, d6 | source |
|---|---|---|---|---|---|---|---|
| `clk` | 875 MHz (1.1428 ns), 1 GHz (1.000 ns) in the 1 GHz part | +38.4 ps | +30.7 ps | +22.7 ps | +22.8 ps | +68.1 ps | sign-off `slack` |
| `fab_clk` | 1.05 GHz (0.9523 ns), asynchronous | met | met | +68.1 ps | +68.1 ps | met | sign-off `slack` |
| scan shift | 100 MHz | +4.41 ns | +4.40 ns | +4.39 ns | +4.39 ns | +4.40 ns | sign-off `slack` |
| hold, SS, TT, FF (ps) | at least 0, 8 ps uncertainty | +30.4, +19.8, +13.0 | +30.7, +20.1, +13.0 | +20.5, +14.6, +8.2 | +20.5, +14.9, +8.2 | +16.5, +10.3, +3.2 | sign-off `slack` |
| setup uncertainty | 3% of each period | in the SDC | same | 30 ps | same | in the SDC | sign-off `sdc` |
| port budgets | 515 ps `ras_*`, 460 ps `res_*`, 475 ps `l2_*` (1 GHz: 451, 403, 475 ps) | met | met | met | met | met | sign-off `sdc`, `slack` |
| port-register skew | 5% of the period (57 ps, 50 ps at 1 GHz) | 17.5 ps | 17.9 ps | 18.6 ps | 18.6 ps | 44.3 ps (ports skewed on purpose) | sign-off `clocks` |
| clock-path slew | 60 ps in the 1 GHz SDC | no limit (72.5 ps, sign-off SPEF, r13) | no limit (71.6 ps, e10) | 53.0 ps | 53.0 ps | 59.2 ps | `make check-clocks` |
| guard band | rows 24 to 31 pass unchanged (1 GHz part) | must not be sent | must not be sent | not taken | taken, runs pass | taken, runs pass | bench |
| throughput (samples per cycle) | 256 on raster order (128 for the derivative) | 256 | 256 | 256 | 256 | 128 | bench |
| latency (cycles) | at most 10 | 6 | 6 | 6 | 6 | 7 | bench |
| SLVT share | at most 35% of cells | 5.67% | 5.69% | 8.58% | 8.58% | 6.60% | `make check-slvt` |
| die | at most 54,900 um2, 3:2 (derivative: its own outline, 3:2) | 53,276 um2 | same | same | same | 46,485 um2 | sign-off `placement` |
| routing layers | signals M1 to M7, supply M8 and M9 | met | met | met | met | met | sign-off `routing` |
| static IR drop | 2.5% per rail | 0.95% | 0.96% | 1.04% | 1.04% | 1.07% | sign-off `ir` |
| power (mW) | no target | 87.8 | 88.2 | 95.1 | 95.1 | 81.3 | sign-off `power` |
| scan chains | 16 balanced, one lockup latch | 16 | 16 | 16 | 16 | 16 | `make check-scan` |
| placed cells | at most 100,000 (derivative 80,000) | 76,258 | 76,298 | 80,261 | 80,261 | 49,842 | sign-off `size` |
| DRC and LVS | clean | clean | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| coverage, mutants | 90% lines and branches, 26 of 30, 14 of 20 | 100% lines, 99.4% branches, 30 of 30, 19 of 20 | same | same | same | 99.6% lines, 98.8% branches, 28 of 30, 18 of 20 | sign-off `coverage`, `mutants` |
| banned cells | none after the kit update | 1,764 (before the update) | 0 | 0 | 0 | 0 | `make check-banned` |
| flow's timing after routing (ps, runs r16 to d7): setup SS; hold FF func, shift | - | +20.6; +13.1, +13.1 | +13.6; +13.1, +13.1 | +18.8; +8.7, +7.6 | +16.7; +8.7, +7.6 | +48.2; +6.3, +13.0 | flow |
| ECO cells added | at most 1,500, 4,000 and none | 1,140 | 40 | - | 0 | - | sign-off `frozen` |

The merge loop, the plan's critical path, keeps 38.3 ps (functional ECO),
33.9 ps (kit ECO), 40.3 ps (1 GHz base) and 37.3 ps (1 GHz ECO) at SS with
sign-off's SPEF (`make merge-loop`). The full tables are in Apatite-HiZ
releases.

## Status

Release 1.6 is commit 275ded9, where `make release` passed on its four
databases (run rel7). Each column's figures come from the run in its
header. The clean run of commit 701ec4d (runs r16, e11, b3, m3 and d7,
`runs/r16_release.rst`) rebuilt all five databases from an empty build
folder, the four of release 1.6 to the same final DEFs, and signed each off
with every recorded figure unchanged and every own check passing. Its
hand-off checks failed only on the derivative, as listed below. Release
1.7 is in progress: `make release` has not run on the five databases.

Closed in release 1.7 so far:

- The two-lane derivative: specified, reviewed (design review row 24), one
  RTL tree with `LANES` at 2 or 4, the four-lane RTL proved equal to release
  1.6's (`make equivalence-release`), the bench at both sizes, the proofs at
  two lanes, and its layout SIGNOFF PASS with every own check (run d6).
- `make check-drives`, the 875 MHz pair's clock slew with sign-off's SPEF,
  and the causes of the 1 GHz base's extra hold buffers (`runs/b1_base.rst`).
- The builds on the late kit release are extracted after routing with its
  rules, and the clean run of the five databases (runs r16 to d7).

Open (each in full in Apatite-HiZ releases, and in `signoff/pending` where
sign-off or an own check is concerned):

- `make release` on the five databases, after the clean run r16 to d7.
- The derivative's hold at FF (+5.8 ps functional, +3.2 ps shift) is under the flow's 10 ps margin, and its hand-off checks fail (setup 2.5 ps under sign-off's on one path; scan ports' views beyond their bounds).
- Two-lane mutant 30 has no proof and no port-level test. `make formal` takes about 20 minutes, and its two-lane valid-gate proof needs more than 900 s on the current build machine (time-out now 2,400 s; CI not yet run with it).
- Sign-off does not read the late release's `dont_use` marks, so `make check-banned` stands in.
- The IR drop is fed at the block's own top straps; the level above adds its own.
- Control mutant 105 survives in the sign-off count; `make prove-bound` catches it.
- Sign-off counts each bank at its Liberty power plus 3 mW, where the requirements take 3 mW per SRAM (locked limit).
- The Liberty views differ from the block where a timing model cannot follow it, each bounded on the four databases.
- Release 1.4's databases keep release 1.3's trees: one bank lead 3.8 ps short of 25 ps, no clock-path limit.
- The released databases keep one tree leaf buffer each, and the 1 GHz ECO seven old drivers, that drive nothing (pending row `drive_nothing`); `make check-drives` fails on any other.

## Using the repository

The test command, run by CI:

    make ci

It runs side by side the model tests, the proofs at both sizes, sign-off's
lock, design, bench, coverage and mutant checks on the RTL at four and at
two lanes, release 1.5's bench, the release equivalence, and the RTL
through placement at the 1 GHz and the derivative's settings, each with
placed-netlist equivalence, early sign-off and the floorplan check. The
build folder is a link to an empty folder outside the checkout. CI passed in a fresh clone of
commit 2d717bb with an empty HOME in 1179 s.

`make signoff` rebuilds all five databases from a clean checkout to GDS,
runs the whole sign-off and the project's own checks on each, and writes
the hand-off of each into `build/<database>/handoff/`: GDS, abstract LEF,
netlist, SPEF, and an SDC and a Liberty view for each mode and corner. `make
signoff-record` also rewrites `runs/signoff.csv`, and `make release` runs
the release bars. Sign-offs run one at a time, for memory. The `grade-*` targets
(`grade-final`, `grade-checks`, `grade-eco`, `grade-eco-checks` and others in
`flow/grade.mk` and `flow/spare_eco.mk`) build and check the 1 GHz pair
alone, the `lanes2-*` targets in `flow/lanes2.mk` the derivative
(`runs/d6_floorplan.png`), and `make bench-2lane` runs its bench, coverage
and mutants.

Required tools: the installed `signoff` command (the project's sign-off,
1.6d), the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), SymbiYosys with Yosys
and Yices for the proofs, OpenROAD for pictures and the hand-off parasitics,
KLayout for the GDS merge, Verilator 5, Python 3.11 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

| document | file |
|---|---|
| Apatite-HiZ (the plan: specification, floorplan, clocking) | [doc/plan.rst](doc/plan.rst) |
| Apatite-HiZ interface | [doc/interface.rst](doc/interface.rst) |
| Apatite-HiZ integration | [doc/integration.rst](doc/integration.rst) |
| Apatite-HiZ design review | [doc/design_review.rst](doc/design_review.rst) |
| Apatite-HiZ releases (history, full tables, open items) | [doc/releases.rst](doc/releases.rst) |
| run table and records of deciding runs | [runs/](runs/) |
| sign-off configurations, limits, open items | [signoff/](signoff/) |

Sources: `rtl/`, `tb/`, `model/`, `tests/`, `formal/`, `constraints/`,
`flow/`, `scripts/`; tool commands and notes in `tools/`.

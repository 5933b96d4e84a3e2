# Larimar-DFE

Larimar-DFE is the eight-lane PAM4 decision-feedback equalizer of a 400G
retimer, built on ASAP7 at 1.0625 GHz (941 ps). Each lane takes 25 signed
8-bit FFE samples a cycle and returns 25 Gray-coded decisions a cycle, with
one fixed tap (h1), a floating tap at 76 to 139 UI with fractional delay, and
sign-sign LMS adaptation of every weight. One lane is the hardened tile
`dfe_lane`, placed eight times under the top `dfe_top`, which adds the feeder
and output registers, the root of the register ring and a 512-cycle capture
buffer in four 256x128 SRAMs.

<img src="doc/images/dfe_top_final.png" width="720" alt="Routed top">

The routed top (645.8 x 235.4 um): the eight tiles in one row, the SRAMs
north, the front-end bus south and the FEC bus north, the ring west. Drawn by
`make top-final pictures` in the clean run below.

## Status

**Release 1.2 is in progress, not released.** It is a power and area ECO
on release 1.1's top that takes out the hold buffers that sign-off's timing
shows to be unneeded ([runs/recovery_eco.rst](runs/recovery_eco.rst)): the
flow's repair after detailed routing padded endpoints that already met its
margin, and the router reads those paths within a few ps of sign-off (not
20 to 30 ps tighter, as the release 1.1 records supposed). `make
recovery-top` removes 2,760 of the top's 8,286 hold buffers (5,526 left, against a
target of at most 6,300), reroutes only their joined nets on M2 to M7, and
keeps every other cell, place and wire, the clock tree and the pins. Its
figures come from run rec-top-3 at commit 4f4cb19, on this session's build
over release 1.1's tile:

<img src="doc/images/dfe_top_recovery.png" width="720" alt="Recovered top">

The rerouted nets (selected) and the fill in the removed buffers' places
(highlighted), drawn by `make recovery-picture` in rec-top-3.

| Figure | Release 1.1 top | Release 1.2 top (rec-top-3) |
|---|---|---|
| Hold buffers (front-end, scan, ring, other) | 8,286 (3,728, 2,414, 1,832, 312) | 5,526 (2,500, 1,353, 1,652, 21) |
| Placed cells, cell area | 28,039, 3,797.9 um2 | 25,279, 3,620.0 um2 |
| Setup at SS, hold at FF func / shift (sign-off) | +54.9 ps, +13.5 / +5.0 ps | +52.4 ps, +12.9 / +5.5 ps |
| Flat setup at SS, hold at FF | +8.8 ps, +3.0 ps | +8.8 ps, +2.9 ps (**missed**: no thinner than +3.0 ps) |
| Power, leakage at TT (sign-off) | 161.19 mW, 0.532 mW | 160.85 mW, 0.5322 mW |
| Top's own cells' leakage at TT, SS | 13.52, 112.85 uW | 13.41, 111.26 uW |
| RVT share, top and block | 98.4%, 80.5% | 98.2%, 80.3% |
| `dfe_top_recovery` sign-off | | SIGNOFF PASS, 30 checks, `[frozen]` included |
| Own checks (`make recovery-checks`) | | pass: flat timing, view check (+4.4 ps at most, bound +6), scan, four-state reset, Vt mix, layout check as release 1.1 |

Flat hold at FF misses the target by 0.1 ps at `ring_in_valid`, whose path
has no removal (its neighbours' new wires moved it); after three attempts
it stands in `signoff/pending` with its figure and cause. The ECO's timing
agrees with sign-off's within 0.001 ps at FF on all 2,064 endpoints that
the repair after detailed routing padded, on both tops. The tile is not
changed: by the same choice, 959 of its 2,621 hold buffers look unneeded
(unrouted, and not in flat timing).

`make handoff` with design `recovery` ran on this session's build at
commit 0292106 (120 files, 1,838.8 MB). Not yet run for 1.2: the clean
`make signoff` with all seven configurations and the hand-off in it, and
`signoff run --release` on `dfe_lane_step` and `dfe_top_recovery`. Until
they pass, release 1.1 below is the latest release.

**Release 1.1 is commit 333ea53.** It changes the reset value of STEP from
0xA888 to 0x9576, so that a floating tap placed at its reflection settles
without a STEP write, as a functional ECO on release 1.0's layouts
([runs/step_eco.rst](runs/step_eco.rst), [runs/step_function.rst](runs/step_function.rst)).
The tile after its leakage recovery gets new cones for the 24 registers
whose reset value changes, placed beside them, repaired for slew and hold,
and routed with every other wire kept. The top's layout is unchanged and is
signed off again over the tile's new views. The RTL and bench changes are
patches in `eco/step`, so `make` still rebuilds release 1.0.

One `make signoff SIGNOFF_FLAGS=--record`, run from a clean clone of
commit 333ea53 with an empty `build/`, rebuilt release 1.0's designs and the
1.1 ECO, signed off all six configurations and ran every own check. Every
step passed, in 174 minutes; `signoff run --release` then passed on each
configuration on that run's build
([runs/clean_signoff_1_1.rst](runs/clean_signoff_1_1.rst)). After
333ea53, commit afb0bad adds release 1.1's files to `make handoff` and runs
the hand-off after the STEP top's views exist; the other later commits
change only documents. Figures from that run (step-lane-10, step-top-4):

| Configuration or check | Result |
|---|---|
| `dfe_lane`, `dfe_top`, `dfe_lane_eco`, `dfe_top_eco` | SIGNOFF PASS (27, 29, 28, 30 checks), figures equal to release 1.0's; `--release`: 28, 30, 29, 31 checks |
| `dfe_lane_step` | SIGNOFF PASS, 28 checks (`--release`: 29): 169 cells added, 36 removed, 0 moved, 347 nets rerouted on M1 to M6; setup +19.4 ps, hold +16.0 ps, power 15.05 mW, leakage 0.0220 mW |
| `dfe_top_step` | SIGNOFF PASS, 30 checks (`--release`: 31): setup +54.9 ps, hold +5.0 ps, power 161.19 mW, leakage 0.532 mW |
| Flat timing of the hierarchy | pass: setup +8.8 ps at SS, hold +3.0 ps at FF, raw reset +132.3 ps, dclk 498.4 to 560.0 ps (skew 61.5 ps) |
| View check on the new tile views and the top's, SS and FF, both modes | pass: at most +1.9 ps optimistic on the tile, +4.5 ps on the top (bound +6 ps) |
| Scan, four-state reset, Vt mix, layout check, STEP after reset | pass on both levels; STEP reads 0x9576 after each reset, and the released tile fails with 0xA888; RVT 78.3% in the tile, 80.5% in the block |
| Tile view at SS | dclk minimum period 935.6 ps against the 941 ps clock (release 1.0's ECO view 938.6 ps) |
| Equivalence tool on the patched tile | inconclusive in three jobs on step-lane-5 (`tools/logs/equivalence.txt`), not run since; sign-off's equiv and rtl checks passed |

At commit 333ea53, `make handoff` gathers release 1.0's closed and ECO
designs only, and release 1.1's files lie where `make step-lane` and
`make step-top` leave them, under `build/step` (release notes, Release
1.1). From commit afb0bad it gathers them too, as design `step`; that
hand-off ran on the clean run's build (90 files), not in a clean run.

**Release 1.0 is commit 8ea61f8**: the design of commit c55ced4 with the
sign-off figures that its clean run recorded. On that run's build,
`signoff run --release` then passed on all four configurations, with
nothing open: SIGNOFF PASS on `dfe_lane` (28 checks), `dfe_top` (30),
`dfe_lane_eco` (29) and `dfe_top_eco` (31), each with the comparison
against `runs/signoff.csv`.

One `make signoff SIGNOFF_FLAGS=--record`, run from a clean checkout of
commit c55ced4 with an empty `build/`, rebuilt both levels from the RTL to
GDS and signed both off, ran the leakage-recovery ECO of both and signed
those off, ran every own check with its bad case, and built the hand-off
views. Every step passed:

| Configuration | Verdict | Checks |
|---|---|---|
| `dfe_lane` (closed tile) | SIGNOFF PASS | 27 passed |
| `dfe_top` (closed top, with the tile's views) | SIGNOFF PASS | 29 passed |
| `dfe_lane_eco` | SIGNOFF PASS | 28 passed, `[frozen]` included |
| `dfe_top_eco` | SIGNOFF PASS | 30 passed, `[frozen]` included |

Every figure below comes from that run ([runs/clean_signoff.rst](runs/clean_signoff.rst)),
whose rows are in `runs/signoff.csv`. The RTL is frozen at commit b8e89ca.

| Target (specification) | Tile `dfe_lane` | Top `dfe_top` |
|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), dclk 941 ps, 30 ps uncertainty | +24.5 ps | +138.9 ps; flat +16.4 ps (inside a tile) |
| Hold at FF, 10 ps uncertainty (rclk 200 ps) | +15.6 ps | +5.0 ps; flat +3.0 ps |
| Front-end input 330 ps, FEC output 470 ps, ring 3.6 ns | met (tile budgets 250 ps) | met in both modes at SS, TT and FF |
| dclk insertion <= 595 ps, skew <= 100 ps across the hierarchy | 239 ps mean, skew 20 ps | flat over all 27,279 clock pins: 498.4 to 560.0 ps at SS, skew 61.5 ps |
| Static drop <= 3% a rail (tile 1%, top 2%) | 0.36% | 1.89% at bumps 50 um apart; sum 2.26% |
| SLVT <= 35% of the cells | 8.6% | 1.3% of the top's cells, 7.8% with the tiles |
| RVT >= 30% after the ECO, every timing target met | 78.3% (72.0% before) | 98.4% (96.2% before) |
| Throughput 25 / 200 symbols a cycle | 25 | 200 |
| Latency <= 8 / 11 cycles | 5 | 7 |
| Cells (about 25,000 / 14,000) | 23,360 synthesized, 27,761 placed | 11,877 synthesized, 28,039 placed |
| Utilization 56%, 1:1.6; outline of the RTL freeze | 56.1%, die 67.068 x 106.110 um (7,116.6 um2, goal 7,117) | die 645.840 x 235.440 um (152,056.6 um2, goal 152,057) |
| Channels between tiles <= 12 um | | 10.26 um |
| 12 / 8 scan chains within two flops | 262 to 263 flops | 104 chains of 281 to 282 flops |
| Power at TT on the workload (SRAMs 3 mW each, estimate) | 15.16 mW | 162.04 mW with the tiles and SRAMs |
| Mutants caught, coverage | 30/30 and 19/20; 98.4% lines, 96.8% branches | 29/30 and 19/20; 98.2% lines, 97.4% branches |

The leakage-recovery ECO swaps cells with slack one flavour up (SLVT to LVT,
LVT to RVT) on the routed databases, keeps the clock network, and changes no
wire ([runs/eco.rst](runs/eco.rst)). Leakage is an estimate from the kit's
Liberty, and the SRAMs' share from their typical view:

| Figure | Tile before | Tile after | Top before | Top after | Block before | Block after |
|---|---|---|---|---|---|---|
| RVT share of the cells | 72.0% | 78.3% | 96.2% | 98.4% | 74.7% | 80.5% |
| Cells swapped | | 2,151 | | 646 | | 17,854 |
| Leakage at TT, uW | 26.6 | 21.1 | 17.2 | 13.5 | 745.9 | 698.2 |
| Leakage at SS, 0.63 V, 100 C, uW | 194.6 | 159.5 | 138.2 | 112.8 | 2,210.5 | 1,904.5 |
| Power at TT on the workload, mW | 15.16 | 15.08 | 162.04 | 161.38 | 162.04 | 161.38 |
| Setup at SS / hold at FF, ps | +24.5 / +15.6 | +19.7 / +15.6 | +138.9 / +5.0 | +54.9 / +5.0 | | |

In the rows of cells and leakage, the top's columns count its own cells
without the tiles and the SRAMs; its power and slack are those of the top's
sign-off, which holds the tiles and the SRAMs. The block is the eight tiles,
the top and the four SRAMs (515.6 uW of the leakage at both corners, an
estimate).

Open:

- Hold margins at the top are thin: +5.0 ps in sign-off and +3.0 ps in flat
  timing, in releases 1.1 and 1.2. The cause of release 1.1's 8,286 hold
  buffers is found (the flow's repair after detailed routing, not the
  router's extraction), and release 1.2's recovery of them is not yet
  released ([runs/recovery_eco.rst](runs/recovery_eco.rst)).
- Only flat timing bounds the raw resets from the block's ports to the
  tiles' synchronizers, since each level's constraints give them the whole
  941 ps from its own pins.
- The hand-off of release 1.1's files (commit afb0bad) and the schedule
  that runs it after the STEP top's views have not run in a clean
  `make signoff`.
- The flow's equivalence tool gave no verdict on the patched tile; sign-off's
  equiv and rtl checks are its proof (release notes, Release 1.1).
- Three drawn mutants survive (tile 92, top 30 and 97); we found no input
  sequence that shows any of them at a port.
- The SRAMs have typical views only, and the bump map is an estimate, so
  the figures that rest on them are estimates.

Known weaknesses, and what was not run, are in
[doc/release_notes.rst](doc/release_notes.rst).

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) on both levels, the benches of release 1.1's patched
copy, the tile's flow through global placement
with its gates (unconstrained endpoint, unmatched constraint, illegal
placement or macro, unconnected supply), the layout check and its failing
case, the equivalence of the placed tile with the RTL, and the early sign-off
of both levels, the top's on the routed tile's views.

`make signoff` rebuilds and signs off everything, release 1.0's four
configurations, release 1.1's two and release 1.2's one, with sign-offs
side by side within 15 cores and one top sign-off at a time; with release
1.2 in it, it has not yet run from a clean checkout. Its clean run at commit 333ea53
took 174 minutes, its last sign-off beside release runs, and the machine's
memory in use peaked at 37.1 GB of 47. Add `SIGNOFF_FLAGS=--record` to
renew `runs/signoff.csv`.

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `grt`, `route`, `final`, `views` | the tile's flow, stage by stage; each stage reruns only when the content of its inputs changed |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-views` | the top's flow on the tile's views, and the top's own views |
| `make signoff-lane`, `signoff-top` | whole sign-off of one closed level |
| `make eco-lane`, `eco-top` | the leakage-recovery ECO on the routed tile, then on the routed top over the tile ECO's views |
| `make signoff-lane-eco`, `signoff-top-eco` | whole sign-off of one level's ECO |
| `make signoff` | every step above, the own checks of both designs, and the hand-off |
| `make routed-checks`, `eco-checks` | the own checks on the routed levels (with their bad cases) and on the ECO layouts |
| `make flat-timing`, `flat-timing-fails` | setup, hold, dclk insertion and skew across the whole hierarchy |
| `make view-check`, `view-check-fails` | each level's timing views against flat timing at every port |
| `make scan-sim`, `xstate`, `vt-mix` (`LEVEL=dfe_lane` or `dfe_top`) | scan shift simulation, four-state reset check, Vt mix and utilization |
| `make check-layout`, `check-layout-final` | the tile's floorplan and scan targets, placed or routed |
| `make scan-sim-fails`, `xstate-fails`, `vt-mix-fails`, `check-layout-fails` | each own check on its bad case under `tests/cases/`, which must fail |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, for each design (closed, eco, step, recovery), with a manifest |
| `make cell-classes` | the routed levels' cells by class, and hold cells by endpoint group |
| `make step-settle`, `ring-bench` | the STEP measurement and the ring's bad frames, on the reference model |
| `make step-source`, `step-bench`, `step-settle-default` | release 1.1's patched copy of the sources, its bench runs, and the STEP sweep judging the new reset value |
| `make step-eco-lane`, `step-lane`, `step-top` | release 1.1's patch on the routed tile, the tile's GDS and views, the top's merged GDS |
| `make signoff-lane-step`, `signoff-top-step`, `step-checks` | release 1.1's sign-offs and own checks |
| `make step-compare-fails`, `step-value`, `step-value-fails` | the patch against the released tile, and STEP after reset in the four-state run |
| `make recovery-top`, `signoff-top-recovery`, `recovery-checks` | release 1.2's hold padding recovery on release 1.1's top, its sign-off and own checks |
| `make recovery-cause`, `recovery-agreement`, `recovery-tile-padding`, `recovery-picture` | the replays of the flow's repair, the ECO's timing against sign-off's, the tile's padding measured, the picture |
| `make bump-sources` | the top's bump feed points for the drop analysis (`signoff/dfe_top.bumps.toml`) |
| `make num-taps` | the tile synthesized for one, two and three floating taps |
| `make pictures` | the small layout pictures under `doc/images/` |

`build/` holds every output and is never committed.

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges every
level; only its SIGNOFF PASS counts as signed off. The flow's own tools
(synthesis, place and route, simulation, equivalence) are named, with their
versions and the steps they run, in [tools/README.rst](tools/README.rst); the
rest of the project reaches them only through `tools/`. Open tools do the rest:
OpenROAD-flow-scripts around the layout tool, OpenROAD for pictures and for
the recovery ECO's extraction and timing, OpenSTA
for flat timing, KLayout for the GDS merge, Verilator for the sign-off
testbench runs, ImageMagick for the small pictures, and Python 3.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocks,
  power, budgets and the derived sizes and margins.
- [doc/interface.rst](doc/interface.rst): what is seen at every port and
  register, cycle by cycle.
- [doc/design_review.rst](doc/design_review.rst): the review table, each
  finding with the test or run that covers it.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
- [doc/release_notes.rst](doc/release_notes.rst): what each release holds,
  its known weaknesses and what was not run.
- [runs/](runs/): the table of runs (`runs.csv`), a record of each run that
  decided something, and the sign-off figures (`signoff.csv`).

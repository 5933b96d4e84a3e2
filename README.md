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

The routed top after the reset mend (645.4 x 235.4 um): the eight tiles in
one row, the SRAMs north, the front-end bus south and the FEC bus north, the
ring west. Drawn by `make top-final pictures` in the clean run of commit
c4a16a7 (reset-top-14).

## Status

**Commit c4a16a7 passes the release bars**: `signoff run --release` on
the build of its clean run, from a clone beside the project, ended in
SIGNOFF PASS on `dfe_lane` (28 checks) and `dfe_top` (30 checks), with the
lock and the recorded figures compared (run record Reset mend, section
Release bars). It carries no release number yet. It mends two faults of
releases 1.1 and 1.2 at a reset of one domain in traffic
([runs/reset_mend.rst](runs/reset_mend.rst)): a SNAP or CAP_ADDR fetch met
by `drst_n` could return zeros without an error bit, and each synchronized
reset reached data and enable pins at any phase of its clock. The
synchronizers now take the raw reset at their first stage only, so the
synchronized reset changes only at a clock edge, and the snapshot and fetch
registers keep their values through `drst_n`. Both levels change, with
release 1.1's STEP reset value (0x9576) folded into the sources, so both
are laid out again from the RTL. The ECOs of releases 1.0 to 1.2 start from
release 1.0's layouts and are not applied to these.

The flows changed on the way, each for a cause read from the layouts (run
record Reset mend): both levels give `scan_mode` a port buffer and repair
the nets that only it drives to 64 ps of slew, since flat timing carries a
held input's slew into functional paths that the levels' timing views
don't slow; the views are written with the inputs of a gate that share a
net timed one by one, as sign-off times them; the top's M5 straps stand 5.4
um apart over its rows; and the top's clock tree seeks the SRAMs' clock net
farther when none near comes within 15 ps, balances its registers to the
nearest delay cell, and pads the front-end inputs' hold after the tree only
where they miss by more than 40 ps.

One `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
c4a16a7 beside the project, with an empty `build/` (reset-lane-6 and
reset-top-14), built both levels from the RTL to GDS in 57 minutes, and
every step passed: `dfe_lane` and `dfe_top` ended in SIGNOFF PASS (27 and
29 checks, the lock compared), the specification's checks (with three
floating taps too), scan, four-state reset, Vt mix, layout check, flat
timing and the view check passed with their bad cases, and the hand-off
gathered 30 files. The figures ([runs/reset_mend.rst](runs/reset_mend.rst),
`runs/signoff.csv`):

| Target (specification) | Tile `dfe_lane` | Top `dfe_top` |
|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), dclk 941 ps, 30 ps uncertainty | +28.0 ps | +125.7 ps; flat +18.5 ps |
| Hold at FF, 10 ps uncertainty (rclk 200 ps) | +16.8 ps | +13.2 ps; flat +15.1 ps |
| Front-end input 330 ps, FEC output 470 ps, ring 3.6 ns | met (tile budgets 250 ps) | met in both modes at SS, TT and FF |
| dclk insertion <= 595 ps, skew <= 100 ps across the hierarchy | 243 ps mean, skew 16 ps | flat over all 27,279 clock pins: 517.5 to 573.7 ps at SS, skew 56.2 ps |
| Static drop <= 3% a rail (tile 1%, top 2%) | 0.44% VDD, 0.35% VSS | 1.32% VDD, 1.40% VSS at bumps 50 um apart; sums 1.76% and 1.75% |
| SLVT <= 35% of the cells | 9.8% | 1.3% of the top's cells, 8.8% with the tiles |
| RVT >= 30% | 63.4% | 96.1%, 67.2% with the tiles |
| Throughput 25 / 200 symbols a cycle, latency <= 8 / 11 cycles | 25, 5 | 200, 7 |
| Cells (about 25,000 / 14,000) | 22,869 synthesized, 27,230 placed | 11,878 synthesized, 29,021 placed |
| Utilization 56%, 1:1.6 | 55.7%, die 66.906 x 105.840 um | die 645.408 x 235.440 um, channels 10.42 um |
| 12 / 8 scan chains within two flops | 262 to 263 flops | 104 chains of 281 to 282 flops |
| Power at TT on the workload (SRAMs 3 mW each, estimate), leakage | 15.58 mW, 0.0287 mW | 165.27 mW, 0.536 mW with the tiles and SRAMs |
| Mutants caught, coverage | 30/30 and 20/20; 98.4% lines, 96.8% branches | 29/30 and 19/20; 98.6% lines, 97.8% branches |

The top's placed cells stand above the 28,000 that its limits file plans
through the hold buffers alone (9,894); sign-off's size check bounds the
synthesized cells, 11,869 without buffers and ties against at most 42,000.
The raw reset `drst_n` reaches the last tile's synchronizer with +206.4 ps
at SS in flat timing (outside the clean run, on the same layouts).

Open at the head:

- The ECOs of releases 1.0 to 1.2 are not applied: the tile's RVT share is
  63.4% (release 1.2: 78.3%) and the top keeps the flow's hold padding, so
  the block's power is 165.27 mW against release 1.2's 160.85 mW.
- The top's hold buffers moved between 9,558 and 10,526 over the new tile
  views as the top's flow changed in small ways (8,379 before them), and
  its cell count and power move with them; the run record gives the causes
  found and mended so far.
- Surviving mutants: at the top, 30 and 97, as in every release. By
  reading of the RTL no port sequence shows either (run record Reset
  mend, section Tests added); no tool proved it. The tile's 19 is caught
  by the test-mode part of its `resets` run.
- The top's `fetch_resets` runs round 0 in sign-off's bench, which has
  twelve runs at each level; rounds 1 to 3 and the runs with three floating
  taps run in the simulator (`make fetch-bench`, `make taps-bench`). The
  S_CAP snapshot kept through `drst_n` can't be told at the ports from one
  cleared by it, since S_CAP reads 0 after any dclk reset.
- The SRAMs have typical views only, and the bump map is an estimate, so
  the figures that rest on them are estimates.

**Release 1.2 is commit d826771.** It is a power and area ECO on release
1.1's top that takes out the hold buffers that sign-off's timing shows to
be unneeded ([runs/recovery_eco.rst](runs/recovery_eco.rst)): the flow's
repair after detailed routing padded endpoints that already met its margin.
`make recovery-top` removes 2,760 of the top's 8,286 hold buffers, reroutes
only their joined nets on M2 to M7, and keeps every other cell, place and
wire, the clock tree and the pins. One `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit d826771 with an empty
`build/` rebuilt release 1.0's designs and the ECOs of releases 1.0 to 1.2,
signed off all seven configurations and ran every own check; every step
passed in 172 minutes, with the figures of `runs/signoff.csv`, and
`signoff run --release` then passed on `dfe_lane_step` and
`dfe_top_recovery` on that build, with the lock compared (29 and 31 checks)
([runs/clean_signoff_1_2.rst](runs/clean_signoff_1_2.rst)).

<img src="doc/images/dfe_top_recovery.png" width="720" alt="Recovered top">

Release 1.2's rerouted nets (selected) and the fill in the removed buffers'
places (highlighted), drawn by `make recovery-picture` in rec-top-3.

| Figure | Release 1.1 top | Release 1.2 top |
|---|---|---|
| Hold buffers (front-end, scan, ring, other) | 8,286 (3,728, 2,414, 1,832, 312) | 5,526 (2,500, 1,353, 1,652, 21) |
| Placed cells, cell area | 28,039, 3,797.9 um2 | 25,279, 3,620.0 um2 |
| Setup at SS, hold at FF func / shift (sign-off) | +54.9 ps, +13.5 / +5.0 ps | +52.4 ps, +12.9 / +5.5 ps |
| Flat setup at SS, hold at FF | +8.8 ps, +3.0 ps | +8.8 ps, +2.9 ps (**missed**: no thinner than +3.0 ps) |
| Power, leakage at TT (sign-off) | 161.19 mW, 0.532 mW | 160.85 mW, 0.5322 mW |
| `dfe_top_recovery` | | SIGNOFF PASS, 29 checks in the clean run, `--release` 31 checks with the lock |
| Own checks (`make recovery-checks`) | | pass: flat timing, view check, scan, four-state reset, Vt mix, layout check as release 1.1 |

Release 1.2's flat hold at FF misses its target by 0.1 ps at
`ring_in_valid`, whose path has no removal; it stands in `signoff/pending`.
Its tile is release 1.1's, with the reset faults above.

**Release 1.1 is commit 333ea53.** It changes the reset value of STEP from
0xA888 to 0x9576, so that a floating tap placed at its reflection settles
without a STEP write, as a functional ECO on release 1.0's tile after its
leakage recovery ([runs/step_eco.rst](runs/step_eco.rst)); its clean run and
release runs are in [runs/clean_signoff_1_1.rst](runs/clean_signoff_1_1.rst).

**Release 1.0 is commit 8ea61f8**: the design of commit c55ced4, both
levels closed and their leakage-recovery ECOs, with the figures of its
clean run ([runs/clean_signoff.rst](runs/clean_signoff.rst)).

Known weaknesses of each release, and what was not run, are in
[doc/release_notes.rst](doc/release_notes.rst).

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) on both levels, the tile's flow through global placement
with its gates (unconstrained endpoint, unmatched constraint, illegal
placement or macro, unconnected supply), the layout check and its failing
case, the equivalence of the placed tile with the RTL, and the early sign-off
of both levels, the top's on the routed tile's views.

`make signoff` builds both levels from the RTL to GDS and signs both off,
the tile on 7 cores beside the top's layout and the own checks, then the
top on 8; it runs the own checks with their bad cases, the specification's
checks in the simulator and the hand-off. Add `SIGNOFF_FLAGS=--record` to
renew `runs/signoff.csv`.

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `grt`, `route`, `final`, `views` | the tile's flow, stage by stage; each stage reruns only when the content of its inputs changed |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-views` | the top's flow on the tile's views, and the top's own views |
| `make signoff-lane`, `signoff-top` | whole sign-off of one level |
| `make signoff` | both levels, their sign-offs, the own checks and the hand-off |
| `make routed-checks` | the own checks on the routed levels, with their bad cases |
| `make flat-timing`, `flat-timing-fails` | setup, hold, dclk insertion and skew across the whole hierarchy |
| `make view-check`, `view-check-fails` | each level's timing views against flat timing at every port |
| `make scan-sim`, `xstate`, `vt-mix` (`LEVEL=dfe_lane` or `dfe_top`) | scan shift simulation, four-state reset check, Vt mix and utilization |
| `make check-layout`, `check-layout-final` | the tile's floorplan and scan targets, placed or routed |
| `make scan-sim-fails`, `xstate-fails`, `vt-mix-fails`, `check-layout-fails` | each own check on its bad case under `tests/cases/`, which must fail |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, with a manifest |
| `make cell-classes` | the routed levels' cells by class, and hold cells by endpoint group |
| `make step-settle`, `ring-bench`, `fetch-bench`, `taps-bench` (each with `-fails`) | the STEP measurement, the ring's bad frames, the top's fetches across a dclk reset, and the reset runs with three floating taps, in the simulator |
| `make bump-sources` | the top's bump feed points for the drop analysis (`signoff/dfe_top.bumps.toml`) |
| `make num-taps` | the tile synthesized for one, two and three floating taps |
| `make pictures` | the small layout pictures under `doc/images/` |

The ECOs of releases 1.0 to 1.2 start from release 1.0's layouts, which
this tree no longer builds. Their make files, scripts and sign-off
configurations stay in the tree (`eco/`, `tools/recovery_cause.mk`,
`signoff/*_eco.toml`, `*_step.toml`, `dfe_top_recovery.toml`), outside the
build and CI, and run at commit d826771, where `make signoff` builds all
seven configurations of release 1.2.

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

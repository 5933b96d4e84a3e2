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
`make top-final pictures` from run top-route-10.

## Status

Both levels are signed off: `signoff run` ended in SIGNOFF PASS on the tile
(run lane-route-4, commit cd89f51, 27 checks) and on the top (run
top-route-10, commit b24639e, 29 checks). The RTL is frozen at commit
b8e89ca ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Figures below come from
those two whole runs, from the project's own checks on the same layouts
(`make routed-checks`), and, for flat timing, from
[runs/flat_timing.rst](runs/flat_timing.rst).

| Target (specification) | Tile `dfe_lane` | Top `dfe_top` |
|---|---|---|
| Sign-off | SIGNOFF PASS (lane-route-4) | SIGNOFF PASS (top-route-10) |
| Setup at SS, 941 ps | +24.5 ps | +46.7 ps; flat +16.4 ps (inside a tile) |
| Hold at FF | +15.6 ps | +14.4 ps; flat +15.1 ps |
| dclk insertion <= 595 ps, skew <= 100 ps | 239 ps, 20 ps inside the tile | flat over all 27,279 clock pins: 554 ps at SS, skew 71 ps |
| Static drop (tile 1%, top 2%) | 0.36% | 1.87%, fed at bumps 50 um apart |
| SLVT <= 35% | 8.6% | 2.3% of the top's cells, 7.8% with the tiles |
| Utilization 56%, 1:1.6 | 56.1%, core 64.908 x 103.950 um, die 67.068 x 106.110 um | die 645.840 x 235.440 um |
| Throughput 25 / 200 symbols a cycle | 25 | 200 |
| Latency <= 8 / 11 stages | 5 | 7 |
| Cells (about 25,000 / 14,000) | 23,360 synthesized, 27,761 placed (NUM_TAPS = 1) | 11,877 synthesized, 31,124 placed (10,992 of them hold buffers) |
| Power at TT, workload | 15.16 mW | 162.9 mW with the tiles and SRAMs |
| Mutants, coverage | 30/30 and 19/20 caught (function run after lane-route-4); 98.4% lines, 96.8% branches | 29/30 and 19/20 caught; 98.2% lines, 97.4% branches |
| Scan: 12 / 104 chains within two flops | 262 to 263 flops | 281 to 282 flops |

Open: the leakage-recovery ECO, which the specification plans and which has
not been run, so the RVT floor is not yet judged; the top's own timing views
(`make top-views`) are built but not compared with flat timing. Three
mutants survive, one in the tile's draw and two in the top's; we found no
input sequence that shows any of them at a port, and they are listed in the
sign-off records. The top's 31,124 placed cells are over twice
its synthesized count, mostly hold buffers (`runs/top_layout.rst`).

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) on both levels, the tile's flow through global placement
with its gates (unconstrained endpoint, unmatched constraint, illegal
placement or macro, unconnected supply), the layout check and its failing
case, the equivalence of the placed tile with the RTL, and the early sign-off
of both levels, the top's on the routed tile's views.

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `grt`, `route`, `final`, `views` | the tile's flow, stage by stage; each stage reruns only when the content of its inputs changed |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-views` | the top's flow on the tile's views, and the top's own views |
| `make signoff-lane`, `signoff-top` | whole sign-off of one level (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff` | both levels from the sources to GDS, both sign-offs, then the own checks |
| `make routed-checks` | the own checks on the routed levels and on their bad cases |
| `make flat-timing`, `flat-timing-fails` | setup, hold, dclk insertion and skew across the whole hierarchy |
| `make scan-sim`, `xstate`, `vt-mix` (`LEVEL=dfe_lane` or `dfe_top`) | scan shift simulation, four-state reset check, Vt mix and utilization |
| `make check-layout`, `check-layout-final` | the tile's floorplan and scan targets, placed or routed |
| `make scan-sim-fails`, `xstate-fails`, `vt-mix-fails`, `check-layout-fails` | each own check on its bad case under `tests/cases/`, which must fail |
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
OpenROAD-flow-scripts around the layout tool, OpenROAD for pictures, OpenSTA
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
- [runs/](runs/): the table of runs (`runs.csv`), a record of each run that
  decided something, and the sign-off figures (`signoff.csv`).

# Larimar-DFE

Larimar-DFE is the eight-lane PAM4 decision-feedback equalizer of a 400G
retimer, built on ASAP7 at 1.0625 GHz (941 ps). Each lane takes 25 signed
8-bit FFE samples a cycle and returns 25 Gray-coded decisions a cycle, with
one fixed tap (h1), a floating tap at 76 to 139 UI with fractional delay, and
sign-sign LMS adaptation of every weight. One lane is the hardened tile
`dfe_lane`, placed eight times under the top `dfe_top`, which adds the feeder
and output registers, the root of the register ring and a 512-cycle capture
buffer in four 256x128 SRAMs.

<img src="doc/images/dfe_lane_final.png" width="180" alt="Routed lane tile">

The routed tile (67.1 x 106.1 um die, samples in at the south edge, decisions
out at the north, ring west to east), drawn by `make final pictures` from run
lane-route-3.

## Status

Figures are from commit c7b453c (run lane-route-3, whole sign-off of the tile)
and from the top's placement run top-place-9 (commit 7b4b809).

| Target (specification) | Tile `dfe_lane` | Top `dfe_top` |
|---|---|---|
| Sign-off | SIGNOFF PASS on every check but `record`, whose area figures were then recorded (lane-route-3) | not signed off: placed only (top-place-9) |
| Setup at SS, 941 ps | +28.8 ps | -16.9 ps at placement (goal -47 ps) |
| Hold at FF | +16.9 ps | not yet (no clock tree) |
| dclk insertion <= 595 ps, skew <= 100 ps | 219 ps, 27 ps inside the tile | not yet measured flat |
| Static drop (tile 1%, top 2%) | 0.41% | not yet |
| SLVT <= 35% | 7.9% | 4.1% of the top's own cells (placed) |
| Utilization 56%, 1:1.6 | 56.1%, core 64.908 x 103.950 um | die 618 x 222 um (placed, with the earlier tile outline) |
| Throughput 25 / 200 symbols a cycle | 25 | 200 (top bench) |
| Latency <= 8 / 11 stages | 5 | 7 |
| Cells (about 25,000 / 14,000) | 23,360 synthesized, 27,732 placed (NUM_TAPS = 1) | 11,876 synthesized |
| Mutants, coverage | 29/30 and 18/20 caught; 98.4% lines, 96.8% branches | 29/30 and 19/20 caught |

Open: the top's clock tree, routing, GDS and whole sign-off; the flat timing
script across the hierarchy; the leakage-recovery ECO. NUM_TAPS is 1, the count
nearest 25,000 cells (runs/num_taps.rst).

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants)
on both levels, the tile's flow through global placement with its gates
(unconstrained endpoint, unmatched constraint, illegal placement or macro,
unconnected supply), the layout check and its failing case, the equivalence of
the placed netlist with the RTL, and the early sign-off of both levels.

| Target | What it does |
|---|---|
| `make synth`, `place`, `cts`, `grt`, `route`, `final`, `views` | the tile's flow, stage by stage; each stage reruns only when the content of its inputs changed |
| `make signoff-lane` | whole sign-off of the tile |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final` | the top's flow |
| `make signoff-top` | whole sign-off of the top |
| `make equivalence`, `check-layout`, `check-layout-fails` | equivalence of the placed tile with the RTL; floorplan and scan targets |
| `make scan-sim`, `xstate`, `vt-mix` (`LEVEL=dfe_lane` or `dfe_top`) | scan shift simulation, four-state reset check, Vt mix and utilization |
| `make scan-sim-fails`, `xstate-fails`, `vt-mix-fails` | each own check on its bad case under `tests/cases/`, which must fail |
| `make num-taps` | the tile synthesized for one, two and three floating taps |
| `make pictures` | the small layout pictures under `doc/images/` |

`build/` holds every output and is never committed.

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges every
level; only its SIGNOFF PASS counts as signed off. The flow's own tools
(synthesis, place and route, simulation, equivalence) are named, with their
versions and the steps they run, in [tools/README.rst](tools/README.rst); the
rest of the project reaches them only through `tools/`. Open tools do the rest:
OpenROAD-flow-scripts around the layout tool, OpenROAD for pictures, KLayout for
the GDS merge, Verilator for the sign-off testbench runs, ImageMagick for the
small pictures, and Python 3.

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

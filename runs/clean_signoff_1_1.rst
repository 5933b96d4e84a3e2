Clean sign-off of release 1.1
=============================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
333ea53 with an empty ``build/`` (the run called clean16 below), on 15
cores and 47 GB, in a folder beside the project's own, so that the sign-off
command compared the locked limits. It rebuilt release 1.0's designs from
the RTL to GDS, ran the leakage-recovery ECO of both levels and the STEP
reset value ECO of the tile, signed off all six configurations, ran every
own check with its bad case, and built the hand-off views. Every step
passed, and each of the six sign-offs ended in SIGNOFF PASS. Then
``signoff run --release`` ran on each configuration on that build (section
Release runs).

The run reproduced the layouts of the earlier clean run of 35a0373
(clean15, section Earlier runs) byte for byte in their DEFs: the closed tile
4c8c43de and the closed top 573a7437 (md5, both release 1.0's), the ECO tile
e580b89e, the ECO top 66eaeb4c, and the patched tile 097f96d6. The top over
the patched tile is the ECO top's DEF unchanged (66eaeb4c). Commit 333ea53
differs from 35a0373 in the run schedule of ``make signoff`` (the top's
three sign-offs one after the other) and in one comment; its sign-off
figures equal that run's. In ``runs.csv`` this run is lane-route-8,
top-route-20, eco-lane-8, eco-top-7, step-lane-10 and step-top-4.

Steps
-----

Times are the creation and last change of each step's log, as make ran
them.

=================== ================================================= ======= ===== =======
Step                Make targets                                      Started Ended Minutes
=================== ================================================= ======= ===== =======
step-source         ``step-source``                                   03:10   03:10 0
spec-checks         ``step-settle ... step-bench-fails``              03:10   03:11 1
tile-layout         ``views LEVEL=dfe_lane``                          03:10   03:12 2
tile-signoff        ``signoff-lane`` (7 cores)                        03:12   03:24 12
top-layout          ``top-final top-views``                           03:13   03:16 4
routed-checks       ``routed-checks view-check view-check-fails``     03:16   03:46 30
top-signoff         ``signoff-top`` (8 cores)                         03:25   04:15 50
tile-eco            ``eco-lane``                                      03:25   03:31 6
step-eco-lane       ``step-eco-lane``                                 03:31   03:32 1
step-lane           ``step-lane``                                     03:32   03:36 4
tile-step-signoff   ``signoff-lane-step`` (3 cores)                   03:36   04:04 28
tile-eco-signoff    ``signoff-lane-eco`` (4 cores)                    03:46   04:07 21
top-eco             ``eco-top``                                       04:15   04:18 2
top-eco-signoff     ``signoff-top-eco`` (9 cores)                     04:18   05:02 44
step-top            ``step-top``                                      04:18   04:21 3
eco-checks          ``eco-checks``                                    04:18   04:26 8
handoff             ``handoff``                                       04:26   04:28 2
step-checks         ``step-checks``                                   04:28   04:55 27
patch-checks        ``step-value``, with two bad cases                04:55   04:55 0
top-step-signoff    ``signoff-top-step`` (9 cores)                    05:02   06:04 62
=================== ================================================= ======= ===== =======

The run took 174 minutes. The machine's memory in use, sampled every 30 s
with ``free``, peaked at 37.1 GB at 04:33, with one top sign-off, the
step checks and the STEP top's sign-off inputs at work; the top's three
sign-offs ran one at a time, as the schedule of 7f37478 has them. From
05:05 the release runs of two tile configurations (3 cores each) ran beside
the last sign-off (9 cores), and from 05:41 those of ``dfe_lane_step`` and
``dfe_top`` (3 and 6 cores), so that 18 threads shared the 15 cores until
06:04; the last sign-off took 62 minutes there, against 59 in clean15 (section
Release runs).

Sign-off
--------

================= ============ ============= ==============================================================================================
Configuration     Verdict      Checks passed Figures
================= ============ ============= ==============================================================================================
``dfe_lane``      SIGNOFF PASS 27            as release 1.0: setup +24.5 ps, hold +15.6 ps, power 15.16 mW
``dfe_top``       SIGNOFF PASS 29            as release 1.0: setup +138.9 ps, hold +5.0 ps, power 162.04 mW
``dfe_lane_eco``  SIGNOFF PASS 28            as release 1.0: setup +19.7 ps, hold +15.6 ps, power 15.08 mW, 2,151 cells swapped
``dfe_top_eco``   SIGNOFF PASS 30            as release 1.0: setup +54.9 ps, hold +5.0 ps, power 161.38 mW, 646 cells swapped
``dfe_lane_step`` SIGNOFF PASS 28            setup +19.4 ps, hold +16.0 ps, power 15.05 mW, leakage 0.0220 mW; 169, 36 and 0 cells added, removed and moved; 347 nets rerouted; cell area 3,761.6 um2
``dfe_top_step``  SIGNOFF PASS 30            setup +54.9 ps, hold +5.0 ps, power 161.19 mW, leakage 0.532 mW
================= ============ ============= ==============================================================================================

The checks that passed are one more in each configuration than in clean15,
the lock comparison. Each configuration's figures went to
``runs/signoff.csv`` (``--record``) and came out equal to the file as
committed, so the run left it unchanged.

Own checks
----------

``make routed-checks`` and ``make eco-checks`` passed with release 1.0's
figures. ``make step-checks`` on the patched tile and the top over it
passed:

- Flat timing of the hierarchy: setup +8.8 ps at SS, hold +3.0 ps at FF
  (functional mode; +10.1 ps in shift mode), the raw reset ``drst_n`` to
  ``u_lane7/step_eco_0`` +132.3 ps; dclk insertion 498.4 to 560.0 ps at SS,
  skew 61.5 ps.
- View check of the new tile views and the top's views over them, at SS and
  FF in both modes, against the bound of +6 ps: the tile's views are
  optimistic by at most +1.9 ps, the top's by at most +4.5 ps. The raw
  resets are reported, not judged (flat timing judges them), and so is the
  tile in shift mode through its functional view, as the top's sign-off
  times it (release notes, known weaknesses of 1.0).
- Scan shift through every chain (12 chains of the tile, 104 of the top),
  the four-state reset check and the Vt mix on both levels (RVT 78.3% in
  the tile, 80.5% in the block), the layout check on the routed patched
  tile (27 items), and each check's bad case.
- STEP after reset in the four-state simulation of the patched tile reads
  0x9576; the released tile fails with 0xA888. The patch comparison
  rejects a netlist with one pin moved.

Release runs
------------

``signoff run signoff/NAME.toml --release -j N --out build/release/NAME``
in the clean clone, on the run's build, after that configuration's
``--record`` run had ended. At most two top sign-offs ran at once.

================= ===== ======= ======= ============ =============
Configuration     Cores Started Minutes Verdict      Checks passed
================= ===== ======= ======= ============ =============
``dfe_lane``      3     05:05   35      SIGNOFF PASS 28
``dfe_lane_eco``  3     05:05   34      SIGNOFF PASS 29
``dfe_lane_step`` 3     05:41   40      SIGNOFF PASS 29
``dfe_top``       6     05:41   76      SIGNOFF PASS 30
``dfe_top_eco``   6     06:05   67      SIGNOFF PASS 31
``dfe_top_step``  9     06:57   45      SIGNOFF PASS 31
================= ===== ======= ======= ============ =============

Release 1.0's four configurations passed with as many checks as in release
1.0's own release runs (28, 30, 29 and 31). Each release run compared the
figures with ``runs/signoff.csv`` (record) and the limits with the lock.

The last lines of the release runs::

  SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dfe_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dfe_lane_step: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe_top_step: 31 passed; not applicable: antenna, rebuilt, faults

The check groups of the release run of ``dfe_lane_step``, as it printed
them (the last figure is the seconds from the run's start)::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 36 s
  PASS  size         2 of 2 items passed, 98 s
  PASS  structure    6 of 6 items passed, 110 s
  PASS  design       14 of 14 items passed, 138 s
  PASS  frozen       7 of 7 items passed, 229 s
  PASS  grid         7 of 7 items passed, 376 s
  PASS  lvs          7 of 7 items passed, 414 s
  PASS  equiv        5 of 5 items passed, 416 s
  PASS  crossings    11 of 11 items passed, 486 s
  PASS  electrical   13 of 13 items passed, 600 s
  PASS  parasitics   3 of 3 items passed, 603 s
  PASS  slack        39 of 39 items passed, 610 s
  PASS  corners      11 of 11 items passed, 610 s
  PASS  rtl          5 of 5 items passed, 960 s
  PASS  routing      6 of 6 items passed, 1356 s
  PASS  clocks       13 of 13 items passed, 1540 s
  PASS  constrained  19 of 19 items passed, 1540 s
  PASS  exceptions   3 of 3 items passed, 1540 s
  PASS  sdc          21 of 21 items passed, 1540 s
  PASS  coverage     3 of 3 items passed, 1738 s
  PASS  power        4 of 4 items passed, 1848 s
  PASS  bench        16 of 16 items passed, 1880 s
  PASS  ir           2 of 2 items passed, 1927 s
  PASS  gatesim      24 of 24 items passed, 2181 s
  PASS  drc          3 of 3 items passed, 2291 s
  PASS  mutants      2 of 2 items passed, 2362 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s

Earlier runs
------------

The clean run of commit 35a0373 (clean15, 2026-12-23, 133 minutes, in a
clone outside the project's parent folder, so with no lock compared) passed
every step but one: the kernel's out-of-memory killer ended the sign-off
of ``dfe_top_eco`` after 6 minutes, when two top sign-offs, the ECO checks
and the STEP top's GDS merge ran together. Its other five sign-offs passed
with the figures above. Commit 7f37478 then made the top's three sign-offs
run one after the other, which clean16 ran.

An earlier clean run at commit db99576 was stopped once its tile stages had
passed, when the view check's miss had been traced (run record Functional
ECO of the STEP reset value, section The view check and the slew repair),
and a second at commit e01d456 was stopped after 26 minutes, since that
commit left the patch's slew setting at 50% where its goals were set at 70%.

What was not run
----------------

- A full-die DRC: sign-off's deck ran on its sample of windows, as in
  release 1.0.
- The flow's equivalence tool on the patched tile of this run (it was
  inconclusive on step-lane-5); sign-off's equiv and rtl checks passed.
- Gate-level simulation with cell delays.

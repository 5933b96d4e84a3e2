Clean sign-off of release 1.2
=============================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
d826771 with an empty ``build/`` (the run called clean18 below), on 15
cores and 47 GB, in a folder beside the project's own, so that the sign-off
command compared the locked limits. It rebuilt release 1.0's designs from
the RTL to GDS, ran the leakage-recovery ECO of both levels, release 1.1's
STEP reset value ECO of the tile and release 1.2's hold padding recovery of
the top, signed off all seven configurations, ran every own check with its
bad case, measured the tile's padding, compared the recovery ECO's timing
with sign-off's and built the hand-off views of all four designs. Every
step passed, and each of the seven sign-offs ended in SIGNOFF PASS. Then
``signoff run --release`` ran on ``dfe_lane_step`` and
``dfe_top_recovery`` on that build (section Release runs).

Every sign-off's figures came out equal to ``runs/signoff.csv`` as
committed, so ``--record`` left it unchanged; the recovered top's are those
of rec-top-3. The recovery ECO removed the same 2,760 hold buffers. In
``runs.csv`` this run is lane-route-9, top-route-21, eco-lane-9, eco-top-8,
step-lane-11, step-top-5 and rec-top-4.

The clone stood under ``/var/cache``, where the sign-off command finds no
lock beside the project, so the lock check read not applicable in every
sign-off of the run and in the first release runs, and each passed one
check fewer than in release 1.1's runs. The release runs were made again
from a clone of commit d826771 beside the project (``/work/clean18r``), on
the same build, and those compared the lock (section Release runs).

Steps
-----

Times are the creation and last change of each step's log, as make ran
them.

==================== ================================================= ======= ===== =======
Step                 Make targets                                      Started Ended Minutes
==================== ================================================= ======= ===== =======
step-source          ``step-source``                                   02:39   02:39 0
spec-checks          ``step-settle ... step-bench-fails``              02:39   02:39 0
tile-layout          ``views LEVEL=dfe_lane``                          02:39   02:41 1
tile-signoff         ``signoff-lane`` (7 cores)                        02:41   02:51 10
top-layout           ``top-final top-views``                           02:41   02:44 3
routed-checks        ``routed-checks view-check view-check-fails``     02:44   03:11 26
top-signoff          ``signoff-top`` (8 cores)                         02:51   03:34 43
tile-eco             ``eco-lane``                                      02:51   02:55 4
step-eco-lane        ``step-eco-lane``                                 02:55   02:56 0
step-lane            ``step-lane``                                     02:56   02:59 2
tile-step-signoff    ``signoff-lane-step`` (3 cores)                   02:59   03:21 22
tile-eco-signoff     ``signoff-lane-eco`` (4 cores)                    03:11   03:30 19
top-eco              ``eco-top``                                       03:34   03:36 2
step-top             ``step-top``                                      03:36   03:39 2
eco-checks           ``eco-checks``                                    03:36   03:45 8
top-eco-signoff      ``signoff-top-eco`` (9 cores)                     03:36   04:17 41
recovery-top         ``recovery-top`` (4 threads)                      03:39   03:48 9
tile-padding         ``recovery-tile-padding``                         03:48   03:57 9
step-checks          ``step-checks``                                   03:45   04:11 26
patch-checks         ``step-value``, with two bad cases                04:11   04:11 0
handoff              ``handoff`` (four designs)                        04:11   04:14 3
recovery-checks      ``recovery-checks``                               04:14   04:38 23
top-step-signoff     ``signoff-top-step`` (9 cores)                    04:18   04:53 35
top-recovery-signoff ``signoff-top-recovery`` (9 cores)                04:53   05:31 37
recovery-agreement   ``recovery-agreement``                            05:31   05:31 0
==================== ================================================= ======= ===== =======

The run took 172 minutes. The machine's memory in use, sampled every 30 s
with ``free``, peaked at 40.9 GB at 03:41; other work shared the machine
then (simulator runs and a tile layout of the next RTL, run record Reset
mend), so the run's own peak is lower.

Sign-off
--------

======================== ============ ============= ==========================================================================================
Configuration            Verdict      Checks passed Figures
======================== ============ ============= ==========================================================================================
``dfe_lane``             SIGNOFF PASS 26            as release 1.0: setup +24.5 ps, hold +15.6 ps, power 15.16 mW
``dfe_top``              SIGNOFF PASS 28            as release 1.0: setup +138.9 ps, hold +5.0 ps, power 162.04 mW
``dfe_lane_eco``         SIGNOFF PASS 27            as release 1.0: setup +19.7 ps, hold +15.6 ps, power 15.08 mW
``dfe_top_eco``          SIGNOFF PASS 29            as release 1.0: setup +54.9 ps, hold +5.0 ps, power 161.38 mW
``dfe_lane_step``        SIGNOFF PASS 27            as release 1.1: setup +19.4 ps, hold +16.0 ps, power 15.05 mW
``dfe_top_step``         SIGNOFF PASS 29            as release 1.1: setup +54.9 ps, hold +5.0 ps, power 161.19 mW
``dfe_top_recovery``     SIGNOFF PASS 29            setup +52.4 ps, hold +5.5 ps, cell area 3,620.0 um2, power 160.85 mW, leakage 0.5322 mW
======================== ============ ============= ==========================================================================================

Own checks
----------

``make routed-checks``, ``make eco-checks`` and ``make step-checks``
passed with release 1.1's figures. ``make recovery-checks`` on the
recovered top passed with rec-top-3's:

- Flat timing of the hierarchy: setup +8.8 ps at SS, hold +2.9 ps at FF
  in the functional mode (+10.3 ps in shift mode); dclk insertion 498.4 to
  560.2 ps at SS, skew 61.7 ps.
- View check, scan shift, four-state reset, Vt mix and the layout check, as
  in rec-top-3, and each check's bad case.
- ``make recovery-agreement``: the ECO's timing and sign-off's agree within
  0.001 ps at FF on all 2,064 endpoints that the flow's repair padded, 1,702
  in the functional mode and 1,151 in shift mode.
- ``make recovery-tile-padding``: 959 of the tile's 2,621 hold buffers
  unneeded by the same choice (ring 166, scan 471, internal 315, scan
  enable 6, resets 1), as rec-lane-1.

``make handoff`` gathered the four designs: 120 files, 1,838.8 MB.

Release runs
------------

``signoff run signoff/NAME.toml --release -j N --out build/release/NAME``
in the clean clone, on the run's build, after that configuration's
``--record`` run had ended; then the same from the clone beside the
project, with ``--out build/release_lock/NAME``, on the same build.

===================== ===== ======= ======= ============ ============= ======
Configuration         Cores Started Minutes Verdict      Checks passed Lock
===================== ===== ======= ======= ============ ============= ======
``dfe_lane_step``     3     03:24   21      SIGNOFF PASS 28            N/A
``dfe_top_recovery``  6     05:37   49      SIGNOFF PASS 30            N/A
``dfe_lane_step``     3     07:07   19      SIGNOFF PASS 29            pass
``dfe_top_recovery``  5     07:07   54      SIGNOFF PASS 31            pass
===================== ===== ======= ======= ============ ============= ======

Each release run compared the figures with ``runs/signoff.csv`` (record),
and the last two also the limits with the lock. The other five
configurations were released with release 1.0 and 1.1 and were not run with
``--release`` again.

The last lines of the release runs::

  SIGNOFF PASS dfe_lane_step: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe_top_recovery: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS dfe_lane_step: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe_top_recovery: 31 passed; not applicable: antenna, rebuilt, faults

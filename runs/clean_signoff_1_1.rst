Clean sign-off of release 1.1 (not yet passed)
==============================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
35a0373 with an empty ``build/`` (the run called clean15 below), on 15
cores and 47 GB. It rebuilt release 1.0's designs, ran the leakage-recovery
ECO of both levels and the STEP reset value ECO of the tile, and signed off
all six configurations with sign-offs side by side. Every step passed but
one: the kernel killed the sign-off of ``dfe_top_eco`` after 6 minutes,
when the machine ran out of memory. So the run did not pass, and release 1.1
is not marked. The clone lay outside the project's parent folder, so the
sign-off command found no lock to compare (lock N/A in every configuration).

An earlier clean run at commit db99576 was stopped once its tile stages had
passed, when the view check's miss had been traced (run record Functional
ECO of the STEP reset value, section The view check and the slew repair),
and a second at commit e01d456 was stopped after 26 minutes, since that
commit left the patch's slew setting at 50% where its goals were set at 70%.

Steps
-----

Times are the start and end of each step's log, as make ran them.

=================== ================================================= ======= ===== ========
Step                Make targets                                      Started Ended Result
=================== ================================================= ======= ===== ========
step-source         ``step-source``                                   23:04   23:04 passed
spec-checks         ``step-settle ... step-bench-fails``              23:04   23:05 passed
tile-layout         ``views LEVEL=dfe_lane``                          23:04   23:06 passed
top-layout          ``top-final top-views``                           23:06   23:10 passed
tile-signoff        ``signoff-lane`` (7 cores)                        23:06   23:18 passed
routed-checks       ``routed-checks view-check view-check-fails``     23:10   23:38 passed
top-signoff         ``signoff-top`` (8 cores)                         23:18   00:13 passed
tile-eco            ``eco-lane``                                      23:18   23:23 passed
step-eco-lane       ``step-eco-lane``                                 23:23   23:24 passed
step-lane           ``step-lane``                                     23:24   23:28 passed
tile-step-signoff   ``signoff-lane-step`` (3 cores)                   23:28   00:01 passed
tile-eco-signoff    ``signoff-lane-eco`` (4 cores)                    23:38   00:05 passed
top-eco             ``eco-top``                                       00:13   00:16 passed
top-eco-signoff     ``signoff-top-eco`` (7 cores)                     00:16   00:22 killed
eco-checks          ``eco-checks``                                    00:16   00:24 passed
step-top            ``step-top``                                      00:16   00:18 passed
top-step-signoff    ``signoff-top-step`` (7 cores)                    00:18   01:17 passed
handoff             ``handoff``                                       00:24   00:26 passed
step-checks         ``step-checks``                                   00:26   00:52 passed
patch-checks        ``step-value``, with two bad cases                00:52   00:52 passed
=================== ================================================= ======= ===== ========

The run took 133 minutes. At 00:22 the two top ECO sign-offs, the ECO
checks (flat timing and simulations) and the STEP top's GDS merge ran
together, and the kernel's out-of-memory killer ended the sign-off process
of ``dfe_top_eco`` (9.2 GB resident); every check of it that had ended by
then had passed. Commit 7f37478 makes the top's three sign-offs run one
after the other; that schedule has not run whole. By this run's step times
it would take about 185 minutes.

Sign-off
--------

================= ============ ============= ==============================================================================================
Configuration     Verdict      Checks passed Figures
================= ============ ============= ==============================================================================================
``dfe_lane``      SIGNOFF PASS 26            as release 1.0: setup +24.5 ps, hold +15.6 ps
``dfe_top``       SIGNOFF PASS 28            as release 1.0: setup +138.9 ps, hold +5.0 ps
``dfe_lane_eco``  SIGNOFF PASS 27            as release 1.0: setup +19.7 ps, hold +15.6 ps
``dfe_top_eco``   killed                     see section Rerun
``dfe_lane_step`` SIGNOFF PASS 27            setup +19.4 ps, hold +16.0 ps; 169, 36 and 0 cells added, removed and moved; 347 nets rerouted
``dfe_top_step``  SIGNOFF PASS 29            setup +54.9 ps, hold +5.0 ps, power 161.19 mW, leakage 0.532 mW
================= ============ ============= ==============================================================================================

Each configuration's figures went to ``runs/signoff.csv`` (``--record``).
The four rows of release 1.0's configurations that the run wrote are the
same as release 1.0's; ``dfe_lane_step`` and ``dfe_top_step`` are new.

Own checks
----------

``make step-checks`` on the patched tile and the top over it passed:

- Flat timing of the hierarchy: setup +8.8 ps at SS, hold +3.0 ps at FF
  (functional mode; +10.1 ps in shift mode), the raw reset ``drst_n`` to
  ``u_lane7/step_eco_0`` +132.3 ps; dclk insertion 498.4 to 560.0 ps at SS,
  skew 61.5 ps.
- View check of the new tile views and the top's views over them, at SS and
  FF in both modes, against the bound of +6 ps: the tile's views are
  optimistic by at most +1.9 ps (functional, SS, hold at
  ``u_lane0/ring_in_data[6]``), +1.4 ps (functional, FF) and +1.7 ps
  (shift), the top's by at most +4.5 ps (functional, SS, setup at
  ``ring_in_data[23]``). The raw resets are reported, not judged (flat
  timing judges them), and so is the tile in shift mode through its
  functional view, as the top's sign-off times it (up to +1,237 ps at
  ``rrst_n``; release notes, known weaknesses of 1.0).
- Scan shift through every chain, the four-state reset check and the Vt mix
  on both levels (RVT 78.3% in the tile, 80.5% in the block), the layout
  check on the routed tile, and each check's bad case.
- STEP after reset in the four-state simulation of the patched tile reads
  0x9576 in all three reads; the released tile fails with 0xA888. The
  patch comparison rejects a netlist with one pin moved.

Rerun
-----

After the run, on its build. The top ECO's sign-off ran again in the clean
clone (lock not compared), the release runs from the project's root with
``build/`` linked to that build (lock compared); the top ECO's and the
release runs partly overlapped, at most two top sign-offs and nothing else:

- ``make signoff-top-eco SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, from
  01:01: SIGNOFF PASS, 29 checks passed (lock not compared, record
  written, the same figures as release 1.0's), in 48 minutes; its largest
  process peaked at 12.3 GB resident.
- ``signoff run signoff/dfe_lane_step.toml --release -j 4``, from 01:19:
  SIGNOFF PASS, 29 checks passed (lock and record among them), in 24
  minutes.
- ``signoff run signoff/dfe_top_step.toml --release -j 7``, from 01:47:
  SIGNOFF PASS, 31 checks passed (lock and record among them), in 46
  minutes.

The release runs read ``runs/signoff.csv`` as this run recorded it, which
is the file committed with this record. Neither rerun makes the clean run
pass: that needs one ``make signoff`` in which every step passes.

What was not run
----------------

- The sign-off of ``dfe_top_eco`` in this run (killed). It was run again
  on the same build afterwards (section Rerun); that is not a
  clean run.
- ``signoff run --release`` on ``dfe_lane``, ``dfe_top``, ``dfe_lane_eco``
  and ``dfe_top_eco`` on this build (release 1.0 ran it on its own build).

The last lines of the two release runs::

  SIGNOFF PASS dfe_lane_step: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe_top_step: 31 passed; not applicable: antenna, rebuilt, faults

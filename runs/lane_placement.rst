Lane tile through global placement
==================================

From the RTL, synthesis, the floorplan, scan, timing-driven global
placement, repair and legal placement, the equivalence check of the placed
netlist and the layout checks take 32 s on 8 threads.

First placement (lane-place-1)
------------------------------

The first run had no placement guidance. Timing at the slow corner with
scan flops, clock gates, derates and uncertainty, on placement parasitics
and ideal clocks, missed by 26 ps at seven endpoints, all from T2 to T3::

  u_resolve.decisions[32]  from u_slicer.maps[93]  slack -26.2
  allowed 941  setup 32.8  launch 72.4  logic 663.0  buffer 42.1  wire 127.0
  length 90.2 um, detour 1.41

The picture showed why: T0 sat at 24% of the height rather than at its pins,
T2 lay along the south edge under T1, T3 was spread from 7% to 64% of the
height, and the history sat at 73%, away from T1. The maps crossed most of
the tile to the resolution logic.

Guidance
--------

The RTL changed between the first run and the second (29,087 cells against
28,648), and on the new RTL the unguided placement met timing by 25 ps, with
the loop in the lower two thirds and the ring node and the accumulators at
the top. Timing needed no regions, so we guided only the port registers.
T0 and T4 each go into a fence along their edge, sized for their cells at
70% density (8 and 2 rows), with the logic that serves only them: the test
mode gating and port buffers of the samples, and the Gray coding and port
buffers of the decisions. Every bit then has the same short way between pin
and flop. Bands for the loop and the adaptation were tried first, but a
fence holds only the cells given to it and logic has no module names after
synthesis, so bands across the whole core left no room for the rest
(GPL-0301, utilization 1115% in the top level).

The ring node and the accumulators settle at the top of the tile in every
run (ring node at 86% to 97% of the height), so the ring pins moved from 78%
to 88% of the core's height, in front of that band.

============= ========== ========= ====== ======= ======== ==============
Run           Fences     Ring pins WNS ps T0 at   T4 at    Routing peak
============= ========== ========= ====== ======= ======== ==============
lane-place-2  none       78%       +24.7  2-4%    81-93%
lane-place-3  T0, T4     78%       +17.4  1-3%    99%
lane-place-4  T0, T4     88%       +8.4   1-3%    99%      103%
============= ========== ========= ====== ======= ======== ==============

Heights are the 10th to 90th percentile of the registers. The 16 ps between
the three runs is within what a placement moves with any small change; all
three meet the stage's goal of -47 ps with TNS 0. Hold is -135 ps before the
clock tree and hold repair, as expected with ideal clocks.

Worst paths by stage (lane-place-4)
-----------------------------------

Every path meets. The tightest are limited by logic, not wire: the wires
take 40 to 66 ps of each.

=============== ======== ======== ======== ==============================
Stage           Slack ps Logic ps Wire ps  Cause
=============== ======== ======== ======== ==============================
T2 to T3        8.4      678      66       prefix resolution of 25 maps
A1 to A2        19.4     711      60       sums over 25 terms
A3 to A1        27.9     676      38       accumulator straight into e
T1 to T2        31.4     622      52       12-bit add and compares
history to T1   33.7     661      58       window select
=============== ======== ======== ======== ==============================

For the RTL: T3's resolution and A2's sums are the long stages, and A1 reads
the accumulators directly (``u_adapt.g_level[3].u_acc.acc`` to
``u_adapt.u_terms.phase_terms``). These are the paths to shorten first if
the clock tree or routing takes more than the 8 ps left.

Scan
----

3,655 flops became scan flops after the floorplan; the four flops of the
two reset synchronizers stay plain. The 12 chains hold 304 or 305 flops,
each a column of the tile climbing from its scan_in pin and coming back down
to its scan_out pin. Within each half column the rclk flops of the ring node
are gathered, so that a chain crosses between dclk and rclk flops at most
four times (22 crossings in all, on chains 2 to 7). No chain ends on a flop
that takes data from the other clock.

Checks
------

``make check-layout`` passes 27 checks on lane-place-4. On the bad case
``tests/cases/check_layout_bad.def`` it fails 11 of 25 and exits 1::

  FAIL  core height over width is 0.100, the target is 1.6
  FAIL  1 pins off their edge or layer: dec_data[0] is on the south edge, not the north
  FAIL  dclk is 2.52 um from the centre of its edge
  FAIL  2 scan chains traced and SCAN_CHAINS = 12, the target is 12

The early sign-off run on ``placed.def`` with the port budgets of
``signoff/dfe_lane.ports.toml`` passed lock, placement, constrained,
exceptions and sdc (SIGNOFF PARTIAL). The placed netlist is equivalent to
the RTL with scan_en held at 0 and the scan outputs left out.

Not checked at this stage: hold, the clock tree, routing and the shift
mode's timing.

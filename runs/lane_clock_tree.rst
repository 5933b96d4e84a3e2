Lane tile clock tree and hold repair
====================================

The tile's tree is built from LVT buffers (BUFx4, BUFx8, BUFx12) with clock
wires estimated at M5's resistance, and the 16 clock gates and the test clock
mux, which the RTL instantiates in RVT, are swapped to LVT before the tree is
built. The port budgets are read again from the built tree before repair, in
both corners.

First tree (lane-cts-1)
-----------------------

The tree itself came out as planned: 144 buffers for 2,940 dclk sinks, with
193 to 220 ps of latency at SS and 28 ps of skew, and 10 buffers for rclk's
210 sinks. Hold repair at FF then found 1,597 endpoints under the margin, the
worst at -173.8 ps (TNS -67.3 ns), and stopped at its cap of 5,244 cells with
hold still 29.8 ps short. Making room for those cells cost setup, which ended
at -5.5 ps.

Every remaining miss was a path from an rclk register to an rclk register
(135 at D pins, 93 at SI pins, 33 at ring_out ports). rclk's hold uncertainty
is 200 ps, so each of these paths needs over 200 ps of delay at FF, where a
BUFx2 gives 13 ps::

  u_node.u_h1.value[2]/QN -> 8 x BUFx4 -> u_node.u_step.value[4]/SI
    243.0 arrival, 272.8 required (200.0 of it uncertainty), slack -29.8

Fixes
-----

* The HB delay cells, which the platform's bar on weak ``*xp*`` cells also
  holds, are freed for hold repair after the tree. HB4xp67 gives 34 ps at FF
  for 0.102 um2, against 13 ps for 0.073 um2 from BUFx2. They are barred again
  for every other repair, which otherwise took them as small port buffers.
* Every rclk flop now stands between two dclk flops on its scan chain. Its shift
  paths then cross clocks in the functional mode and have no hold check, where
  a chain of rclk flops needed the full 200 ps at each link. Chain lengths are
  unchanged (262 and 263).
* The repairs after the tree and on global routes also time the shift mode.
  There the ring node's tree hangs below a dclk leaf through the test clock mux,
  about 80 ps behind the other flops at FF, so each link from a dclk flop into
  an rclk flop needs hold delay that the functional mode never asks for. Without
  this the flow would have passed those links to sign-off unrepaired.

With these, hold repair inserted 2,605 cells (1,158 HB4, 262 HB3, 157 HB2,
1,025 HB1, 3 BUFx2) and closed every scene at the 20 ps margin (lane-cts-2).
Of the repaired paths, 908 end at SI pins, 481 at D pins and 35 at SE pins.
Most of the SI pins belong to dclk flops, whose direct QN-to-SI links need a
few ps each at FF.

The test clock mux
------------------

Once the functional SDC stopped disabling the mux's dclk arcs (the mux is now
built from kit cells), the tree builder traced dclk through the mux and built
one tree for all 3,149 sinks. rclk drives only the mux, and the ring node's
210 flops sit on a root buffer and seven leaves below it. In shift mode the
ring node is then balanced with the rest of the tile, and hold cells after the
tree fell from 2,605 to 2,269 (lane-route-2).

============================ ============ ============ ============ ============
Figure                       lane-cts-1   lane-cts-2   lane-route-1 lane-route-2
============================ ============ ============ ============ ============
dclk tree latency (SS), ps   193 - 220    235 - 251    not kept     236 - 256
hold cells after the tree    5,244        2,605        2,605        2,269
setup WNS after repair, ps   -5.5         +13.0        +18.7        +19.2
hold WNS at FF, ps           -29.8        +20.0        +17.2        +16.3
cell area, um2               4,034        3,771        3,740        3,741
utilization                  66.8%        62.4%        61.9%        61.9%
============================ ============ ============ ============ ============

lane-route-1 and lane-route-2 give the final layout after extraction, all
scenes of both modes.

The utilization stays near 62% against the 56% that the outline was sized for.
Placement ends at 58.3% with port buffers and repair, the tree adds 0.5 points,
and the repairs after the tree and on global routes 3.1 more, most of it hold
cells for rclk's 200 ps of hold uncertainty on about 300 paths into and out of
the ring node's registers and ports. Sign-off, which counts the taps too, reads
62.5%.

Not checked here: the hold margin against flat timing at the top, which reads
hold inside a block a few ps worse.

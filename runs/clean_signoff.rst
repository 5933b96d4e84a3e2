Clean sign-off of both levels
=============================

We cloned commit c55ced4 into a new folder, linked ``build/`` to an empty
folder and ran ``make signoff SIGNOFF_FLAGS=--record`` once. It rebuilt the
tile and the top from the RTL to GDS, signed off both closed levels, ran the
leakage-recovery ECO of both levels and signed those off, ran every own check
on both designs with its bad cases, built the hand-off views and ran the two
specification checks on the reference model. Every step passed, each of
the four sign-off runs ended in SIGNOFF PASS, and they wrote their rows of
``runs/signoff.csv``.

The layouts are those of lane-route-4 and top-route-14: the final DEF of
each level equals, byte for byte, the one of those runs (md5 4c8c43de of the
tile, 573a7437 of the top). In ``runs.csv`` this run is lane-route-6,
top-route-18, eco-lane-6 and eco-top-5.

The same target at commit 94ce5fe (lane-route-5 to eco-top-4) passed every
step but one: flat timing of the ECO layouts failed. Its cause and fix are
in the section The first run below.

Steps
-----

=================== =========================================================== ======== =========
Step                Make targets                                                Started  Minutes
=================== =========================================================== ======== =========
tile-layout         ``views LEVEL=dfe_lane``                                    05:07    3
tile-signoff        ``signoff-lane``                                            05:10    16
top-layout          ``top-final top-views``                                     05:26    6
top-signoff         ``signoff-top``                                             05:32    63
tile-eco            ``eco-lane``, beside the top's sign-off                     05:32    7
routed-checks       ``routed-checks view-check view-check-fails``               06:35    39
tile-eco-signoff    ``signoff-lane-eco``, beside the routed checks              06:35    13
top-eco             ``eco-top``, beside the routed checks                       06:48    4
top-eco-signoff     ``signoff-top-eco``                                         07:14    58
eco-checks          ``eco-checks``                                              08:12    10
handoff             ``handoff``                                                 08:22    3
spec-checks         ``step-settle step-settle-fails ring-bench                  08:25    0.2
                    ring-bench-fails``
=================== =========================================================== ======== =========

The whole run took 198 minutes, each whole sign-off on 8 threads. The
top's ECO sign-off waited 22 minutes for the routed checks, which the
target runs before it (flat timing of four corner-mode pairs, about ten
minutes each, and the view check).

Sign-off
--------

======================= ============ ============ ============ ============
Figure                  dfe_lane     dfe_top      dfe_lane_eco dfe_top_eco
======================= ============ ============ ============ ============
Verdict                 SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS
Checks passed           27           29           28           30
Setup, SS               +24.5 ps     +138.9 ps    +19.7 ps     +54.9 ps
Hold, FF                +15.6 ps     +5.0 ps      +15.6 ps     +5.0 ps
dclk mean arrival, SS   239.2 ps     563.2 ps     239.2 ps     563.2 ps
Clock skew              20.0 ps      92.9 ps      20.0 ps      92.9 ps
Port register skew      10.8 ps      64.5 ps      10.8 ps      64.5 ps
Static drop, worst rail 0.36%        1.89%        0.36%        1.89%
Power at TT, workload   15.16 mW     162.04 mW    15.08 mW     161.38 mW
Leakage at TT           0.0282 mW    0.5370 mW    0.0217 mW    0.5323 mW
Placed cells            27,761       28,039       27,761       28,039
Cell area               3,751.7 um2  3,797.9 um2  3,751.7 um2  3,797.9 um2
Die area (goal)         7,116.6      152,056.6    7,116.6      152,056.6
                        (7,117) um2  (152,057)    um2          um2
======================= ============ ============ ============ ============

The top's figures count the tiles by their timing views, their power by the
tile's own run (15.16 mW a tile, and 15.08 mW in the ECO) and the SRAMs at
3 mW each, an estimate. The top's leakage counts the tiles' leakage in each
run. The ECO configurations add a ``[frozen]`` table against the closed
layout (ports, logic, clock tree, placement, pins, outline and every routing
layer unchanged) and the goal of lower leakage. Both ECOs had 0 changes in
every frozen item (18 in the tile, 24 in the top).

Lines from the reports::

  slack  setup/func/SS  0.024475 ns, u_adapt.u_terms.level_terms[17] to u_adapt.u_sums.sums[11]   (dfe_lane)
  slack  hold/func/FF   0.015584 ns, dec_data[31] to u_adapt.g_level[3].u_acc.acc[1]/SI          (dfe_lane)
  slack  setup/func/SS  0.13887 ns, fe_valid[1] to u_feeder.g_lane[1].u_gate.u_icg/ENA          (dfe_top)
  slack  hold/shift/FF  0.004956 ns, u_root.cap_word[225] to u_capture.fetch_word[89]/SI        (dfe_top)
  slack  setup/func/SS  0.05493 ns, fe_valid[7] to u_feeder.g_lane[7].u_gate.u_icg/ENA          (dfe_top_eco)
  slack  min_period/func/SS  0.00237 ns, u_lane0/dclk                                           (dfe_top_eco)
  ir     drop/VSS  1.8947 % (at most 2), 13.3 mV at clkbuf_1_0__f__05328_ (517.536, 9.18)       (dfe_top)
  mutants  survivor 92 (control): rtl/lane_node.sv:299: 'hold_addr == LA_SNAP' stuck at 1       (dfe_lane)
  mutants  survivor 30 (all): rtl/lane_acc_weight.sv:47: bit 5 of a constant inverted           (dfe_top)
  mutants  survivor 97 (control): rtl/root_node.sv:194: 'hold_addr == RA_CAP_ADDR' stuck at 1   (dfe_top)

The three surviving mutants are those of the earlier whole runs, and their
reasons are in the sign-off records of the tile and the top. The top ECO's
minimum period at ``u_lane0/dclk`` is the tile ECO's view: its tile runs
at 938.6 ps, 2.4 ps under the 941 ps period.

Own checks
----------

========================== ================================================== ==================================
Check                      Closed layouts                                     ECO layouts
========================== ================================================== ==================================
layout check, routed tile  27 passed, 12 chains of 262 to 263 flops           not run (no change of placement or
                                                                              chains)
scan shift simulation      12 chains (tile) and 104 chains (top), no X after  the same, on the ECO netlists
                           a capture with X on every input
four-state reset           no control output unknown after reset, RTL and     the same, on the ECO netlists
                           netlist, both levels
Vt mix                     SLVT 8.6% (tile), 1.3% (top), 7.8% (top with       SLVT 5.9%, 0.8%, 5.3%; RVT 78.3%,
                           tiles); RVT 72.0%, 96.2%, 74.7%                    98.4%, 80.5%
flat timing, func SS       setup +16.4 ps, dclk 498.4 to 560.0 ps, skew 61.5  setup +6.0 ps, dclk 498.4 to 560.0
                           ps over 27,279 clock pins; raw reset +158.9 ps     ps, skew 61.5 ps; raw reset +149.1
                                                                              ps
flat timing, func FF       hold +3.0 ps, dclk 302.6 to 353.5 ps, skew 50.8 ps hold +3.0 ps, dclk 302.6 to 353.5
                                                                              ps, skew 50.8 ps
flat timing, shift         setup +732.1 ps (SS), hold +10.1 ps (FF)           setup +421.8 ps (SS), hold +10.1
                                                                              ps (FF)
views against flat timing  every port of both levels within +6 / -20 ps at SS not run on the ECO views
                           and FF in both modes, raw resets reported
========================== ================================================== ==================================

Each check's bad case failed as it must: a broken chain, an unknown
``dec_valid`` after reset, a tile of 66.7% SLVT, twelve buffers ahead of
``u_lane3``'s clock pin (skew 373.6 ps), a view with one arc cut by 30 ps,
and a missing view, row or table.

The first run
-------------

At commit 94ce5fe, all four sign-offs passed, with the same figures as
above but for the top's ECO, and so did the own checks of the closed
layouts. Flat timing of the ECO layouts failed on the raw resets at SS::

  Startpoint: drst_n (input port clocked by dclk)
  Endpoint: u_lane7/u_dclk_reset.u_bypass/A1 (internal path endpoint)
   58.0  544.9 v load_slew43026/Y (BUFx16f_ASAP7_75t_R)
   ...
        989.9   data arrival time
        941.0   data required time
        -48.9   slack (VIOLATED)

Four more reset paths into ``u_lane6`` and ``u_lane7`` failed by 12.4 to
31.5 ps. On the closed layouts the first path has +158.9 ps. The top's ECO
had moved the 14 buffers of the ``drst_n`` tree from the port to
``u_lane7`` one or two flavours up, and with one buffer that the tile's
ECO had swapped on the same path, the arrival grew by 207.8 ps. The top's
sessions, and its sign-off, time that tree only up to the tiles' reset
pins, through the tile's view, whose reset arc holds the tile's clock
insertion, and both passed it. The top's ECO now keeps every cell ahead of
``u_lane*/drst_n`` and ``u_lane*/rrst_n`` (38 cells, 28 of them
candidates), which left 646 swaps in place of 674. On a copy of that run's
layouts the path then had +149.1 ps, and the run above confirmed it.

Hold padding before and after
-----------------------------

The top's hold padding was cut at two of its causes (run record Hold padding
by cause). top-route-10 is the signed-off top before those changes; this run
is after them.

================================ ================ ================
Figure                           top-route-10     This run
================================ ================ ================
Hold buffers                     10,992           8,286
- scan (SI pins)                 3,824            2,414
- front-end inputs               3,081            3,728
- ring                           1,784            1,832
- tile to output stage           905              134
- output stage to FEC ports      977              102
- capture buffer                 394              58
- feeder to tile, resets         27               18
Placed cells of the top          31,124           28,039
Cell area of the top             4,031.9 um2      3,797.9 um2
Power at TT, workload, block     162.89 mW        162.04 mW
Power at TT, the top's cells     17.67 mW         16.82 mW
Leakage at TT, the top's cells   22.3 uW          17.2 uW
(estimate)
Setup, SS                        +46.7 ps         +138.9 ps
Hold, FF                         +14.4 ps         +5.0 ps
dclk mean arrival, SS            549.8 ps         563.2 ps
Clock skew (sign-off)            170.7 ps         92.9 ps
Port register skew (sign-off)    140.7 ps         64.5 ps
Flat dclk, SS                    483.6 to 554.2,  498.4 to 560.0,
                                 skew 70.6 ps     skew 61.5 ps
================================ ================ ================

The block's power is that of the whole sign-off runs (top-route-10's own
record, and this run), with each tile at its own run's 15.16 mW and each
SRAM at 3 mW. The top's own cells are that less the tiles and SRAMs. For
top-route-10 that split and the clock figures come from a rebuild of commit
b24639e (top-route-10r), which reproduced its placed cells, cell area and
slack exactly, with ``signoff run --only power,clocks,slack,placement``.
Leakage of the top's cells is the estimate of ``eco/leakage.tcl`` from the
kit's TT Liberty, on each routed netlist.

The hold buffers fell by 2,706, and the top's cell area by 234 um2. The
switching power on the busiest bus is the front-end group's, which grew by
647 buffers, and the reason is open (run record Hold padding by cause).
Setup at SS rose by 92 ps, since the repair on global routes no longer
buffers paths for a tree latency that the routed top does not have. Hold at
FF fell from +14.4 to +5.0 ps, on a scan hop in shift mode
(``u_root.cap_word[225]`` to ``u_capture.fetch_word[89]``).

What was not run
----------------

- The view check on the ECO's views, and at TT on either design.
- The layout check on the routed ECO tile. The ECO's sign-off holds the
  placement and the pins unchanged instead.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 12 --out FOLDER`` runs on the
build of this run, one configuration at a time, each with its own output
folder, with the sign-off figures of ``runs/signoff.csv`` as this run
recorded them (commit 8ea61f8). Each ended in SIGNOFF PASS with nothing
open, the comparison with ``runs/signoff.csv`` (``record``) among the
checks passed:

================ ============= ======== ========
Configuration    Checks passed Started  Minutes
================ ============= ======== ========
dfe_lane         28            08:12    11
dfe_top          30            08:24    44
dfe_lane_eco     29            09:08    9
dfe_top_eco      31            09:17    42
================ ============= ======== ========

The last line of each release run::

  SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dfe_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0 is commit 8ea61f8.

Lane tile sign-off
==================

The latest whole run of this level, in the clean ``make signoff`` of both
levels, is in the run record Clean sign-off of both levels. This record
keeps the runs that led to it.

Scan outputs gated with scan_en (lane-route-4)
----------------------------------------------

A whole run on the tile as it was rebuilt from a clean build folder failed
``gatesim``, ``power`` and ``ir``. Every bench run on the final netlist stopped
at the same line::

  [33000] ERROR workload: scan_out is fff with scan_mode at 0

The RTL ties ``scan_out`` to 0, and the bench holds the tile to that, but the
stitched layout drove each ``scan_out`` straight from the last flop of its
chain. The earlier whole runs had passed ``gatesim`` on the same stitch, and
we did not trace why. ``power`` and ``ir`` take their activity from the same
workload run, so they failed with it.

The stitch now puts an AND gate with ``scan_en`` ahead of each ``scan_out``
(``scan_out_gate_0`` to ``_11``), so the port stays at 0 in use, as the RTL
says, and the tile's timing view keeps its arcs from dclk to ``scan_out``,
which the top's shift mode times. ``scripts/check_layout.py`` follows the
chains through these gates and through the hold buffers of a routed layout.
The next whole run (``make signoff-lane SIGNOFF_FLAGS=--record``) ended in
SIGNOFF PASS with 27 checks passed:

=================== ============ ============
Figure              lane-route-3 lane-route-4
=================== ============ ============
setup, func, SS     +28.8 ps     +24.5 ps
hold, FF            +16.9 ps     +15.6 ps
dclk insertion      219 ps       239 ps
dclk skew           27 ps        20 ps
IR drop             0.41%        0.36%
power (TT)          15.14 mW     15.16 mW
cell area           3,754 um2    3,752 um2
utilization         56.1%        56.1%
=================== ============ ============

Three of the 50 drawn mutants survive in lane-route-4's run::

  survivor 6 (all): rtl/cfg_register.sv:32: u_node.g_level[0].u_level.write stuck at 1 in 'write && frame_addr == ADDRESS'
  survivor 91 (control): rtl/lane_node.sv:316: 'finish && hold_addr == LA_SNAP' stuck at 1 (status_amp shadow)
  survivor 92 (control): rtl/lane_node.sv:299: 'hold_addr == LA_SNAP' stuck at 1 (snap_pos)

The tile bench's ``ring`` run now writes each level register in turn and
reads all four back after each write, and reads the status shadows after a
snapshot, after other transfers, after a dclk reset and after an rclk reset.
With it, a function run (``--only lock,design,bench,mutants``) caught
mutants 6 and 91, and the draws read 30 of 30 and 19 of 20. Mutant 92 still
survives. It loads the dclk snapshot register on every transfer, but the
shadows take that register only as a SNAP transfer finishes, and every SNAP
loads it afresh at its start, so we found no sequence that shows it at a
port. It stays listed.

The rest of this record describes the runs before it.

The routed tile (lane-route-2) passed every check of a whole sign-off run, 27
in all, with six not applicable: no macros, hardened blocks, frozen start,
rebuilt views or planted faults, and no antenna rules in the kit. The first
whole run failed only ``record``, since ``runs/signoff.csv`` had no row for the
tile yet. The run after it, ``make signoff-lane SIGNOFF_FLAGS=--record``, wrote
that row and ended in SIGNOFF PASS.

An earlier layout (lane-route-1), made while the functional SDC still
disabled the test clock mux's dclk arcs, passed the same checks with setup
+31.3 ps and hold +17.1 ps. The crossing entries were written for it, from the
drafts that a first partial run left in ``crossings/unlisted.toml``.

Flow and run times
------------------

The back end runs from the placed database to GDS and views in about 1.5
minutes on 8 threads, each stage started from clean:

============================================= ======
Stage (make target)                           Wall s
============================================= ======
floorplan and placement (``place``)           22
clock tree and repair (``cts``)               23
global routing and repair (``grt``)           14
detailed routing and fill (``route``)         5
extraction, report, GDS, picture (``final``)  17
timing models and LEF (``views``)             8
whole sign-off (``signoff-lane``)             454
============================================= ======

Checks
------

======================= ====== =================================================
Checks                  Result Key figures
======================= ====== =================================================
slack                   pass   setup +26.9 ps (func, SS), hold +16.1 ps (func,
                               FF), hold +16.0 ps (shift, FF), removal +22.4 ps
                               (shift, FF)
clocks                  pass   dclk mean arrival 230 ps (SS), skew 22 ps, port
                               skew 11.8 ps against 47 ps, clock slew 26.7 ps
                               against 60 ps
electrical              pass   worst slew 180 ps against 320 ps, no
                               capacitance miss
sdc, constrained        pass   periods, derates and port budgets no easier than
                               the specification's; nothing unconstrained
exceptions              pass   8 exceptions with reasons, 2,116 excepted
                               endpoints
corners, parasitics     pass   SS, TT and FF, every loaded net extracted
crossings               pass   5,832 crossings, all listed (handshake,
                               qualified data, reset synchronizers, test-mode
                               resets)
equiv, rtl              pass   3,149 registers and 84 outputs proved, scan_en
                               at 0
structure               pass   no latch, loop, constant output or undriven net
placement               pass   utilization 62.5%, 27,637 cells, taps within
                               12.4 um
routing                 pass   0 router violations, 0 opens or shorts, nothing
                               above M6, 140,850 um of wire
drc                     pass   0 markers beyond the stock classes (13,165 stock
                               markers in 10 rules, on 36 of 77 windows)
lvs                     pass   0 opens, shorts or unlabelled ports of 350
grid, ir                pass   static drop 0.35% on VDD and 0.30% on VSS,
                               against 1%
power                   pass   15.19 mW at TT on the workload (clock 1.84 mW,
                               leakage 0.027 mW)
bench, gatesim          pass   25 symbols a cycle, latency 5 stages, on the RTL
                               and both netlists
coverage, mutants       pass   98.4% of lines, 96.8% of branches, 96.7% of
                               mutants
======================= ====== =================================================

Lines from the reports::

  slack  setup/func/SS   0.026911 ns, u_adapt.u_terms.level_terms[17]/QN to u_adapt.u_sums.sums[10]/D
  slack  hold/func/FF    0.016051 ns, u_adapt.u_sums.sums[16]/QN to dec_data[20]/SI
  slack  hold/shift/FF   0.015967 ns, u_node.g_level[0].u_level.value[5]/QN to dec_data[13]/SI
  clocks port_skew/func/SS/dclk  0.011374 ns (at most 0.04705); 0 of 2937 port registers over
  ir     drop/VDD  0.34829 % (at most 1), 2.44 mV at clkbuf_leaf_16__03162_
  drc    note: 13165 markers lie in 10 rules that stock blocks break too, and are not judged

Flow against sign-off
---------------------

The final netlist holds 7.9% SLVT cells (70.0% RVT, 22.1% LVT), against the
specification's 35% at most, and the dclk tree is LVT throughout.

The flow's own timing of the final layout, with each scene given the
extracted SPEF, read setup 19.2 ps at SS and hold 16.3 ps at FF. Sign-off
read 26.9 ps and 16.1 ps. Hold repair aims 20 ps past zero, and about 4 ps of
that went in routing, so the margin is not to be cut further while the top
reads the tile's hold a few ps worse in flat timing.

Not checked by this run: flat timing of the tile inside the top, and the
timing views against the routed layout (the top's own run reads them).

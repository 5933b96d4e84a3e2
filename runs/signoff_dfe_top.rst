Top sign-off
============

The latest whole run of this level, in the clean ``make signoff`` of both
levels, is in the run record Clean sign-off of both levels. This record
keeps the runs that led to it.

The routed top of run top-route-10 (commit b24639e, on the tile of
lane-route-4) passed every check of a whole sign-off run, 29 in all, with
``make signoff-top SIGNOFF_FLAGS=--record``. Four were not applicable: no
frozen start, rebuilt views or planted faults, and no antenna rules in the
kit; ``record`` wrote the top's first row of ``runs/signoff.csv``. The run
took 37 minutes on 8 threads, most of it in ``drc`` and ``mutants``.

The runs before it, and what each sign-off run found, are in
``runs/top_layout.rst``.

Checks
------

======================= ====== =================================================
Checks                  Result Key figures
======================= ====== =================================================
slack                   pass   setup +46.7 ps (func, SS), hold +14.8 ps (func,
                               FF) and +14.4 ps (shift, FF)
clocks                  pass   dclk mean arrival 550 ps (SS), port skew
                               141 ps, clock slew 23.4 ps
electrical              pass   no slew or capacitance miss, a buffer at every
                               port
sdc, constrained        pass   the specification's budgets, nothing
                               unconstrained
exceptions              pass   9 exceptions, 2,158 excepted endpoints
crossings               pass   the root's handshake, qualified data and raw
                               resets, all listed
equiv, rtl              pass   every register and the 2,572 macro inputs,
                               with scan_en at 0
structure, size         pass   11,877 synthesized cells
placement, macros       pass   8 tiles and 4 SRAMs, 31,124 placed cells
routing                 pass   0 router violations, 634,717 um of wire
drc, lvs                pass   the merged GDS with the tiles
grid, ir                pass   static drop 1.87% against 2%, fed at bumps 50 um
                               apart on each rail
power                   pass   162.9 mW at TT on the workload, 145.2 mW of it
                               in the tiles and SRAMs
bench, gatesim          pass   200 symbols a cycle, latency 7 stages, on the
                               RTL and both netlists
coverage, mutants       pass   98.2% of lines, 97.4% of branches, 29 of 30 and
                               19 of 20 mutants caught
levels, goals           pass   the tile's own whole run on this GDS and RTL
======================= ====== =================================================

Lines from the reports::

  slack  setup/func/SS  0.0467 ns, u_root.u_control.hold_addr[5] (rclk) to u_root.snap_state[1] (dclk), against the 941 ps bound
  ir     drop/VDD  1.8749 % (at most 2), 13.1 mV
  mutants  survivor 30 (all): rtl/lane_acc_weight.sv:47: bit 5 of a constant inverted in 'acc <= {DEFAULT, ...}'
  mutants  survivor 97 (control): rtl/root_node.sv:194: 'hold_addr == RA_CAP_ADDR' stuck at 1 in 'load & (hold_addr == RA_CAP_ADDR)'

Surviving mutants
-----------------

Mutant 30 changes bit 5 of an amplitude accumulator's reset value, below
the bits the weight takes. The lane adapts only once its reload has ended
with READY, and the reload sends the tap's amplitude, which forces the whole
accumulator to the written weight with its low bits at 0. So the lane never
adapts from the reset value, and register reads return written values. Mutant
97 starts an SRAM read and loads the pair select on every transfer, not only
on CAP_ADDR. The fetch register loads only in the cycle after a CAP_ADDR
transfer's own read, which sets the pair select and the SRAM output afresh,
and reads are blocked while the capture writes. We found no input sequence
that shows either at a port, so neither has a test that catches it, and both
stay listed.

Flat timing
-----------

Sign-off times the top with the tiles by their timing views.
``make flat-timing`` links the tiles' netlists and reads each copy's SPEF;
its figures for this layout are in ``runs/flat_timing.rst``.

Not checked by this run: the top's own timing views (``make top-views``)
against flat timing, and any ECO for leakage.

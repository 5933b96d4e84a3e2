Larimar-DFE integration
=======================

Chip integration receives Larimar-DFE as one hardened block, ``dfe_top``,
which contains eight placements of the lane tile ``dfe_lane`` and four
``fakeram_256x128`` SRAMs. Its ports, registers and resets are specified in
the Larimar-DFE interface, and its floorplan, clocks and budgets in the
Larimar-DFE specification. The top's die is 645.840 by 235.440 um.

Views
-----

The Makefile builds every view from a clean checkout. The top's netlist
instantiates the tile and the SRAMs, so flat timing needs the views of both
levels.

=========== ============================= ============================= ===================================
View        Tile (``dfe_lane``)           Top (``dfe_top``)             Notes
=========== ============================= ============================= ===================================
GDS         routed tile                   routed top, tiles and SRAMs
                                          merged
LEF         abstract, pins on M4 and M5,  abstract, pins on M4 and M5,  the top's supplies are its M9
            supply pins on M6             supply on M9                  bump points
Liberty     SS, TT, FF                    SS, TT, FF                    each corner written in a session
                                                                        of its own
Netlist     final, with scan              final, with scan
SPEF        one                           one                           ASAP7 has one set of extraction
                                                                        rules
SDC         ``func``, ``shift``           ``func``, ``shift``
Chain list  12 chains                     104 chains                    length and inversion of each chain
=========== ============================= ============================= ===================================

Each Liberty view is written with one corner loaded and without a driving cell
on the clock port. With several corners loaded, the fast view takes the slow
clock-to-output and hides hold misses at the next level. The SRAMs have a
typical timing view only, so every figure that rests on them is an estimate and
they carry a 10% derate. The chain list is planned and is written by the scan
script.

Port timing
-----------

Every port budget counts from the mean clock arrival at the top's registers,
not from the dclk port. The budgets are the specification's:

============================ ===================== ======= ======= =======================
Ports                        Mode                  Setup   Hold    Driver, load
============================ ===================== ======= ======= =======================
``fe_*``                     ``func``              330 ps  0       BUFx2_ASAP7_75t_R
``fec_*``                    ``func``              470 ps  0       4 fF
``ring_*``                   ``func``              3.6 ns  0       BUFx2_ASAP7_75t_R, 4 fF
Every port                   ``shift``             4 ns    0       BUFx2_ASAP7_75t_R, 4 fF
============================ ===================== ======= ======= =======================

In mode ``shift`` the budgets are 40% of the 10 ns test period, because the
pattern generator and the signature register sit beside the block.

The front end that drives ``fe_*`` and the FEC that takes ``fec_*`` must clock
their registers at the top's mean register arrival, at each corner. Counted
from the clock port instead, the FEC's 470 ps could not be met by any layout,
and hold on ``fe_*`` would fail by about the insertion (Larimar-DFE
specification, section Port budgets and the neighbours' clock latency). The
latencies to match are filled in from the signed-off layout:

======= =================================== ==========================
Corner  Mean register arrival at the top    Source
======= =================================== ==========================
SS      550 ps                              sign-off, top-route-10
TT      416 ps                              sign-off, top-route-10
FF      341 ps                              sign-off, top-route-10
======= =================================== ==========================

In the hand-off SDC each port delay is stated against a reference pin at the
mean register arrival, so it means the same in the chip's timing as in ours.

Clocks
------

============ ============ ================= ==================================================
Clock        Frequency    Port              Notes
============ ============ ================= ==================================================
``dclk``     1.0625 GHz   south edge,       insertion at most 595 ps to any register, skew
                          southwest corner  below 100 ps across the block
``rclk``     125 MHz      west edge         asynchronous to dclk
Test clock   100 MHz      ``dclk``          drives the rclk domain too while ``scan_mode``
                                            is 1
============ ============ ================= ==================================================

dclk should come from the lane clock generator beside the southwest corner, so
that its route to the port is short and its arrival is the reference that the
neighbours match. rclk may stop during the self-test.

Resets
------

``drst_n`` resets the dclk domain and ``rrst_n`` the rclk domain. Both are
asserted low and asynchronously, and released synchronously inside the block,
through four synchronizer stages at the top and two in each tile. The clock of
a domain must run for at least four of its cycles while its reset is low,
because the registers behind the synchronizer clear at a clock edge. The
resets may be released in either order, and either may be asserted alone in
traffic. The outcome of each case is in the Larimar-DFE interface, section
Reset of one domain.

At power-up both domains hold defaults, and each ring node sends them to its
dclk copies before the lanes run. A lane node takes INIT's four rclk cycles and
then 9 + 2 x ``NUM_TAPS`` transfers of six rclk cycles (START, the registers
with a copy and READY). That is 82 rclk cycles with two taps (70 with one), or
about 0.66 us, after the tile's rclk domain leaves reset, with dclk running.
The top's node needs 22 cycles. Blocks sent on ``fe_*`` before the lanes run
are dropped and leave with ``fec_valid`` low.

Register ring
-------------

Software reaches every register through 32-bit frames on ``ring_in_*``, which
return on ``ring_out_*``. The top's root is node 0 and lane l is node l+1, and a
frame's hop count is the number of nodes that it passes before its target. Each
node adds one rclk cycle, so a frame comes back after passing all nine nodes.
A frame returns with its response bit set, and on a read with the data. A
frame returns with its error bit set when its node was busy or reloading, or
when its hop count was 9 or more, and software repeats it. A write keeps its
node busy for about six rclk cycles. Status and capture words are read after a
snapshot or a fetch, as the Larimar-DFE specification, section Capture, shows.
The frame format and the register map are in the Larimar-DFE interface,
section The ring.

Scan and self-test
------------------

The block has 104 scan chains on ``scan_in[103:0]`` and ``scan_out[103:0]``.
Chains 0 to 7 are the top's, and chain 8+12l+c is chain c of lane l behind a
few top flops. All chains are of equal length to within two flops, 281 or
282 flops each in the routed top, so the chip's pattern
generator can load them in parallel. The chip holds the block as follows
during the self-test:

============== ==============================================================
Input          Value
============== ==============================================================
``scan_mode``  1 throughout the self-test
``scan_en``    1 to shift, 0 for a capture
``dclk``       the 100 MHz test clock
``drst_n``     1, because the reset ports drive the resets directly in test
``rrst_n``     1, for the same reason
============== ==============================================================

Nothing else needs a driven value. With ``scan_mode`` at 1 the block forces
``fe_*`` and ``ring_in_*`` (and each tile its ``smp_*`` and ``ring_in_*``) to 0
ahead of their first flop, blocks the SRAM outputs to 0 and holds their enables
off, so no unknown value reaches a chain. ASAP7's scan flop has an inverted
output only, so a chain may invert between its ends, and the chain list gives
each chain's inversion for the signature register.

Supplies
--------

The block has one supply domain, VDD and VSS, at 0.70 V typical (0.63 V at the
slow corner). The top's grid is an M8 and M9 mesh, fed at bump points on M9.
The layout places each rail's bump points about 50 um apart (an estimate, to be
matched to the chip's bump map), and the sign-off drop is computed with the
grid fed at those points only. The block keeps its static drop within 3% per
rail, of which 2% is the top's and 1% the tile's. Drop in the chip's own grid
and package comes on top. The expected power, about 100 mW with the SRAMs at
3 mW each, is an estimate (Larimar-DFE specification, section Derived sizes
and margins).

Leakage-recovery ECO
--------------------

Once the closed design signs off, a leakage-recovery ECO runs as a script on
its database, with the RTL and the flow scripts of the closed design unchanged.
It swaps cells that have slack to RVT in place, until RVT is 30% or more of the
cells in the tile and in the top, with every timing target still met. The clock
network keeps its LVT cells. The ECO has its own sign-off configurations,
``dfe_lane_eco`` and ``dfe_top_eco``, with the same limits, and reports the Vt
mix and the TT leakage before and after.

For the chip, the ECO changes no outline, pin or LEF. It replaces the GDS, the
netlists, the Liberty views and the SPEF. Because the clock network is not
touched, the mean register arrival handed over for the closed design stays
valid, and the neighbours' latency does not change.

Leakage-recovery ECO on the tile and the top
============================================

The leakage-recovery ECO moves cells up one flavour (SLVT to LVT, LVT to RVT)
on the routed tile and then on the routed top, where their paths keep their
setup floor at SS in both modes and hold still passes at FF. ``make
eco-lane`` and ``make eco-top`` (``eco/eco.mk``) run it on the closed
layouts in ``build/flow`` and ``build/flow_top`` with the parasitics of
their sign-off runs, and write ``build/eco/LEVEL``. The frozen design's RTL
and scripts are untouched, so make rebuilds the closed database first. A
swap needs no RTL or test change, so ``eco/`` holds no patch.

Method
------

``eco/vt_recovery.tcl`` reads the closed DEF with sign-off's SPEF of each
corner, one mode a session, since the sign-off SDC procedures refuse a second
mode's port delays in one session. The functional session swaps in rounds:
every free cell whose worst setup slack is at least the margin (15 ps) plus a
step (400 ps down to 4 ps) moves up one flavour, and a round that breaks a
floor gives swaps back on the failing paths, or the half of the round with
the least slack, until it is clean. The shift session applies the list to the
closed layout again and gives back what its own paths refuse, and two fresh
sessions read the result and compare it with the floors. A floor is the
margin, or the closed layout's own slack where that is lower, for setup at
SS, and 10 ps (or the closed slack) for hold at FF. Slacks are read without
the common-path credit.

Kept as they are: every cell with a pin on a clock net (clock buffers, clock
gates, the test clock mux, the trunk and the registers' clock pins, so design
review R16 holds), full and half adders, majority gates and XOR/XNOR cells,
whose arcs differ between the kit's SS and FF libraries, and at the top the
38 cells ahead of the tiles' raw reset pins (``u_lane*/drst_n`` and
``u_lane*/rrst_n``, ``ECO_KEEP_FANIN_dfe_top``). The top's sessions time
those pins through the tile's views, which hold the tile's clock insertion
in the reset arcs and read 250 to 510 ps more slack there than flat timing
does (run record Timing views against flat timing). Pin shapes
and sizes of each flavour pair are compared in the database before any swap:
in the kit's LEFs (``asap7sc7p5t_28_{R,L,SL}_1x_220121a``) they are equal for
all 212 pairs, and the flavours differ only in the implant layer of the
obstructions, so no wire moves. The ECO's DEF differs from the closed one in
the swapped masters alone; the tile's LEF is the closed one.

The tile's views for the top are written from the ECO's DEF by the layout
tool, one corner a session, for both modes. ``make eco-lane`` fails if the
SS view's minimum period for dclk exceeds the clock.

Runs that decided something
---------------------------

============ ============================================= ===================================================
Run          Change                                        Outcome
============ ============================================= ===================================================
eco-lane-1   first swap, adders and XOR cells included     whole sign-off: slack failed, -12.6 ps at SS
                                                           (``u_adapt.u_terms.level_terms[106]`` to
                                                           ``u_adapt.u_sums.sums[23]`` through an FAx1); the
                                                           session had read +15.0 ps
eco-lane-2   adders and XOR cells kept                     frozen, lvs, electrical, slack, power passed
eco-top-1    top on eco-lane-2's views                     slack failed: the tile view's dclk minimum period
                                                           952.1 ps against 941 ps (925.4 ps closed)
eco-lane-3   floors without the common-path credit         view still 946.1 ps; a margin of 30 ps gave the
                                                           same swaps and view
eco-lane-4   swaps timed by the layout tool                view 938.6 ps
eco-top-3    top on eco-lane-4's views                     frozen, slack, electrical passed (``--only``)
eco-top-4    as eco-top-3, in the clean ``make signoff``   whole sign-off passed; flat timing of the ECO
             at 94ce5fe                                    layouts failed, -48.9 ps from ``drst_n`` to
                                                           ``u_lane7/u_dclk_reset.u_bypass`` at SS
eco-top-5    cells ahead of the tiles' reset pins kept,    whole sign-off and flat timing passed, +149.1 ps
             in the clean ``make signoff`` at c55ced4      on that path
============ ============================================= ===================================================

eco-top-4 had moved all 14 buffers of the ``drst_n`` tree from the port to
``u_lane7`` one or two flavours up (three of them from SLVT), and the
path, bounded to 941 ps from the port with ``-ignore_clock_latency``, went
from 782.1 to 989.9 ps. The top's sign-off and the ECO's own sessions see
that path only up to the tile's pin, through the view's reset arc, and
passed it. Flat timing is the only check that sees it whole.

eco-lane-1 to eco-top-1 ran on a copy of lane-route-4 and top-route-10,
eco-lane-3 onward on lane-route-4 and top-route-14. In eco-lane-3 OpenROAD's
timer read +9.4 ps on the tile's worst path (``u_adapt.u_derive.thresholds``
to ``u_slicer.maps[22]``), and the layout tool's -5.1 ps on the same path
with the same DEF and SPEF: its delays of the swapped AO332, OA332 and OA331
cells were about 8% higher. On the closed tile the two agreed within 0.8 ps.
The view's minimum period is the layout tool's figure, so the swaps are now
timed by that tool. It reads the closed tile's worst path without the credit
at 8.8 ps, which becomes that floor.

Results
-------

The figures are those of the clean ``make signoff`` at commit c55ced4
(run record Clean sign-off of both levels): the swap counts and leakage from
``build/eco/LEVEL``, the slack, power and leakage at TT from the whole
sign-off runs. Leakage by flavour is an estimate from the kit's Liberty with
the timer's default state probabilities (``eco/leakage.tcl``). The SRAMs
count with their Liberty's 128.9 uW at both corners, since they have only a
typical view, so every leakage figure that holds them is an estimate too.

=============================== ============= ============= ============= =============
Figure                          Tile before   Tile after    Top before    Top after
=============================== ============= ============= ============= =============
RVT cells (area um2)            19,979 (2778) 21,727 (2928) 26,986 (3618) 27,589 (3709)
LVT cells (area um2)            5,401 (715)   4,406 (622)   684 (102)     218 (30)
SLVT cells (area um2)           2,381 (259)   1,628 (202)   369 (79)      232 (59)
RVT share of the cells          72.0%         78.3%         96.2%         98.4%
Cells swapped                                 2,151                       646
Leakage at TT, estimate (uW)    26.6          21.1          17.2          13.5
Leakage at SS, 0.63 V, 100 C    194.6         159.5         138.2         112.8
(uW), estimate
Setup at SS (ps)                +24.5         +19.7         +138.9        +54.9
Hold at FF (ps)                 +15.6         +15.6         +5.0          +5.0
Power at TT, workload (mW)      15.16         15.08         162.04        161.38
Leakage at TT, sign-off (mW)    0.0282        0.0217        0.5370        0.5323
=============================== ============= ============= ============= =============

The top's cell counts and leakage estimates leave out the tiles and the
SRAMs; its rows from the sign-off runs (slack, power and leakage) are those
of the whole block as the top's sign-off judges it, with the tiles by their
views and their own runs. For the whole block (eight tiles, the top and the
four SRAMs):

=============================== ================ ================
Figure                          Before           After
=============================== ================ ================
RVT cells (area um2)            186,818 (25,839) 201,405 (27,132)
LVT cells (area um2)            43,892 (5,824)   35,466 (5,006)
SLVT cells (area um2)           19,417 (2,148)   13,256 (1,674)
RVT share of the cells          74.7%            80.5%
Leakage at TT, estimate (uW)    745.9            698.2
Leakage at SS, estimate (uW)    2,210.5          1,904.5
Cells alone at SS (uW)          1,694.9          1,388.9
=============================== ================ ================

The SLVT cells carry most of the cells' leakage (20.0 of 26.6 uW in the
closed tile at TT), and the ECO moved 753 of the tile's 2,381. The cells'
leakage at the hot case falls by 18%; the SRAMs' estimate, which the ECO
cannot touch, is most of the block's leakage at TT. The RVT floor of 30%
was met before the ECO at both levels (72.0% and 96.2%), and stays met
(``make eco-checks``).

Larimar-DFE integration
=======================

Chip integration receives Larimar-DFE as one hardened block, ``dfe_top``,
645.840 by 235.440 um. It contains eight placements of the lane tile
``dfe_lane`` (67.068 by 106.110 um, all in orientation R0) and four
``fakeram_256x128`` SRAMs, and runs on one supply at 1.0625 GHz (941 ps).
Both levels and their leakage-recovery ECOs are signed off in one clean
``make signoff`` at commit c55ced4 (run record Clean sign-off of both
levels), whose layouts are runs lane-route-6 and top-route-18. Every figure
below comes from that run unless it names another run. The ports, registers and resets
are specified in the Larimar-DFE interface, and the floorplan, clocks and
budgets in the Larimar-DFE specification.

Clocks and the neighbours' latency
----------------------------------

============ ============ ================= ==================================================
Clock        Frequency    Port              Notes
============ ============ ================= ==================================================
``dclk``     1.0625 GHz   south edge,       insertion at most 595 ps to any register, skew
                          southwest corner  below 100 ps across the block
``rclk``     125 MHz      west edge         asynchronous to dclk
Test clock   100 MHz      ``dclk``          drives the rclk domain too while ``scan_mode``
                                            is 1
============ ============ ================= ==================================================

Every port budget of the block counts from the mean clock arrival at the
block's own registers, not from its clock port. The front end that drives
``fe_*``, the FEC that takes ``fec_*`` and the ring's neighbours must therefore
clock their registers at that arrival, measured from the edge at our clock
port, at each corner. Counted from the port instead, the FEC's 470 ps could
not be met by any layout, and hold on ``fe_*`` would fail by about the
insertion (Larimar-DFE specification, section Port budgets and the
neighbours' clock latency). The arrivals of the signed-off top are:

======= ============= ============= ====================
Corner  dclk, func    rclk, func    dclk, shift
======= ============= ============= ====================
SS      563 ps        436 ps        557 ps
TT      435 ps        352 ps        432 ps
FF      363 ps        308 ps        361 ps
======= ============= ============= ====================

These are sign-off's mean register arrivals in top-route-17. The top's
registers on port paths lie within 26 ps of the dclk mean at every corner.
Flat timing of the same layout puts all 27,279 dclk clock pins, tiles
included, between 498.4 and 560.0 ps at SS, a skew of 61.5 ps.

dclk should come from the lane clock generator beside the southwest corner,
so that its route to the port is short. rclk may stop during the self-test.

Ports and budgets
-----------------

Ports sit on M5 along the south edge (``fe_*``, the scan ports, ``dclk``) and
the north edge (``fec_*``), and on M4 along the west edge (ring, ``rclk`` and
the resets). Every port is buffered inside the block. The budgets are the
specification's, and the block meets its share of each at every corner with
the derates and uncertainties of the Larimar-DFE specification, section
Timing budgets and corners.

=============================== ===== ====== ============ ============ =======================
Ports                           Dir   Clock  Setup budget Hold budget  Driver or load
=============================== ===== ====== ============ ============ =======================
``fe_data``, ``fe_valid``       in    dclk   330 ps       0            BUFx2_ASAP7_75t_R
``fec_data``, ``fec_valid``     out   dclk   470 ps       0            4 fF
``ring_in_*``                   in    rclk   3.6 ns       0            BUFx2_ASAP7_75t_R
``ring_out_*``                  out   rclk   3.6 ns       0            4 fF
``scan_in``, ``scan_en``        in    dclk   376 ps       0            BUFx2_ASAP7_75t_R
``scan_out``                    out   dclk   376 ps       0            4 fF
``drst_n``, ``rrst_n``          in    both   941 ps       none         BUFx2_ASAP7_75t_R
``scan_mode``                   in    none   static       static       BUFx2_ASAP7_75t_R
Every port, mode ``shift``      both  dclk   4 ns         0            as above
=============================== ===== ====== ============ ============ =======================

An input budget is the time that the outside takes after the launching edge,
and an output budget the time that the outside needs before the capturing
edge. In the functional mode ``scan_en`` is held at 0, and its budget is timed
in mode ``shift``. Each raw reset counts from its own clock (``drst_n`` from
dclk, ``rrst_n`` from rclk) and is bounded to one dclk period to its
synchronizers, without a hold check. In mode ``shift`` the pattern generator
and the signature register take 40% of the 10 ns test period on each side.

Put against the arrivals above, the functional budgets give the following
windows, in ps after the dclk or rclk edge at our port. For example, at SS the
front end's register is clocked at 563 ps, so ``fe_*`` must be settled at our
pins by 563 + 330 = 893 ps and must not change before 563 ps. A hold budget
of 0 leaves the neighbour's own clock-to-output as its hold margin.

======= ===================== ====================== ======================= ========================
Corner  ``fe_*`` settled by   ``fec_*`` settled by   ``ring_in_*`` settled   ``ring_out_*`` settled
                                                     by                      by
======= ===================== ====================== ======================= ========================
SS      893                   1,034                  4,036                   4,836
TT      765                   906                    3,952                   4,752
FF      693                   834                    3,908                   4,708
======= ===================== ====================== ======================= ========================

An output is settled by the arrival plus the period less its budget, so
``fec_*`` at SS is settled by 563 + 941 - 470 = 1,034 ps. An output changes
only after the arrival of the edge that launches it.

The tile's own views are handed over too, for flat timing of the top. Its
budgets are those of the Larimar-DFE specification, section Tile port
budgets, and count in the same way from the tile's mean register arrival,
which the top's tree places at the top's. In lane-route-5 that arrival is
239 ps (SS), 177 ps (TT) and 141 ps (FF) for dclk, and 119, 85 and 65 ps for
rclk, from the tile's pins.

Supplies and static drop
------------------------

The block has one supply domain, VDD and VSS, at 0.70 V typical (0.63 V at SS
and 0.77 V at FF). The top's supply pins are its M9 straps, 1.6 um wide and
running the die's height, 60 for VDD and 61 for VSS, in pairs every 10.8 um
of an M8 and M9 mesh. The tile's supply pins are its M6 straps, on which the
top drops M7 straps.

Sign-off computes the top's drop with the mesh fed only at bump points. The
layout places each rail's bumps about 50 um apart, VDD on 13 strap columns in
5 rows and VSS on 13 columns in 4 rows, the rails offset by half a pitch. Each
bump is taken as a 16 um pad that feeds its strap at five points 4 um apart,
which gives 325 feed points on VDD and 260 on VSS. This bump map is an
estimate. Once the chip's bump map is known, the top's feed points must
follow it and the top's drop must be judged again.

The specification allows 3% static drop per rail, 1% of it the tile's (from
its M6 pins to the cell rails) and 2% the top's (from the bumps to the tiles'
M6 pins). The drops of the levels add.

======= ================ ================ ================ ======================
Rail    Tile (1%)        Top (2%)         Sum (3%)         Runs
======= ================ ================ ================ ======================
VDD     0.33%, 2.3 mV    1.47%, 10.3 mV   1.80%            lane-route-5,
                                                           top-route-17
VSS     0.36%, 2.5 mV    1.89%, 13.3 mV   2.26%            lane-route-5,
                                                           top-route-17
======= ================ ================ ================ ======================

Drop in the chip's own grid and package comes on top of these. The power at
TT on the sign-off workload is 162.04 mW, 145.2 mW of it in the tiles and
SRAMs (top-route-17). The SRAMs are counted at 3 mW each, an estimate.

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
with a copy and READY). The lanes run from the third dclk edge after READY's
request, 4 + 6 x (8 + 2 x ``NUM_TAPS``) rclk cycles after the tile's rclk
domain leaves reset, and the node takes frames once READY's transfer has
ended. With ``NUM_TAPS`` = 1, as built, that is 64 rclk cycles (0.51 us) for
the lanes and 70 (0.56 us) for the node, with dclk running. The top's node
needs 22 cycles. Blocks sent on ``fe_*`` before the lanes run are dropped and
leave with ``fec_valid`` low.

Register ring
-------------

Software reaches every register through 32-bit frames on ``ring_in_*``, which
return on ``ring_out_*``. The top's root is node 0 and lane l is node l+1, and
a frame's hop count is the number of nodes that it passes before its target.
The ring is ten rclk registers long (the root, eight lanes and the top's
return register), so a frame sent in rclk cycle c leaves in cycle c+10.
Software sends every frame with its response and error bits clear. A frame
returns with its response bit set, and on a read with the data. It returns
with its error bit set when its node was busy or reloading, and software
repeats it. A frame with a hop count of 9 or more returns with its error bit
set and a lower hop count, and must not be sent again as it came back.
``ring_out_data`` carries a frame only while ``ring_out_valid`` is 1. A write
keeps its node busy for about six rclk cycles. The frame format, the register
map and the cases of bad hop counts are in the Larimar-DFE interface, section
The ring.

In release 1.0, software must write STEP before it relies on the floating
taps, because with its reset value (0xA888) no tap settles on the lines that
we measured. Release 1.1 resets STEP to 0x9576, with which a tap placed at
its reflection settled on every line of the measurement, and software may
still write STEP to tune the steps (Larimar-DFE specification, section
Adaptation).

Test mode and scan
------------------

The block has 104 scan chains on ``scan_in[103:0]`` and ``scan_out[103:0]``.
Chains 0 to 7 are the top's own, and chain 8+12l+c is chain c of lane l, whose
tile holds 12 chains, behind a few top flops. In the routed top every chain
holds 281 or 282 flops, so the chip's pattern generator can load them in
parallel. A tile chain alone holds 262 or 263 flops. The chip holds the block
as follows during the self-test:

============== ==============================================================
Input          Value
============== ==============================================================
``scan_mode``  1 throughout the self-test, 0 in use
``scan_en``    1 to shift, 0 for a capture, 0 in use
``dclk``       the 100 MHz test clock
``drst_n``     1, because the reset ports drive the resets directly in test
``rrst_n``     1, for the same reason
============== ==============================================================

Nothing else needs a driven value. With ``scan_mode`` at 1 the block forces
``fe_*`` and ``ring_in_*`` (and each tile its ``smp_*`` and ``ring_in_*``) to 0
ahead of their first flop, clocks the rclk domains from dclk, bypasses the
reset synchronizers, blocks the SRAM outputs to 0 and holds their enables off,
so no unknown value reaches a chain (Larimar-DFE interface, section Test
mode). Each ``scan_out`` is gated by ``scan_en`` and reads 0 while it is low.
ASAP7's scan flop has an inverted output only, so a chain may invert between
its ends. The layout writes a chain list with each chain's length and
inversion, which the signature register needs.

Views and how to rebuild them
-----------------------------

``make handoff`` builds the views of both levels, for the closed design,
for the leakage-recovery ECO, for release 1.1's STEP reset value ECO and
for release 1.2's hold padding recovery, under
``build/handoff/LEVEL/DESIGN``, where LEVEL is ``dfe_lane`` or ``dfe_top``
and DESIGN is ``closed``, ``eco``, ``step`` or ``recovery`` (whose tile is
release 1.1's). It reads the
routed layouts where the flow leaves them, never runs the flow, and stops
with the name of every input that is missing. On the build of the clean
run of release 1.1 (commit 333ea53), the hand-off of commit afb0bad took
two minutes on two cores and came to 90 files, 15 for each level and design,
and 1,381.5 MB.

=============================== ==================================================================
File                            Contents
=============================== ==================================================================
``gds/LEVEL.gds``               the merged GDS, the top with its tiles (the SRAMs are black boxes)
``lef/LEVEL.lef``               the abstract, signal pins on M4 and M5, supply pins on M6 (tile)
                                or M9 (top)
``lib/LEVEL_CORNER.lib``        the functional timing model at SS, TT and FF, each written in a
                                session of its own without a driving cell on the ports
``lib/LEVEL_shift_CORNER.lib``  the same for the scan shift mode, the top's written over the
                                tile's shift models
``verilog/LEVEL.v``             the routed netlist with its scan chains
``verilog/LEVEL_pg.v``          the same netlist with VDD and VSS on every cell and macro
``spef/LEVEL_CORNER.spef``      the parasitics at SS, TT and FF
``sdc/LEVEL_MODE.sdc``          the constraints of modes ``func`` and ``shift``
``MANIFEST.csv``                every file above with its size, sha256, sources, commit and the
                                make command that wrote it
=============================== ==================================================================

The copies are the flow's own files and views. The netlist with supply pins
and the parasitics are written from the routed DEF by the layout tool. The
netlist leaves out the cells that have no signal pin (taps, fill, decaps), as
the netlist without supply pins does. ASAP7 has one set of extraction rules, so the SPEF of the three corners hold the same
parasitics and the corners differ only in their libraries. Each is extracted
under its corner's name with the flow's layer resistances, and on the
release 1.0's signed-off layouts it equals the flow's own SPEF net by net.

The SDC files are the project's own constraints. They source
``/opt/signoff/sdc.tcl`` from the sign-off installation, whose
``at_mean_arrival`` places every port delay against a reference register at
the mean clock arrival. The chip's timing must either source the same file or
state the port delays with the arrivals of section Clocks and the neighbours'
latency, with the same numbers.

The variables name the inputs, so a hand-off can be built from other folders
(``HANDOFF_LANE_CLOSED``, ``HANDOFF_TOP_CLOSED``, ``HANDOFF_LANE_ECO``,
``HANDOFF_TOP_ECO``, ``HANDOFF_LANE_STEP``, ``HANDOFF_TOP_STEP``,
``HANDOFF_TOP_RECOVERY``, and ``HANDOFF_OUT`` for the result).
``HANDOFF_DESIGNS`` picks any of ``closed``, ``eco``, ``step`` and
``recovery`` (all four by default), and ``HANDOFF_LANE_MODES`` and
``HANDOFF_TOP_MODES`` the modes of the timing models (both by default).
``make handoff-fails`` shows that a hand-off without a tile's layout stops.

The timing models were compared with flat timing of the routed hierarchy at
every port, at SS and FF in both modes (``make view-check``, run record
Timing views against flat timing). Away from the raw resets they lie within
6 ps on the optimistic side and 20 ps on the pessimistic side of flat timing.
The functional models time ``drst_n`` and ``rrst_n`` as setup arcs against
dclk and rclk, and these arcs hold the level's own clock insertion. Our
constraints bound each raw reset to its synchronizers with ``set_max_delay
941 -ignore_clock_latency``, which a Liberty model cannot carry, so the
resets look better through the models than they are, by about the
insertion: on top-route-17 at SS the top's ``drst_n`` has 669.5 ps of slack
through the model and 159.0 ps in flat timing (``rrst_n``: 595.7 and
216.9 ps). Take the reset timing from flat timing (``make flat-timing``),
never from the models. The shift models time the resets as plain inputs, as
the shift constraints do, and match flat timing within 1.3 ps. The top's own
sign-off times the tiles in shift mode through their functional model,
since ``signoff`` takes one Liberty model a corner for all modes; flat
timing of the shift mode covers those paths.

Leakage-recovery ECO
--------------------

The leakage-recovery ECO moves cells with slack up one flavour (SLVT to LVT,
LVT to RVT) in place, on the routed tile and then on the routed top over the
tile's ECO views, with every timing target still met. The clock network keeps
its cells, and so do the top's buffers ahead of the tiles' raw reset pins,
whose timing only flat timing sees whole. RVT was already 72.0% of the
tile's cells and 96.2% of the top's, over the specification's floor of 30%;
after the ECO it is 78.3% and 98.4%,
and the block's leakage at TT falls from 745.9 to 698.2 uW, 515.6 uW of it
the SRAMs' estimate (run record Leakage-recovery ECO on the tile and the
top). The ECO has its own sign-off configurations, ``dfe_lane_eco`` and
``dfe_top_eco``, with the same limits, a ``[frozen]`` table against the
closed layout and lower leakage as a goal.

For the chip, the ECO changes no outline, pin, placement, wire or LEF, and
replaces the GDS, the netlists and the Liberty models. The SPEF is the
closed design's, since no wire moves. Its files keep the closed design's
names under ``build/eco``. The top's ECO timing models and abstract are
written by ``make handoff-eco-top-views`` from the ECO top's DEF and SPEF
and the ECO tile's models, one corner a session, in the same way as the
closed top's. ``make handoff`` runs it when any of them is missing.

STEP reset value ECO (release 1.1)
----------------------------------

Release 1.1 changes STEP's reset value by a functional ECO on the tile after
its leakage recovery: new cones for the 24 registers whose reset value
changes (the rclk register and its dclk copy), 169 cells added and 36
removed beside those registers, 347 nets rerouted on M1 to M6, with every
other cell, wire, the clock tree and the pins kept (run record Functional
ECO of the STEP reset value). The top's own layout and netlist are those of
release 1.0's ECO.

For the chip, the tile's outline, pins and LEF stay as released, and the
tile's GDS, netlists, SPEF and Liberty models are replaced; the top's GDS
is merged again over the new tile, and its Liberty models are written again
over the tile's new models, one corner a session. The tile's functional
model at SS gives dclk a minimum period of 935.6 ps against the 941 ps
clock. ``make step-lane`` and ``make step-top`` write these files under
``build/step``, and ``make handoff`` copies them to the hand-off under
DESIGN ``step``. The ECO has its own sign-off configurations,
``dfe_lane_step`` and ``dfe_top_step``, with a ``[frozen]`` table against
release 1.0's ECO layouts.

Hold padding recovery (release 1.2)
-----------------------------------

Release 1.2 takes out hold buffers of the top that sign-off's timing shows
to be unneeded, as a power and area ECO on release 1.1's top: 2,760 of
its 8,286 hold buffers go, their nets are joined and routed again on M2 to
M7, and every other cell, place and wire, the clock tree, the pins and the
die stay (run record Hold padding recovery). Every path through a removed
buffer keeps +10 ps of hold at FF in both modes, setup keeps +15 ps at SS,
and the hold buffers on paths from the ring inputs all stay, since only
flat timing judges those. Flat hold at FF is +2.9 ps at ``ring_in_valid``
(release 1.1: +3.0 ps), an open item. The tile is release 1.1's, unchanged.

For the chip, the top's outline, pins and LEF stay as released; its GDS,
netlists, SPEF and Liberty models are replaced. ``make recovery-top``
writes them under ``build/recovery/dfe_top``, and ``make handoff`` copies
them under DESIGN ``recovery``, with release 1.1's tile beside them. The
ECO has its own sign-off configuration, ``dfe_top_recovery``, with a
``[frozen]`` table against release 1.1's top.

The padding came from the flow's repair after detailed routing, which
padded ends that already met its margin: replayed on the same layout, it
put in 2,060 buffers as the flow runs it and 346 with the repair's option
that keeps nothing in hand at ends that meet the margin (named in
``tools/README.rst``), reaching the same +10 ps at every endpoint by its
own timing. The flow
stays as released, so that ``make`` rebuilds releases 1.0 and 1.1 byte for
byte. The next implementation of the top takes the fix in its own flow:

- give the repair after detailed routing that option
  (``tools/hooks/top_route_repair.tcl``), and judge the result against
  sign-off's timing rather than the router's;
- time the routed top as sign-off does: the platform's via resistance on
  the cut layers in the extraction, and the parasitics read before the
  constraints, so that the port budgets' reference register is chosen on
  the extracted tree (``eco/recovery/extract.tcl`` and ``timing.tcl``);
- keep the ring inputs' 40 ps lead (``TOP_RING_INPUT_HOLD_LEAD``), which
  only flat timing shows to be needed;
- or run ``make recovery-top`` on the new top's routed layout, which needs
  only its DEF, netlist and the tile's views.

Open items
----------

- Each level's constraints give its raw resets the whole 941 ps from its
  own pins, so neither level's sign-off bounds the path from ``drst_n`` at
  the block's port to a tile's synchronizer. Flat timing does: +158.9 ps
  at SS on the closed design, +149.1 ps on the ECO.
- Hold margins are small at the top: +5.0 ps in sign-off (a scan hop in
  shift mode at FF) and +3.0 ps in flat timing (``ring_in_valid`` at FF),
  in every release; release 1.2 keeps them (run record Hold padding
  recovery).
- The SRAMs have a typical timing view only, so every figure that rests on
  them is an estimate, and they carry a 10% derate.
- The bump map is an estimate until the chip's is known.
- The chain list is not part of the hand-off. It stays with the layout of
  each level.
- The constraints need the sign-off installation's ``sdc.tcl``.

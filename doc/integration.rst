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
top drops M7 straps. Over the top's own rows, M5 straps every 5.4 um feed the
M1 and M2 rails.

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
VDD     0.44%, 3.1 mV    1.32%, 9.2 mV    1.76%            reset-lane-6,
                                                           reset-top-14
VSS     0.35%, 2.4 mV    1.40%, 9.8 mV    1.75%            reset-lane-6,
                                                           reset-top-14
======= ================ ================ ================ ======================

Drop in the chip's own grid and package comes on top of these. The power at
TT on the sign-off workload is 162.04 mW, 145.2 mW of it in the tiles and
SRAMs (top-route-17). The SRAMs are counted at 3 mW each, an estimate.

Resets
------

``drst_n`` resets the dclk domain and ``rrst_n`` the rclk domain. Both are
asserted low, asynchronously to the clocks, and the block synchronizes both
assertion and release, through four synchronizer stages at the top and two in
each tile. The clock of a domain must run for at least four of its cycles
while its reset is low, because the registers behind the synchronizer clear at
a clock edge, four edges after the port is first sampled low at the top and
two in each tile. The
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

``make handoff`` builds the views of both levels under
``build/handoff/LEVEL/closed``, where LEVEL is ``dfe_lane`` or ``dfe_top``.
It reads the routed layouts where the flow leaves them, never runs the
flow, and stops with the name of every input that is missing. Each level
and design gives 15 files.

=============================== ==================================================================
File                            Contents
=============================== ==================================================================
``gds/LEVEL.gds``               the merged GDS, the top with its tiles (the SRAMs are black boxes)
``lef/LEVEL.lef``               the abstract, signal pins on M4 and M5, supply pins on M6 (tile)
                                or M9 (top)
``lib/LEVEL_CORNER.lib``        the functional timing model at SS, TT and FF, each written in a
                                session of its own without a driving cell on the ports, with
                                the inputs of a gate that share a net timed one by one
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
(``HANDOFF_LANE_CLOSED``, ``HANDOFF_TOP_CLOSED``, and ``HANDOFF_OUT`` for
the result), and ``HANDOFF_LANE_MODES`` and ``HANDOFF_TOP_MODES`` pick the
modes of the timing models (both by default). At commit d826771 the same
target gathers release 1.2's four designs (``HANDOFF_DESIGNS``: ``closed``,
``eco``, ``step`` and ``recovery``).
``make handoff-fails`` shows that a hand-off without a tile's layout stops.

The timing models were compared with flat timing of the routed hierarchy at
every port, at SS and FF in both modes (``make view-check``, run record
Timing views against flat timing). Away from the raw resets they lie within
6 ps on the optimistic side and 20 ps on the pessimistic side of flat timing;
on the layouts of reset-lane-6 and reset-top-14 within +3.9 and -5.0 ps
(run record Reset mend, section View check).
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

ECOs of the releases
--------------------

Releases 1.0 to 1.2 are ECOs on release 1.0's layouts: the leakage
recovery of both levels (cells moved up one flavour in place), release
1.1's STEP reset value on the tile, and release 1.2's removal of 2,760
unneeded hold buffers at the top. The layouts of this tree come from the
RTL after the reset mend and carry none of them, so the tile and the top
keep the flow's own Vt mix and hold padding. The ECOs and their notes for
integration stand at commit d826771, with their run records (Leakage-recovery
ECO on the tile and the top, Functional ECO of the STEP reset value, Hold
padding recovery).

The hold padding comes from the flow's repair after detailed routing, which
pads ends that already meet its margin. A top that takes the fix in its own
flow gives that repair the option that keeps nothing in hand at ends that
meet the margin (``tools/hooks/top_route_repair.tcl``, named in
``tools/README.rst``), times the routed top as sign-off does (the via
resistance of the cut layers in the extraction, and the parasitics read
before the constraints), and keeps the ring inputs' 40 ps lead
(``TOP_RING_INPUT_HOLD_LEAD``), which only flat timing shows to be needed.

Open items
----------

- Each level's constraints give its raw resets the whole 941 ps from its
  own pins, so neither level's sign-off bounds the path from ``drst_n`` at
  the block's port to a tile's synchronizer. Flat timing does: +206.4 ps at
  SS (reset-top-14).
- Hold margins are small at the top: +13.2 ps in sign-off and +15.1 ps in
  flat timing at FF (reset-top-14).
- The figures of the sections above that name an earlier run (lane-route-5,
  top-route-17 and others) come from release 1.0's layouts; the layouts of
  this tree differ in detail, and their sign-off figures are in the README.
- The SRAMs have a typical timing view only, so every figure that rests on
  them is an estimate, and they carry a 10% derate.
- The bump map is an estimate until the chip's is known.
- The chain list is not part of the hand-off. It stays with the layout of
  each level.
- The constraints need the sign-off installation's ``sdc.tcl``.

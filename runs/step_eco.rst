Functional ECO of the STEP reset value
======================================

Release 1.1 changes the reset value of STEP from 0xA888 to 0x9576 on the
released layouts. Only the tile changes: the rclk register
``u_node.u_step.value`` and its dclk copy ``u_node.u_step.copy`` reset to the
new value, and 12 of their 16 bits change (0xA888 xor 0x9576 = 0x3DFE), so 24
registers get new data cones. The top's layout is unchanged and is signed off
again over the tile's new views. The change to the sources is a patch on a
copy (``eco/step/rtl.patch``), so that the frozen RTL still rebuilds release
1.0; its tests are in the run record Function of the STEP reset value ECO.

``make step-eco-lane`` (``eco/step/patch.mk``) runs the patch on the tile as
released, after its leakage recovery (``build/eco/dfe_lane``), and writes
``build/step/dfe_lane``. ``make step-lane step-top`` (``eco/step/layout.mk``)
then write the GDS, the tile's views and the top's merged GDS.

Method
------

The design has no spare cells, so the patch puts in new cells. The patched
RTL is synthesized with the closed tile's script and settings, so that every
register keeps its name. ``eco/step/cones.py`` finds the registers whose
reset value changed (synthesis names them ``$_SDFFE_PP0P_`` or
``$_SDFFE_PP1P_`` by their reset value) and copies each one's whole fan-in
cone, back to registers and ports, from the new netlist into the routed one.
Each leaf is tied to the routed net that carries the same register output or
port through buffers alone. Among those the old cone's own net comes first,
nearest the register, so that the hold buffers on its inputs stay in the
path, and otherwise the net whose driver is nearest the register. Hold
buffers that alone drive a register's D pin stay, and the new cone feeds the
first of them. The old cones' gates that then drive nothing are removed.

``eco/step/patch.tcl`` applies the edits to the released DEF. Every other cell
is locked while the detailed placer legalizes the new cells from their
register's place. The patched synthesis has had no electrical repair, so the
new cones' nets are first repaired for slew at SS, with no case analysis, to
30% of the library's limit (``STEP_SLEW_MARGIN`` = 70), with the cells that
the tile's flow uses and no SLVT. The old cones' hold buffers on their
inputs go with them, so the new cones are then repaired for hold at FF in
the functional mode, on placement estimates with a margin of 30 ps. Both
repairs hold every old cell and net, so that only the new cones' own nets
take buffers. The fill cells that the
new cells do not cover come back under their own names, with new fill in the
gaps. The changed nets (new nets, nets
that gain or lose a load) lose their wires. For routing, every other signal
net is turned into special wiring with its own shapes, so that the router
treats it as fixed and routes only the changed nets. ``eco/step/splice.py``
then takes those nets' routing into the patched DEF, so every other wire is
the released one. ``eco/step/final.tcl`` checks that no net of two pins or
more is left without wiring, writes the netlist and extracts with the flow's
rules (the same extraction on the released tile reproduces its SPEF to
within 1e-5).

A first version cut the new cones short wherever a random simulation of
both netlists (4,096 patterns at several biases) found a routed net with the
same signature, which kept the patch to 33 new cells. Sign-off's trial run
of that layout failed equiv and rtl on the 12 changed bits of ``value``, and
gate-level simulation read 0x9556 after a write of 0x8556. A net of the form
reset or (write enable and data) had been tied to the reset alone, since the
decoded write to STEP's address never occurred among the random patterns.
Our own check of every register's next state on 8,192 more patterns had
passed for the same reason, so the signatures were dropped. The whole cones
cost 142 cells where the cut ones cost 33.

The second trial (whole cones) passed equiv, rtl and gate-level simulation
but missed hold at FF by 157 ps on 12 paths from ``ring_in_data`` into
``value``, against rclk's 200 ps of hold uncertainty. The old cones' hold
buffers had gone with them, and our slack script had read only the first
path group (dclk's), so it showed +27 ps. The script now sorts every path by
slack, and the patch repairs hold on the new cones (19 buffers).

.. image:: ../doc/images/dfe_lane_step_patch.png
   :width: 300
   :alt: The patched tile, new cells and routed nets highlighted

The patch on the tile (``make step-picture``, step-lane-9): the new cells in
the ring node's corner to the north-west, beside STEP's registers, and the
nets that were routed, a few of them leaves that run from the south.

Checks
------

``eco/step/compare.py`` compares the released tile with the patched one and
fails on any difference of cells, masters, pin connections, places, fill or
routing that the patch does not list. ``make step-compare-fails`` shows it
failing on a patched netlist with one pin moved. The slack of every path
through the new cells and into the 24 registers is read in a fresh session
for each mode at SS and FF on the patch's own extraction, against the floors
that the leakage recovery kept (15 ps of setup at SS, 10 ps of hold at FF).
The tile's new SS view must give dclk a minimum period within the clock.

Sign-off's equiv and rtl checks prove the patched netlist against the
patched synthesis and RTL. The equivalence tool of the flow (``make
step-equivalence``) did not reach a verdict on the patched netlist: three
runs ended inconclusive (with the patched synthesis's hints, with the
released synthesis's hints and the registers renamed to the new suffix, and
with both resets named and held for four cycles, which ran out of its 1,200 s
budget). Its diagnosis lists 2,830 points downstream of STEP that it could not
pair. The same job proves the released tile equal to the released RTL in
about four minutes. This is listed as a weakness, and the target is not part
of ``make signoff``.

The view check and the slew repair
----------------------------------

Without the slew repair (step-lane-5), the view check failed: the tile's SS
functional view was optimistic by up to 13.3 ps at 45 ``ring_in_data``
ports. step-lane-5r is that patch rebuilt from an empty build at commit
db99576 (a clean ``make signoff`` that was stopped once its tile stages had
passed); the view check on it gave the same 45 ports and +13.3 ps at
``u_lane4/ring_in_data[27]``. Reading the paths through
``u_lane3/ring_in_data[25]`` in both sessions showed the view's setup time
(1,884.1 ps) 11.2 ps below what flat timing gave for the same path inside
the tile (1,895.3 ps). Timing the tile alone in sta and in the router's
timing, with the same SDC, parasitics and 15 ps at the port, gave 1,991.6
and 1,980.9 ps for the path to ``u_node.u_step.value[12]``; the router's
figure is the view's. The stages part at ``step_eco_28`` (OAI21), whose
output slew was 54.2 ps in sta and 26.9 ps in the router. Its input B, like
25 other pins of the new cones, hangs on ``step_eco_net_28``, an INVx1 of
the patched synthesis that inverts ``scan_mode`` and drove those 26 loads
with 236 to 276 ps of slew at SS, the worst in the tile. The functional
mode holds ``scan_mode`` at 0: the router's timing then takes the net as
having no slew (it reported 1 ps), while sta counts its slew into every gate
that it feeds. With the inverter sized up in sta alone, the gap on that path
fell from 10.7 ps to 2.7 ps (INVx3), 1.1 ps (INVx5) and 0 (INVx8).

The patched synthesis had never had the electrical repair that the flow
gives a netlist, so the patch now repairs the new cones' nets for slew
first (Method). Trials on the layouts of step-lane-5r:

============ ======================================== ============== ==================
Run          Slew repair                              Cells added    View check, SS func
============ ======================================== ============== ==================
step-lane-6  50% kept free, any cell of the flow      163            not run: it took
                                                                     INVxp33 and HB1
                                                                     cells in SLVT
step-lane-7  50% kept free, no SLVT                   163            +5.3 ps (bound +6)
step-lane-8  70% kept free, no SLVT                   169            +1.8 ps; FF +1.5 ps
============ ======================================== ============== ==================

step-lane-8's repair added 7 buffers and resized 8 new cells, and on the
path above sta and the router then agreed within 0.2 ps. Its tile leakage
at TT (``eco/leakage.tcl``) rose 0.13 uW over the released tile's, and its
SS view gives dclk a minimum period of 935.6 ps. The difference between the
two timers on held nets remains. Old nets, which the repair may not touch,
keep their slews: the one into ``_33151_/B``, which three new cells share,
reads 236 ps at SS in sta. Such nets are counted the same way, and the
check stays within its bound.

Results
-------

step-lane-1 to step-lane-5 ran on the release build of commit c55ced4 (the
layouts that release 1.0's clean run made): step-lane-1 and step-lane-2 are
the cut cones, step-lane-3 the whole cones without the hold repair,
step-lane-4 with it, and step-lane-5 with a buffer of its own on
``scan_mode``. Each tile run was signed off whole with ``signoff run
signoff/dfe_lane_step.toml``, and the top over it with ``signoff run
signoff/dfe_top_step.toml``. step-lane-6 to step-lane-8 are the slew repair's
trials (section The view check and the slew repair). step-lane-9 and
step-top-3 are the patch as committed (35a0373) in the clean run of that
commit (run record Clean sign-off of release 1.1):

============ ========================================================================
Run          Sign-off
============ ========================================================================
step-lane-1  routing failed: 43 end-of-line, corner and spacing violations beside
             the new wires (mended by the routing pass in ``final.tcl``)
step-lane-2  equiv, rtl and gatesim failed on the 12 changed bits of ``value``
step-lane-3  slack failed: hold -157.2 ps at FF, ``ring_in_data[12]`` to ``value[12]``
step-lane-4  every check passed but record (no row in ``runs/signoff.csv`` yet)
step-top-1   over step-lane-4: electrical failed, slew at ``u_laneN/scan_mode``
             0.468 ns against 0.253 ns at SS; the new cones had joined the
             port's own net, whose only load is an inverter
step-lane-5  every check passed but record; the view check failed (+13.3 ps)
step-top-2   over step-lane-5: stopped unfinished before DRC, power and goals
step-lane-9  SIGNOFF PASS, 27 checks (lock not compared, record written)
step-top-3   over step-lane-9: SIGNOFF PASS, 29 checks (lock not compared,
             record written)
step-lane-10 clean run of 333ea53: SIGNOFF PASS, 28 checks (lock compared,
             record unchanged); the same DEF as step-lane-9
step-top-4   over step-lane-10: SIGNOFF PASS, 30 checks (lock compared,
             record unchanged)
============ ========================================================================

The clean run of commit 333ea53 (release 1.1) made the same patched tile
(DEF md5 097f96d6) and the same figures as step-lane-9 and step-top-3, so
the table below holds for release 1.1.

Figures of step-lane-9 and step-top-3 (sign-off, clean run of 35a0373)
against the released ECO (eco-lane-6, eco-top-5, whose figures that run
reproduced):

=============================== ============ ============ ============ ============
Figure                          Tile before  Tile after   Top before   Top after
=============================== ============ ============ ============ ============
Cells placed                    27,761       27,894       28,039       28,039
Cells added / removed / moved                169 / 36 / 0              0 / 0 / 0
Nets rerouted                                347                       0
Cell area, um2                  3,751.7      3,761.6      3,797.9      3,797.9
Setup at SS, ps                 +19.7        +19.4        +54.9        +54.9
Hold at FF, ps                  +15.6        +16.0        +5.0         +5.0
Flat setup at SS / hold at FF                             +8.8 / +3.0  +8.8 / +3.0
Power at TT on the workload, mW 15.08        15.05        161.38       161.19
Leakage at TT (sign-off), mW    0.0217       0.0220       0.534        0.532
dclk minimum period, SS view    938.6 ps     935.6 ps
RVT share of the cells          78.3%        78.3%        80.5%        80.5%
=============================== ============ ============ ============ ============

The top's columns are its sign-off, which holds the tiles (through their
views) and the SRAMs; its cells are the top's own. The flat figures are
``make eco-checks`` (before) and ``make step-checks`` (after) in the same
run. The top's RVT share is that of the block, tiles included. The top's leakage before is its goal's estimate (0.5343 mW), since the
released ECO's sign-off was killed in this run; release 1.0's recorded
power is 161.38 mW.

The patch's own figures (``build/step/dfe_lane/patch/compare.txt``,
``placement.txt`` and ``slack.txt`` of step-lane-9):

=============================== ================================================
Figure                          Value
=============================== ================================================
Registers changed               24 (12 bits of ``value`` and of ``copy``)
Cells added                     142 of the new cones, a buffer on ``scan_mode``,
                                7 slew buffers and 19 hold buffers; 8 new cells
                                resized by the slew repair
Cells removed                   36 (the old cones' gates, 4 hold buffers among them)
Hold buffers kept at D          9 (``hold4431`` and eight more, on ``value``)
Fill given way / added          138 / 145
Nets rerouted                   347, 10 of them moved by the router to make way
Layers changed                  M1 to M6, V1 to V5
Layers unchanged                V6, M7, V7, M8, V8, M9
Setup through the patch, SS     +169.8 ps (func), +4,575.7 ps (shift)
Hold into the patched registers +18.8 ps (func), +26.7 ps (shift), at FF
=============================== ================================================

The new cells are 52 INVx1 and 27 AND2x2, then 19 hold buffers (HB1 to
HB4), OA22x2 (8), INVx2 (7), OA332x1 and BUFx2 (6 each), AO32x1 and AND3x1
(5 each) and smaller counts of 22 other cells; 145 are RVT, 13 LVT and 11
SLVT (inverters and gates from synthesis). The full list is in
``compare.txt``.

Own checks and what was not run
-------------------------------

``make step-checks`` in the clean run of 35a0373 passed on step-lane-9 and
the top over it: flat timing (setup +8.8 ps at SS, hold +3.0 ps at FF, the
raw reset ``drst_n`` +132.3 ps, dclk 498.4 to 560.0 ps at SS, skew 61.5 ps),
the view check of the new tile views and the top's at SS and FF in both
modes (at most +1.9 ps optimistic on the tile, +4.5 ps on the top, bound
+6 ps), scan shift, the four-state reset check, the Vt mix and the layout
check on both levels, and every bad case. STEP reads 0x9576 after each
reset in the four-state run of the patched tile (``make step-value``).

The clean run of 35a0373 did not pass, since its sign-off of
``dfe_top_eco`` was killed for memory; the clean run of 333ea53 passed
every step with the same figures, and release 1.1 is that commit (run
record Clean sign-off of release 1.1). Not run: the equivalence tool's own
proof stays inconclusive (see Checks); it was not run again on step-lane-9
or step-lane-10.

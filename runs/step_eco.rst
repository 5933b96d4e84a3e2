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
register's place. The old cones' hold buffers on their inputs go with them,
so the new cones are then repaired for hold at FF in the functional mode, on
placement estimates with a margin of 30 ps, with every old cell and net held
so that only the new cones' own nets take buffers. The fill cells that the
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

The patch on the tile (``make step-picture``, step-lane-5): the new cells in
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

Results
-------

Runs on the release build of commit c55ced4 (the layouts that release 1.0's
clean run made). step-lane-1 and step-lane-2 are the cut cones, step-lane-3
the whole cones without the hold repair, step-lane-4 with it, and
step-lane-5 the patch as committed, with a buffer of its own on
``scan_mode``. Each tile run was signed off whole with ``signoff run
signoff/dfe_lane_step.toml``, and the top over it with ``signoff run
signoff/dfe_top_step.toml``:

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
step-lane-5  every check passed but record
============ ========================================================================

Figures of step-lane-5, against the released tile (eco-lane-6):

=============================== ==================== ====================
Figure                          Released             Patched
=============================== ==================== ====================
Cells placed                    27,761               27,887
Cells added / removed / moved                        162 / 36 / 0
Nets rerouted (sign-off)                             341
Cell area, um2                  3,751.7              3,761.0
Setup at SS, ps                 +19.7                +19.2
Hold at FF, ps                  +15.6                +15.8
Power at TT on the workload, mW 15.08                15.05
Leakage at TT (sign-off), mW    0.0217               0.0220
dclk minimum period, SS view    938.6 ps             935.6 ps
RVT share of the cells          78.3%                78.3% (21,835)
=============================== ==================== ====================

The patch's own figures (``build/step/dfe_lane/patch/compare.txt`` and
``slack.txt``):

=============================== ================================================
Figure                          Value
=============================== ================================================
Registers changed               24 (12 bits of ``value`` and of ``copy``)
Cells added                     142 of the new cones, a buffer on ``scan_mode`` and 19 hold buffers
Cells removed                   36 (the old cones' gates, 4 hold buffers among them)
Hold buffers kept at D          9 (``hold4431`` and eight more, on ``value``)
Fill given way / added          133 / 130
Nets rerouted                   341, 11 of them moved by the router to make way
Layers changed                  M1 to M6, V1 to V5
Layers unchanged                V6, M7, V7, M8, V8, M9
Setup through the patch, SS     +167.6 ps (func), +4,411.1 ps (shift)
Hold into the patched registers +18.1 ps (func), +26.6 ps (shift), at FF
=============================== ================================================

The new cells are 47 INVx1 and 27 AND2x2, then OA22x2 (8), OA332x1 (6),
AO32x1 and AND3x1 (5 each) and smaller counts of 20 other cells, with 19
HB1 to HB4 hold buffers. Most are RVT; the inverters include 13 LVT and SLVT
cells from synthesis. The full list is in ``compare.txt``.

Own checks and what was not run
-------------------------------

``make step-checks`` on step-lane-5 and the top over it passed flat timing
(setup +8.8 ps at SS, hold +4.6 ps at FF, raw resets +128.9 ps, dclk 498.4
to 560.0 ps at SS), scan shift, the four-state reset check, the Vt mix and
the layout check on both levels, and every bad case. The view check failed:
the tile's new SS functional view is optimistic by up to 13.3 ps at 45
``ring_in_data`` ports against flat timing (bound +6 ps). Those ports feed
the new cones of ``value`` through their input buffers; the cause was not
found and the miss stands in ``signoff/pending``.

The whole sign-off of ``dfe_top_step`` over step-lane-5 (step-top-2) was
stopped unfinished after 69 minutes, before its DRC, power and goals
ended; every check that had ended passed, electrical among them. The clean ``make signoff`` of
all six configurations from an empty build was not run, so release 1.1 is
not marked. The equivalence tool's own proof is inconclusive (see Checks).

Hold padding by cause
=====================

The signed-off top of top-route-10 held 31,124 placed cells, 10,992 of them
hold buffers, against 11,877 synthesized cells. We counted the hold buffers
of both routed levels by the group of endpoints that each one pads, read a
few paths of every group with their full clock paths in sign-off's own timing
sessions, fixed two causes in the top's flow and left the rest, with the
reasons below. ``make cell-classes`` writes the counts
(``scripts/cell_classes.py``): a hold buffer belongs to the registers, macro
pins and ports that the logic after it reaches, to the scan group only when
all of them are scan inputs, and to the front-end group when its fan-in
reaches an ``fe_*`` port.

Groups before and after
-----------------------

Hold buffers of the top, from the routed netlists of top-route-10 and of
top-route-14, which keeps every fix below (top-route-13d gave the same
layout):

===================================== ============ ============ ==========================================
Group                                 top-route-10 top-route-14 Cause
===================================== ============ ============ ==========================================
Scan (SI pins, tile scan inputs)      3,824        2,414        test clock skew of the ring registers,
                                                                then the repair margin
Front-end inputs                      3,081        3,728        input budget against the mean arrival,
                                                                5% derates without CRPR
Ring (rclk paths, ring ports)         1,784        1,832        rclk's 200 ps hold uncertainty
Tile to output stage                  905          134          global-route estimate of the tree
Output stage to FEC ports             977          102          global-route estimate of the tree
Capture buffer                        394          58           global-route estimate of the tree
Feeder to tile                        10           0
Resets                                17           18           synchronizer stages
Total                                 10,992       8,286
===================================== ============ ============ ==========================================

The other figures of the table, before and after, are in the sign-off
record of the top (section Hold padding), from the whole runs.

Runs
----

============== =================================================== ======= ========= ==========================
Run            Change                                              Hold    Cell area Flat timing (FF hold,
                                                                   buffers um2       SS skew)
============== =================================================== ======= ========= ==========================
top-route-10   signed off                                          10,992  4,031.4   +15.1 ps, 70.6 ps
top-route-11   ring registers' branch, one delay cell;             8,491   3,768.2   not run
               global-route hold margin -40 ps
top-route-11b  as 11, global-route hold margin 0 ps                8,936   3,825.6   not run
top-route-11c  as 11, no delay cell                                8,096   3,701.9   not run
top-route-12   as 11c, delay cells only past a 20 ps tolerance     8,096   3,701.9   -10.7 ps (ring_in), 91.4 ps
top-route-13   ring inputs' minimum 40 ps lower in the repairs     8,431   3,777.6   +15.1 ps, 88.2 ps
top-route-13d  as 13, top registers balanced 25 ps after the tiles 8,286   3,797.4   +3.0 ps (ring_in), 61.5 ps
top-route-14   as 13d, in the main build                           8,286   3,797.4   as 13d
============== =================================================== ======= ========= ==========================

Setup at SS in the flow's own extraction was +96 to +140 ps in every run
after top-route-10 (+11.5 ps there). top-route-13 lost its shift-mode SS
flat session to the machine's memory (exit 137) and was not judged.

Scan: the ring registers' test clock
------------------------------------

In shift mode the test clock mux clocks the ring root, the ring return and
the capture word registers (374 rclk registers) from the dclk port. The scan
chains interleave them with dclk registers, so that no hop joins two rclk
registers, whose SI hold the functional mode checks against rclk's 200 ps of
uncertainty (the flop's SI hold arc has no condition on SE). A hop from a ring
register to a dclk register in shift mode at FF, top-route-10::

    u_root.cap_word[138]  CLK  261.1 (test clock: port, dclk_test_0, u_rclk_mux, ring tree)
    u_capture.word_data[223]  CLK  363.0 (dclk_registers tree)
    eight hold buffers, 155 ps      slack +82.5 ps (FF), +200.0 ps (SS)

The ring registers shared one tree with the eight tiles' rclk pins behind the
mux, and the tree builder put them 100 ps (FF) ahead of the other registers.
Of the 3,824 scan hold buffers, 2,455 sat on such hops (u_root to
u_capture alone 1,955 on 302 hops). The ring registers now hang on a branch
of their own (``rclk_registers`` in ``flow/dfe_top/clock_tree.tcl``), and
the tree builder brings them to 524.6 ps against the others' 535.0 ps in
shift mode at SS. ``clock_tree_done.tcl`` measures this after every tree and
adds delay cells if they come more than 20 ps early. top-route-11 added one
cell at a 10 ps tolerance, which put them 16 ps late and cost 395 hold
buffers elsewhere, so the tolerance is 20 ps.

The tile's ring node registers were already at 250.4 ps against 252.1 ps in
shift mode at SS (measured in a trial run of the tile with the same check),
so the tile needs no such branch.

Global route: the tree's estimate
---------------------------------

The repair at global route found 1,299 endpoints short of hold and put in
5,424 hold buffers (top-route-10). Its estimate of the wires put the top's
register tree 52 ps later at FF (383 against 331 ps) and 81 ps later at SS
than extraction of the routed top did, and the tiles' pins only 10 ps later:

================================ ============ ============ ============
Flow figures, top-route-10       CTS          global route final
================================ ============ ============ ============
Top registers, FF                331.4 ps     382.9 ps     331.1 ps
Tile registers, FF               321.9 ps     344.6 ps     333.2 ps
Top registers, SS                559.0 ps     619.5 ps     538.2 ps
================================ ============ ============ ============

Every path from a tile or from the capture buffer's early SRAM clock into a
top register was padded for latency that the routed top does not have. At
FF in sign-off, such paths kept +79 ps (tile to ``u_output``) and +108 ps
(``u_output`` to ``fec_data``) of hold slack with two to four hold buffers
each. The repair on global routes now keeps a hold margin of -40 ps
(``TOP_GLOBAL_ROUTE_HOLD_MARGIN``), so it pads only what misses by more than
the estimate's error, and the repair on the extracted wires after detailed
routing pads the rest to +10 ps as before. top-route-11b tried a margin of
0 ps, which left 8,936 hold buffers against 8,491 at -40 ps.

The repair after detailed routing now puts in 2,168 buffers (85 before),
1,123 of them on front-end inputs and 874 on scan hops, for 362 endpoints
(top-route-14). This record first supposed that the router's extraction
read those paths 20 to 30 ps tighter than sign-off does, since sign-off
read the front-end inputs at FF at a median of +39.8 ps and a least of
+19.1 ps after top-route-11. The run record Hold padding recovery found
otherwise: the router reads them within a few ps of sign-off, and the
repair itself adds about four times what the margin needs, at ends that
already meet it. Release 1.2 takes out the padding that sign-off's timing
shows to be unneeded.

Balance and ring inputs
-----------------------

Balanced to the tiles' mean at the clock tree step, the routed top's
registers came 36 ps (SS) ahead of the tiles' registers (top-route-12),
since routing shortened the top's tree more than the tiles' branches. Flat
skew rose to 91.4 ps (limit 100). The balance now aims 25 ps after the tiles'
mean (``TOP_BALANCE_OFFSET``), and the routed top's registers sit at
538.1 ps against the tiles' 542.9 ps at SS, with 61.5 ps of flat skew.

With the ring registers on a branch of their own, they come after the
tiles' ring nodes in the functional mode too. Flat timing refers the ring
inputs to the mean of every rclk register of the hierarchy, the tiles'
included, and found ``ring_in_data[20]`` to ``u_root.u_frame`` 10.7 ps short
of hold at FF (top-route-12), which the top's own sign-off, with the tiles
as views, does not see. The repairs now take the ring inputs' minimum delay
40 ps lower than the SDC does (``TOP_RING_INPUT_HOLD_LEAD``, in the flow's
modes only). Flat hold at FF is then +3.0 ps, on ``ring_in_valid``
(top-route-13d), the least margin of the top.

Feeder tap
----------

In top-route-14 the front-end capture registers sit about 24 ps (FF)
after the reference register of the input delays: at FF ``fe_data[51]``
launches at 338.5 ps and ``u_feeder.g_lane[0].samples[51]`` captures at
399.8 ps late, and the path takes two HB3 cells (53 ps). Sign-off reads the
front-end inputs at FF at a least of +15.3 ps and a median of +38.9 ps, the
feeder to the tiles' sample pins at a least of +45.6 ps, and the feeder to
the capture buffer at a least of +25.8 ps. top-route-15 gave the feeder's
clock gates and valid registers a tap of their own off the trunk, balanced
with delay cells to the other registers' mean at SS (lead 0 ps), and
top-route-15e to 20 ps before it. Both were worse and were dropped:

============== ======= =========== =============== ==========
Run            Hold    Front-end   Tile to output  Cell area
               buffers inputs      stage           um2
============== ======= =========== =============== ==========
top-route-14   8,286   3,728       134             3,797.4
top-route-15   12,084  6,284       518             3,980.2
top-route-15e  10,852  5,368       484             3,951.3
============== ======= =========== =============== ==========

Measured over the register tap alone, the other registers' mean was 51 ps
earlier at the tree step than over all registers, so the balance put four
delay cells ahead of the register tap where it had put one, and the top's
registers ended 42 ps after the tiles' at SS, which padded the tile to
output stage paths again. Why the front-end group grew by another 2,500
buffers was not traced further. top-route-16 returned to the flow of
top-route-14.

Sign-off of top-route-14
------------------------

``signoff run --only slack,electrical,clocks,power`` on top-route-14 passed
all four checks: setup +138.9 ps at SS, hold +5.0 ps (shift mode, FF), clock
skew 92.9 ps and port skew 64.5 ps. The least hold is a scan hop from a ring
register to the fetch word (``u_root.cap_word[225]`` at 319.6 ps to
``u_capture.fetch_word[89]`` at 394.6 ps, one HB4 cell); the ring
registers meet the other registers' mean in shift mode at SS, not every
branch. Hold had +14.4 ps in top-route-10, and flat timing now has +3.0 ps
on ``ring_in_valid``. Both margins are small, and the hand-off record says
so.

Groups that stay padded
-----------------------

Front-end inputs
    The specification gives the front-end inputs a minimum input delay of 0
    at the registers' mean clock arrival. Sign-off's timer refers the input
    delay to a reference register's clock pin and gives it no common-path
    credit against the capture register, although both share the tree down
    to ``clkbuf_4_0``: at FF ``fe_data[0]`` launches at 318.5 ps (the
    reference's early arrival) and ``u_feeder.g_lane[0].samples[0]``
    captures at 361.8 ps late, 0.0 ps of reconvergence credit, 10 ps of
    uncertainty and 4.7 ps of hold. The input buffer and the valid gate give
    26 ps, so about 32 ps must come from hold cells. An earlier tap for the
    feeder registers, under ``[[timing.offset]]``, was weighed and not
    built: the feeder registers drive the tiles' sample pins, where hold at
    FF kept +37 ps with no hold cell (``samples[76]`` to
    ``u_lane3/smp_data[76]``). Both stages together have about 14 ps of
    natural margin against the 20 ps that the repair keeps at each, so an
    earlier feeder clock moves the padding from the inputs to the sample
    pins and removes none of it.

Ring
    Every rclk path has 200 ps of hold uncertainty (the specification's rclk
    uncertainty, which the SDC applies to setup and hold). The ring is a
    chain of registers with short wires between the root, the eight tiles
    and the return register, so each of its 32 data bits and the valid bit
    takes about 200 ps of delay cells at each hop. Only an RTL change (a
    ring launched on the falling edge, say) would remove it, and the RTL is
    frozen.

Scan
    The 2,414 left were not broken down further. 874 of them come from the
    repair on the extracted wires, as above.

The tile
--------

The tile grows from 23,360 synthesized cells to 27,761 in its routed
netlist (lane-route-4):

===================== =======
Class                 Cells
===================== =======
Logic (synthesized)   23,200
Hold buffers          2,606
Timing repair         1,439
Port buffers          344
Clock tree            157
Scan gates            12
Ties                  3
===================== =======

Taps and fill are physical cells and are not in the netlist. Its hold
buffers by group:

===================== ======= ==========================================
Group                 Buffers Cause
===================== ======= ==========================================
Ring                  1,263   rclk's 200 ps hold uncertainty
Scan                  896     not broken down further
Internal              433     one-cycle copies (``u_slicer.y`` to
                              ``u_adapt.u_terms.y_delayed``) across leaves
Scan enable           7       scan_en against the mean
Resets                7       synchronizer stages
===================== ======= ==========================================

No group of the tile has a design cause that a change of its clock or
floorplan removes, and the tile is unchanged.

What was not run
----------------

The hold cells' leakage and switching power before and after are in the
clean run's sign-off record, not here. The breakdown counts buffers by the
netlist; it does not weigh them by delay. The difference between the router's
extraction and sign-off's on the front-end inputs is not explained.

Top through global placement
============================

The top runs from the RTL through synthesis, the tile's three timing views,
floorplan, scan, global and detailed placement and a setup repair in 45 s on
8 threads. Timing is at the slow corner with 5% derates, 30 ps of setup
uncertainty on dclk and 10% on the SRAMs, on placement parasitics and ideal
clocks. The tiles are read as the abstract and the slow timing model of the
tile's placed database, before its clock tree, so the tile's insertion delay
is 0 here, and the SRAMs have a typical view only: every figure is an
estimate on both counts.

Synthesis
---------

Synthesis keeps the tile as a black box and every register, and builds no
DFFHQx4. It gives 11,876 cells besides the 8 tiles and 4 SRAMs, against the
plan's 14,000 for the top:

========================= ======= ==========
Cells                     Count   Area um2
========================= ======= ==========
Registers                 4,137   1,207
Clock gates               11      2.9
Other logic               7,728   655
Total, without macros     11,876  1,865
========================= ======= ==========

96% of the cells are RVT and 0.2% SLVT. The 4,129 registers beside the two
reset synchronizers become scan flops after the floorplan.

Floorplan
---------

The outline follows the tile's abstract, 63.612 x 100.440 um with one
floating tap, and comes to 618.192 x 222.480 um:

================================ ==================================
Band                             Size
================================ ==================================
West margin (ring root, resets)  25.056 um
Tile row                         8 tiles at a pitch of 73.872 um, channels of 10.260 um
East margin (ring return)        12.42 um
Feeder strip                     12.96 um, the lower 6.48 um fenced lane by lane
Channel under the SRAMs          9.72 um
SRAMs                            84 um, two facing pairs of 16.72 + 19.008 + 16.72 um
Output strip                     11.04 um, the upper 6.48 um fenced lane by lane
================================ ==================================

The dclk reset synchronizer is fenced at the middle of the die, between the
tile row and the SRAMs, since its last stage resets every register of the
top. The channels between the tiles have no rows.

Runs
----

============== ==================================================== ======== ======== ======== =======
Run            Change                                               WNS ps   Top ps   TNS ns   Cells
============== ==================================================== ======== ======== ======== =======
top-place-1    first run, two taps, draft SDC                       -3306.6  -3306.6  -429.0   27,165
top-place-2    test clock mux and reset bypass in the draft SDC     -293.8   -293.8   -57.9    28,761
top-place-3    reset synchronizer fenced at the middle              -641.0   -280.7   -16.5    28,073
top-place-4    setup repair after placement                         -445.9   +63.6    -2.3     27,249
top-place-5    no repeaters kept from timing-driven placement       -382.3   +85.9    -1.8     24,216
top-place-6    rows cut from the channels                           -383.7   +56.3    -1.8     20,095
top-place-7    one tap, wrappers of kit cells, the project's SDC    -371.6   -174.1   -25.0    19,985
top-place-8    the SDC amended for scan_en and the raw resets       +68.6    +68.6    0        20,333
============== ==================================================== ======== ======== ======== =======

WNS is over all endpoints, "Top ps" over the top's own registers and ports,
without the tiles' pins. Runs 1 to 6 had two floating taps in the tile and a
draft of the top's SDC, because the project's was not written yet; runs 7
and 8 have one tap and the project's SDC. The tile's views changed between
some of the runs as well, which moved the capture path by up to 50 ps with
the same top settings. In the project's table of runs, the top's
utilization counts its cells against the core less the tiles and the SRAMs.

Test clock mux and reset bypass (top-place-1, -2)
   Synthesis built ``clock_mux`` and the bypass of ``reset_sync`` as an
   OA222 with a redundant third term of both data inputs, so case analysis
   on ``scan_mode`` left dclk on the ring root's flops and the raw resets on
   every register::

     Startpoint: ring_in_data[23] (input port clocked by rclk)
     Endpoint: u_root.u_frame.ring_out_data[12]$_DFF_P_
               (rising edge-triggered flip-flop clocked by dclk)
                            -3306.6   slack (VIOLATED)

   The draft stopped dclk at the mux's output and took the raw resets' paths
   to the top's data pins out. In the tile the same bypass gave drst_n a
   setup of 774 to 873 ps in the tile's view, and every top path into a
   tile's drst_n failed, by 384 ps at u_lane7. The wrappers are now built of
   kit cells (an INVx1 and an AO22x1), which closed both at the source: in
   top-place-8 drst_n reaches u_lane7 with 75 ps to spare.

Reset synchronizer and setup repair (top-place-3, -4)
   The synchronizer's last stage sat by the reset pins at the west edge,
   640 um from the far registers. The fence at the middle halves that, but
   the slack came only with a setup repair after detailed placement, which
   sizes the chains of small buffers that placement builds for slew. The
   stock repair step also repaired hold on ideal clocks (857 buffers), so
   the flow runs its own, setup only.

Repeaters of placement (top-place-5, -6)
   Timing-driven placement kept 12,074 repeaters of its own, 4,850 of them
   on the feeder outputs; without them the repair reached more slack with
   3,000 fewer cells (without timing-driven placement the top missed by
   8 ps). While the channels had rows under soft blockages, the lane
   select's repeaters gathered in the two beside the middle; with the rows
   cut, the same views gave 5,600 fewer cells and 9 ps more slack.

scan_en (top-place-7)
   The project's SDC gives scan_en 376 ps outside in the functional mode.
   Its tree reaches the eight tiles across the die and the 4,129 SE pins,
   and the tile's own budget leaves the top 250 ps at the tile's pin, so the
   paths cannot meet at any placement::

     scan_en to u_lane7/scan_en          -371.6
     scan_en to u_output.fec_data[*]/SE  -174.1  (90 of the 100 reported)
     scan_en to u_lane0/scan_en          -161.8

   scan_en is held at 0 in use, and the shift mode times it at 100 MHz.

Worst paths (top-place-8)
-------------------------

The amended SDC is the project's with two additions: a setup false path
from scan_en (its hold is still timed, for the repair of the shift paths),
and input delays of 0 on drst_n and rrst_n against their clocks, without
which ``check_setup`` reports the two ports and the tiles' 16 reset pins as
unconstrained. ``check_setup`` is then clean, and every path meets:

============================ ======== ==========================================
Interface                    Slack ps Note
============================ ======== ==========================================
Output to the capture        +68.6    lane 7's decisions to the word register
drst_n to u_lane7/drst_n     +74.8    the 941 ps bound of the raw resets
Reset to the output strip    +84.3    reset synchronizer at the middle
Reset to the capture path    +97.1    reset folded into the lane select
fe_* to the feeder           +252.0
Feeder to the tiles' smp_*   +494.0
Tiles' dec_* to the output   +291.3
Output to fec_*              +161.2
Into the SRAMs               +327.2
Out of the SRAMs             +565.4
============================ ======== ==========================================

The tightest path of the top's own logic takes a decision of lane 7 from its
output register at the east end of the north strip to the capture buffer's
decision select and word register between the SRAMs, about 250 um. Repair
for slew built it of BUFx2 repeaters, and the setup repair left them as they
are, since the path meets::

    71.8   u_output.fec_data[367] QN
   684.3   eight repeaters, seven of them BUFx2, 53 to 107 ps each
   790.7   OA332 of the 8:1 decision select
   811.0   NAND2, u_capture.word_data[217]/D
    68.6   slack (MET), after 31.4 ps of setup and 30 ps of uncertainty

Cells and repeaters
-------------------

Of the 20,333 cells after placement, 2,290 are port buffers and 6,164
repeaters, most of them on the feeder and output registers' ways to the
capture buffer's 8:1 selects; the rest is the synthesized netlist. The
repair's share moves by about 2,000 cells between runs (18,403 cells on the
tile's views of five minutes earlier). Clock tree and hold buffers come on
top, against the specification's ceiling of 28,000 cells.

Scan
----

The 4,129 scan flops form 8 chains of the top's own and 96 segments ahead of
the tiles' chains. With tile chains of 262 or 263 flops, each segment holds
18 to 20 of the lane's feeder registers, those nearest to the tile's scan_in
pin, and all 104 chains hold 281 or 282 flops. The top's own chains are eight columns of the
remaining flops, from the west. No chain or segment ends on a flop that
takes data from the other clock. The chain record gives each chain's length
and inversion.

Not run or not checked
----------------------

Hold (-134 ps on ideal clocks, before the tree), the clock tree, routing,
the shift mode, the early sign-off run and the equivalence check of the
placed netlist. The grid is connected (``check_power_grid`` on VDD and VSS
of top-place-8), but its drop is not yet computed, and the hook that gives
M8 and M9 their resistance for it is untested.

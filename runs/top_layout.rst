Top from placement to GDS
=========================

The top's back end was written in one piece (clock trees, the repairs of
both modes, global and detailed routing, the final report and the GDS merge
with the tile) and run on the tile's routed views. From a clean build folder,
``make top-final`` takes about 12 minutes on 8 threads, most of it in
placement and the clock tree step; detailed routing of the top takes under a
minute. Figures below are the flow's own, on the extracted layout, with
setup at SS and hold at FF in both modes.

Clock tree
----------

dclk enters at the southwest corner. Three LVT repeaters carry it along the
upper rows of the feeder strip to the row's centre, where a binary tree of
seven cells drives the eight tile pins over equal branches on M6 and M7 at
double width and spacing. The top's own registers hang on a tap beside the
centre node and get a tree from the tree builder. After the tree, delay
cells go in ahead of that tap until the top's registers are within 10 ps of
the tiles' mean register arrival at SS, which is the tile pins' arrival plus
the tile's own insertion from its timing view. The SRAM clock pins are then
hung on the net of the register tree that brings them nearest 50 ps before
the registers.

Runs
----

================ ========================================================= ======== ======= ======= ========== =======
Run              Change                                                    Setup ps Hold ps dclk ps Top regs   Cells
================ ========================================================= ======== ======= ======= ========== =======
top-route-1      first pass, tiles' rclk pins on the rclk port             +132.0   +19.2   507     487        29,600
top-route-2      tiles' rclk pins on the test clock mux, scan_out gated    +12.6    +15.8   527     673        34,429
top-route-3      the test clock mux on a tap of its own                    +37.6    +18.5   521     516        32,716
top-route-4      repeaters on that tap, the tie net renamed                +65.4    +15.6   524     512        33,283
top-route-5      the mux's dclk input fed from the port                    +124.4   +18.0   536     532        30,482
top-route-6      tie rename for every port, tile scan_in select, RTL fix   +53.3    +14.5   532     523        31,138
top-route-7      M8 and M9 strap pairs every 10.8 um                       +89.3    +15.6   543     544        31,956
top-route-8      slew target of 250 ps on the extracted wires              +89.3    +18.5   543     544        31,978
top-route-9      scan_out port buffers kept through placement              +13.1    +18.2   531     537        30,839
top-route-10     scan_out gates and port buffers beside their ports        +11.5    +19.2   531     538        31,112
================ ========================================================= ======== ======= ======= ========== =======

dclk is the mean arrival at the tiles' registers, and Top regs at the top's
own registers, both at SS.

top-route-1 was made before the tiles' ``rclk`` pins moved onto the test
clock mux. Its early sign-off failed ``constrained`` in the shift mode,
because the tile's timing view times its ring pins against its ``rclk`` pin,
and that pin had no clock in the shift mode.

In top-route-2 the mux drives the ring root and all eight tiles, a tree
across the die. The mux's dclk input was still on the register tap, and the
tree builder balanced the top's registers against the branch behind the
mux::

  Balance: the tiles' registers at 506.0 ps, the top's at 694.6 ps (SS)
  Balance: the top's registers are 188.5 ps later than the tiles'

At 673 ps the top's registers were 78 ps over the specification's 595 ps of
insertion. top-route-3 gives the mux's dclk input a tap of its own at the
centre, and the balance came back::

  Balance: the tiles' registers at 508.8 ps, the top's at 490.1 ps (SS)
  Balance: delay cell 1, the top's registers at 518.6 ps

The whole sign-off of top-route-3 then failed on two points of the layout.
The single cell of the new tap drove 430 um of wire to the mux at the west
edge, and left 356 ps of slew at its input against 320 ps. And the net that
ties ``scan_out[0]`` to 0 in synthesis also ties unused SRAM data bits, so
when the stitch took the port off it, the net kept the port's name, and a
netlist written from the layout drove ``scan_out[0]`` twice. top-route-4
puts a repeater every 110 um along the tap and renames the tie net.

The test clock tap of top-route-4 still fed the mux from the end of the
trunk. The tiles' ``rclk`` pins then saw dclk at about 550 ps in the shift
mode, against 290 ps at their ``dclk`` pins, while the tiles' own muxes clock
their ring nodes from ``dclk``. The tile's timing view times the ring pins and
the resets against ``rclk``, so the shift mode's hold repair padded the raw
resets by about 220 ps, and flat timing then found ``rrst_n`` 9.3 ps late
against its 941 ps bound into ``u_lane7``. Fed from the port (top-route-5),
the tiles' ``rclk`` pins see dclk about when their ``dclk`` pins do; the
placed top lost 2,800 cells of hold padding and gained 59 ps of setup.

The whole sign-off of top-route-4 and the partial ones after it found the
rest. The top's tiles took ``scan_in`` from the top's flops in the layout and
from the port in the RTL, so ``equiv`` and ``rtl`` failed on 96 macro inputs;
a select on ``scan_en`` ahead of each tile chain mends it (top-route-6). The
rename of top-route-4 compared the tie net's name with the port being moved
and missed it, so ``structure`` still found ``scan_out[0]`` driven twice; the
stitch now renames any net left with a scan output's name.
``crossings`` found that ``read_high`` sampled the rclk holding register on
every dclk cycle, and the RTL now loads it only with the read. With bumps
50 um apart on each rail, the drop was 4.0% on VDD and 4.5% on VSS over a
mesh of one strap pair every 21.6 um, against 2%. A strap pair every 10.8 um
and each bump taken as a 16 um pad (five feed points along its strap) gave
1.94% (top-route-7). Sign-off then read 388 ps of slew on one long net of
the feeder strip, which the router's own extraction kept under 320 ps, and
found the eight ``scan_out`` ports driven straight from their gates: the flow
buffers no output that the functional mode holds constant, and the buffers
that the stitch added were removed ahead of timing-driven placement.
top-route-8 repairs the extracted wires to 250 ps of slew, and top-route-9
keeps the port buffers. Placement moved with them, and the worst setup path
of top-route-9 is a tile's ``scan_out`` through six hold buffers to the
top's ``scan_out`` port (13.1 ps at SS). The whole sign-off of top-route-9
failed ``electrical`` alone: the kept port buffers stood where placement
had put them, up to 320 um from their ports, with 615 ps of slew.
top-route-10 moves each scan output gate and port buffer beside its port
before the clock tree, and its whole sign-off passed
(``runs/signoff_dfe_top.rst``). Sign-off's worst setup path was a crossing
in the ring root at +46.7 ps, so it read the scan output paths with more
slack than the flow's own +11.5 ps; we did not trace the difference.

Hold repair
-----------

13,068 of the 32,716 cells of top-route-3 were hold buffers, and the placed
top had 18,978 cells before the tree. The front-end inputs are timed from the
registers' mean arrival with a minimum input delay of 0, so each of the
1,608 input paths needs the hold uncertainty, the flop's hold time and the 5%
early and late derates on about 500 ps of clock, some 40 to 50 ps, of delay
before its feeder register. We did not break the count down further.

Not checked here
----------------

The flow's figures are estimates against sign-off's. The whole sign-off
record of the top is in ``runs/signoff_dfe_top.rst``.

Tile outline for 56% at the end (lane-route-3)
===============================================

The first routed tile (lane-route-2) passed sign-off at 62.5% utilization,
although its outline was sized at 56% of the scan netlist's area. The clock
tree, the timing repair and above all the hold repair that rclk's 200 ps hold
uncertainty calls for added cells after the floorplan:

====================================== ============
Area                                   um2
====================================== ============
Scan netlist (floorplan input)         3,384
Cells and taps at sign-off             3,775
Ratio                                  1.116
====================================== ============

The outline is now sized for the area expected at the end
(``TILE_LAYOUT_GROWTH = 1.116`` in ``flow/dfe_lane/config.mk``), at 56% and
1:1.6. The core went from 61.452 x 98.280 um to 64.908 x 103.950 um and the die
to 67.068 x 106.110 um.

A whole sign-off run on the new layout passed every check but ``record``,
whose area figures had moved with the outline; those were recorded again.

=================== ============ ============
Figure              lane-route-2 lane-route-3
=================== ============ ============
Utilization         62.5%        56.1%
Setup slack, SS     +26.9 ps     +28.8 ps
Hold slack, FF      +16.1 ps     +16.9 ps
dclk insertion, SS  230 ps       219 ps
dclk skew           22 ps        27 ps
Static drop         0.35%        0.41%
Power (workload)    15.19 mW     15.14 mW
Cells               27,637       27,732
=================== ============ ============

Tile size against NUM_TAPS
==========================

The package sets the number of floating taps of each lane. We synthesized
the tile for one, two and three taps, each from a copy of the package under
the build folder with only ``NUM_TAPS`` changed (``make num-taps``), with the
lane sources of commit 6cb252f, the functional constraints and the slow
corner. The counts are of the synthesized netlist, before scan flops, port
buffers and repair.

====== ====== ========= ========= ==== ==== ===== =========================
Taps   Cells  Registers Area um2  LVT  RVT  SLVT  Synthesis estimate
====== ====== ========= ========= ==== ==== ===== =========================
1      23,105 3,149     3,145.5   19%  70%  10%   clock met, 1 ps to spare
2      29,087 3,659     3,902.2   18%  69%  13%   clock met, 2 ps to spare
3      33,817 4,169     4,550.5   25%  61%  14%   clock met, 0 ps to spare
====== ====== ========= ========= ==== ==== ===== =========================

Each tap adds about 5,400 cells and 510 registers. The count nearest the
planned 25,000 cells is that of one tap (1,900 below), while two taps, the
planned value, come 4,100 above it. The choice is the specification's, and
the flow takes whichever value the package holds.

With two taps the placed tile held 31,291 cells (run lane-place-4), so scan
flops, port buffers and repair add about 7.6%.

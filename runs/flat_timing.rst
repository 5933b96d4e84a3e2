Flat timing and the own checks on the routed levels
===================================================

``make routed-checks`` ran on the routed tile of lane-route-4 and the routed
top of top-route-10, the layouts of both whole sign-off runs. Every check
passed, and each check's bad case failed as it must.

Flat timing links the top's final netlist with the tile's under each
``u_laneN``, reads the top's SPEF and the tile's SPEF once for each copy, and
times each mode and corner in a session of its own in OpenSTA. The four
sessions took about 5.5 minutes side by side.

======= ====== ========== ========= ===================== ==========
Mode    Corner Setup ps   Hold ps   dclk insertion ps     dclk skew
======= ====== ========== ========= ===================== ==========
func    SS     +16.4      +36.2     483.6 to 554.2        70.6 ps
func    FF     +290.4     +15.1     291.1 to 350.3        59.3 ps
shift   SS     +450.4     +33.7
shift   FF     +1157.3    +15.1
======= ====== ========== ========= ===================== ==========

The insertion and skew are taken over all 27,279 dclk clock pins: the 2,939
of each tile, and the top's 3,767 registers and four SRAM clock pins. The
earliest pin at both corners is an SRAM's clock pin, which the tree feeds
ahead of the registers on purpose, and the latest is one of the top's
feeder or capture registers::

  dclk u_lane3       2939 pins   526.5 to   546.1 ps
  dclk top           3767 pins   483.6 to   554.2 ps
  earliest dclk 483.6 ps at u_capture.u_sram1_high.u_macro/clk
  latest dclk 554.2 ps at u_feeder.g_lane[1].samples[57]$_SDFF_PP0_/CLK

The worst flat setup path at SS, +16.4 ps, runs inside a tile. Sign-off of
the tile alone read +24.5 ps, so flat timing costs the tile about 8 ps here.
On an earlier layout (top-route-4) flat timing failed on ``rrst_n``, 9.3 ps
late into ``u_lane7`` against its 941 ps bound, a path that the top's
sign-off with the tiles' timing views does not see whole
(``runs/top_layout.rst``).

The bad case puts twelve buffers ahead of ``u_lane3``'s dclk pin::

  func_ss: dclk insertion 859.2 ps at u_lane3/u_adapt.u_derive.offset_d[3]$_SDFF_PP0_/CLK over 595 ps at ss
  func_ss: dclk skew 375.6 ps over 100 ps at ss, from u_capture.u_sram1_high.u_macro/clk to u_lane3/...

The other own checks on the same layouts:

======================== ================================================ ======
Check                    Result                                           Level
======================== ================================================ ======
layout check, routed     12 chains of 262 to 263 flops, pins, grid        tile
scan shift simulation    12 chains of 262 to 263, no X after a capture    tile
                         with X on every input
scan shift simulation    104 chains of 281 to 282, no X after a capture   top
four-state reset         no control output unknown after reset, RTL and   both
                         netlist
Vt mix                   SLVT 8.6% (tile), 2.3% (top's own cells), 7.8%   both
                         (top with its tiles), against 35%
======================== ================================================ ======

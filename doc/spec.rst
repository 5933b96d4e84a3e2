Larimar-DFE specification
=========================

Larimar-DFE is the eight-lane PAM4 decision-feedback equalizer of the retimer,
built on ASAP7 at 1.0625 GHz (941 ps). Each lane takes 25 signed 8-bit samples
a cycle from the FFE and returns 25 Gray-coded decisions a cycle to the FEC,
which is 26.5625 GBd a lane. One lane is a hardened tile, ``dfe_lane``, placed
eight times under the top, ``dfe_top``. The top adds the feeder and output
stages, the root of the register ring and a capture buffer in four SRAMs. We
expect about 25,000 cells in the tile and 14,000 in the top, or 214,000 in all
(estimates).

What is seen at every port and register, cycle by cycle, is given in the
Larimar-DFE interface, which binds the RTL, the reference model and the
testbench. This document gives the plan behind it and leaves that detail to
the interface.

Names
-----

The limits and the sign-off configurations use these names.

========================== ==========================================================
Item                       Name
========================== ==========================================================
Levels                     ``dfe_lane`` (tile), ``dfe_top`` (top)
ECO configurations         ``dfe_lane_eco``, ``dfe_top_eco``
Clocks                     ``dclk`` (1.0625 GHz), ``rclk`` (125 MHz, asynchronous)
Resets                     ``drst_n``, ``rrst_n``, asserted low, asynchronous
Modes                      ``func``, ``shift`` (scan shift at 100 MHz)
Tile instances             ``u_lane0`` to ``u_lane7``, all in orientation R0
Sizing parameter           ``NUM_TAPS`` in ``dfe_pkg``, floating taps per lane
========================== ==========================================================

Function
--------

Each lane is a DFE with one fixed tap (h1) and ``NUM_TAPS`` floating taps. A
floating tap cancels a reflection far from the cursor, at a programmable delay
of 76 to 139 UI. It takes a pair of adjacent past decisions and splits its
amplitude across the pair in eight phases, so the tap can sit between two
integer delays. Each lane contains:

- a decision history and a window shifter that picks each tap's pair
- the fractional reconstruction, which multiplies each weight by the PAM4 level
  of its decision and subtracts the sum from the sample
- a speculative slicer bank of four h1 candidates with three thresholds each
- a look-ahead resolution of the 25 decisions of a block
- sign-sign LMS adaptation of h1, the four data levels, and the amplitude,
  phase and delay of each tap
- a node of the register ring

Samples and weights are 8-bit signed on one LSB. For a tap with amplitude A and
phase p (0 to 7), the far weight is floor(A p / 8) on the older decision of the
pair and the near weight is A minus that on the newer one. Both weights have
the sign of A, so a tap adds at most 3 x 128 to the magnitude of y. With three
taps y stays below 128 + 3 x 128 x 3 = 1,280, which is exact in 12 bits with no
saturation. The accumulators are 20 bits, and a weight is the top 8 bits of its
accumulator, truncated.

``NUM_TAPS`` may be 1 to 3 and is planned at 2. After the first synthesis it is
set to the value whose tile comes nearest 25,000 cells. No logic is added or
removed to reach a count.

Lane pipeline
-------------

The pipeline advances every cycle in which the lane runs. It has five register
stages from port to port, so a block's decisions leave five cycles after its
samples arrive, against the specification's limit of 8. The cycle-by-cycle
detail is in the Larimar-DFE interface, section The lane pipeline.

===== ==================================================== ===========================================
Stage Work                                                 Register
===== ==================================================== ===========================================
T0    port register                                        samples, valid
T1    window select, weight times level, subtraction       y in carry-save form, each tap's pair
T2    12-bit add, 12 compares a symbol, per-symbol maps    y, 25 maps of 4 x 2 bits
T3    prefix resolution of the maps, h1 select             decisions, the newest history block
T4    Gray coding                                          ``dec_data``, ``dec_valid``
===== ==================================================== ===========================================

Two loops set the structure. The h1 loop is the last level of T3, a 4-to-1
select of 50 bits by the last decision of the previous block, and it closes in
one cycle. The floating-tap loop runs from the T3 register through T1 and T2
back to T3, which is three cycles. Three blocks are 75 UI, so a tap at 76 UI,
the low end of the delay range, only needs decisions that are already in the
T3 register. The history is the T3 register and three older blocks (100
decisions), which reaches the far end at 139 UI.

The slicers compare y against 12 registered thresholds (three slicer
thresholds plus h1 times each PAM4 level), so no arithmetic on the adapted
values sits in a loop. For each symbol, T2 forms a map from the previous
decision to this one. T3 composes the 25 maps in a parallel prefix into four
candidate blocks, one for each value of the previous block's last decision,
and the h1 select picks one.

Valid bits travel with their block on flip-flops that are clocked every cycle
and are never gated. Only the T0 sample register is loaded on valid. An invalid
block is still decided and enters the history, since the pipeline advances
every cycle, but it leaves with ``dec_valid`` low and never updates the
adaptation. The reference model and the testbench keep the same history. When the lane stops, every valid bit in flight clears at once
(Larimar-DFE interface, section Valid bits).

The loop stages hold most of the tile's logic and bound its Vt mix, so T1, T2,
T3 and the history form one compact region in the middle of the tile. T0 lies
along the south edge under the sample pins and T4 along the north edge under
the decision pins.

Adaptation
----------

Adaptation is sign-sign LMS on a three-stage pipeline (A1 to A3) that follows
T3, outside both loops. The error of a symbol is e = y - h1 L(dp) - r(d), with
dp the previous decision, d this one and r(d) the adapted data level. Each
valid block moves each accumulator by the sum of its 25 sign products, shifted
left by the loop's step (STEP). The terms are given in the Larimar-DFE
interface, section Adaptation. Three of the choices there are worth knowing:

- The amplitude's regressor uses the phase alone and never the sign of A, so a
  tap can start from zero and go negative.
- The phase follows sign(e) sign(A) sign(L(far) - L(near)), which moves the tap
  toward the reflection for either sign of A.
- The phase accumulator is unsigned and wraps. Its carry steps the delay up by
  one and its borrow steps it down. It holds at D = 139 with p = 7 and at
  D = 76 with p = 0. The other accumulators saturate.

For example, a reflection of +20 LSB at 100.5 UI settles at D = 100, p = 4 and
A = 20, which gives a near and a far weight of 10 each. If the reflection then
drifts to 101.1 UI, the phase climbs past 7, the accumulator wraps, and the tap
continues at D = 101 with p near 1.

When a block's decisions reach A1, the history has moved on, so T1 registers
each tap's pair of decisions for every symbol, and both y and the pairs are
delayed to meet their decisions. The derived values (thresholds, weights and
delays) follow the accumulators two cycles later. Each loop can be frozen
(CTRL) or forced by a register write, and a forced load wins over an update in
the same cycle.

STEP resets to 0x9576 (h1 6, levels 7, amplitudes 5, phases 9) from release
1.1 on. Release 1.0 reset it to 0xA888, whose amplitude step of 8 lets no tap
settle on any line we have measured: it moves a tap by up to
25 x 2^8 / 4096 = 1.6 LSB a block, and a weight reaches the decisions that
correct it only eight blocks later, so the amplitude swings over 12 to 17 LSB
around the reflection. On a line like the top testbench's (main cursor
26 LSB, h1 3 to 6 LSB, reflections of 3 to 8 LSB anywhere in the delay range,
noise up to 16 LSB) an amplitude step of 6 or less settles within 2 LSB, 7
settles on some lines only, and 8 or more on none. We chose 5, one below the
largest step that settled on every seed of every line, and 0x9576 settled in
all 24 cases of the measurement (run record Amplitude step of the floating
taps). With release 1.0 software must write STEP before it relies on the
floating taps.

A tap follows a reflection only within about one UI of its position and never
searches the delay range. Software places each tap at its reflection's integer
delay with phase 4 (TAPt_POS), as the measurement did, before it relies on the
tap.

Software can still tune every field of STEP. A larger step shortens the
pull-in at the cost of a wider swing, so on a cleaner line than the one
measured, or for a first acquisition followed by a smaller step, another
value may serve better. The steps of h1 and the levels bound how fast the
loops follow a drifting channel, and a line with two or three taps, or a main
cursor other than 26 LSB, was not measured.

Ring and registers
------------------

Registers are read and written over a ring of 32-bit frames on rclk. The top's
root is node 0 and lane l is node l+1. Each node takes a frame whose hop count
is zero and passes any other with the count one lower, so the tile needs no
lane parameter and all eight copies are one GDS. Each node adds one rclk cycle,
and the frames return from ``u_lane7`` along the top to ``ring_out_*``.

====== =============================================================== ============
Node   Registers                                                       Kind
====== =============================================================== ============
Lane   CTRL (enable, freezes), STEP, H1, LEVEL0 to LEVEL3,              copy
       TAPt_AMP, TAPt_POS
Lane   SNAP                                                            command
Lane   S_H1, S_LEVEL0 to S_LEVEL3, S_TAPt_AMP, S_TAPt_POS              status
Top    CAP_CTRL (start, lane)                                          copy
Top    CAP_ADDR, SNAP                                                  command
Top    S_CAP, CAP_WORD0 to CAP_WORD15                                  status, rclk
====== =============================================================== ============

Addresses, bits and reset values are in the Larimar-DFE interface, section The
ring.

The configuration registers are in the rclk domain and the equalizer runs on
dclk copies of them. A write reaches its copy through a four-phase level
handshake, whose address and data holding registers have no reset and stay
stable until acknowledged. Commands, such as the capture start, are levels in a
register and never pulses, so a transfer repeated after a reset changes
nothing. Status is read from rclk shadows that one handshake fills on a write
to SNAP, so all fields of a snapshot come from one dclk cycle. A frame that
finds its node busy, or its dclk domain not ready, returns with the error bit
and changes nothing, and software repeats it.

A reset of one domain resets only that domain. After ``drst_n`` alone the node
sends every register to the copies again and the lane stays stopped
(``cfg_ready`` low) until the reload ends, so it restarts on the last values
written. After ``rrst_n`` alone the node reads the copies back, and the
equalizer does not notice. The copies and the handshake run on the
free-running dclk, outside the lane's clock gate, so a disabled lane can always
be enabled again. The state machine and the outcome of each reset are in the
Larimar-DFE interface, sections The node state machine and Reset of one domain.

Top
---

============== ========================================================================
Unit           Contents
============== ========================================================================
Feeder         port registers for ``fe_*`` in a strip along the south edge, one lane
               under each tile
Output stage   port registers for ``fec_*`` in a strip along the north edge, one lane
               over each tile
Capture buffer lane select, sample delay, write pipeline, four SRAMs, fetch register
Ring root      node 0, its registers, the return path from ``u_lane7``
Test           test clock mux, reset bypass, input forcing, SRAM output blocking
Reset          synchronizers for ``drst_n`` and ``rrst_n``
============== ========================================================================

From top input to top output a block passes seven register stages: the feeder
register, the tile's five and the output register. The specification's limit is
11. Latency is counted in register stages from port to port at both levels.

The top's reset synchronizers have four stages and the tile's two, so every
tile is out of reset before the top accepts its first block or frame.

Capture
-------

The capture buffer records 512 consecutive cycles of one lane for debug of the
channel and of the adaptation. A 256-bit word holds the lane's 200 sample bits,
the 50 decision bits of the same block and both valid bits. The samples are
taken from the feeder register and delayed six cycles, which is the distance
from the feeder register to the output register, so both halves of a word
belong to one block. Words 0 to 255 are in SRAM pair 0 and 256 to 511 in pair
1, each pair two ``fakeram_256x128`` macros wide. The capture runs whatever the
valid bits are, so a gap in traffic shows in the valid bits of its words.

Software reads a capture as follows:

1. Write CAP_CTRL with the lane in bits [6:4] and the start bit set. The delay
   line fills for seven cycles, and then one word is written a cycle.
2. Write SNAP and read S_CAP, until it reads 3 (done). If S_CAP reads 0, a
   dclk reset has ended the capture and cleared its start bit, so start again
   at step 1.
3. For each word, write CAP_ADDR and, once its transfer has ended, read
   CAP_WORD0 to CAP_WORD15.
4. Write CAP_CTRL with the start bit clear before the next capture.

A fetch or a word read while the capture fills or runs returns the error bit.
After a dclk reset the top clears its start bit before it reloads, so a
finished capture is kept. The SRAM contents survive both resets. The capture
state machine is in the Larimar-DFE interface, section Capture buffer.

Test and scan
-------------

Every flip-flop is a scan flip-flop except those of the reset synchronizers,
which are bypassed to the reset ports when ``scan_mode`` is 1. In test mode a
clock mux in each level clocks the rclk domain from dclk, so shift and capture
run on one clock and no lockup latch is needed. The clock gates are integrated
clock-gating cells whose test enable is ``scan_en``. Every register that has a
reset clears synchronously, which suits ASAP7, whose scan flip-flops have no
asynchronous reset.

The mode ``shift`` holds ``scan_mode`` at 1 and leaves ``scan_en`` free. The
sign-off timing then covers both shift and capture at the 100 MHz test clock,
including the crossings that the test clock merges.

The chip's logic self-test loads all 104 chains in parallel from a pattern
generator and compacts them into a signature register (Design and
Implementation of Logic-BIST Architecture for I2C Slave VLSI ASIC Design Using
Verilog, section V, STUMPS Based Architecture). Two rules follow from it. No
unknown value may reach a chain, so the functional inputs (``fe_*``,
``smp_*`` and ``ring_in_*``), which nothing drives during the self-test, are
forced to 0 ahead of their first flip-flop, and the SRAM outputs are blocked
with their enables held off. Every load also takes as many shifts as the longest
chain, so the chains are made equal in length.

The tile has 12 chains of its own, within two flops of each other. The top has
8 chains of its own and puts k of its flops in front of each of the 96 tile
chains, so chain 8+12l+c is k top flops followed by chain c of lane l. We choose
k so that all 104 chains are within two flops of each other. The flop counts
below are estimates from the registers of the Larimar-DFE interface with
``NUM_TAPS`` = 2. They are replaced by the synthesized counts, and k is set
again from those.

========= ================================================================ ======
Level     Unit                                                             Flops
========= ================================================================ ======
Tile      T0 (samples, valid)                                              201
Tile      T1 (y as two 12-bit vectors, 200 pair bits, valid)               801
Tile      T2 (y, maps, valid)                                              501
Tile      T3, history, T4                                                  252
Tile      adaptation delays (y one cycle, pairs two cycles)                700
Tile      A1 terms, A2 sums                                                406
Tile      accumulators and delay offsets                                   192
Tile      derived registers over two cycles                                300
Tile      ring node (registers, copies, shadows, holding, frame, control)  417
Tile      total                                                            3,770
Top       feeder                                                           1,608
Top       output stage                                                     408
Top       sample delay, six cycles of 201 bits                             1,206
Top       write pipeline and capture control                               282
Top       fetch register and CAP_WORD                                      512
Top       ring root                                                        124
Top       total                                                            4,140
========= ================================================================ ======

All 104 chains share 4,140 + 8 x 3,770 = 34,300 flops, about 330 each. A tile
chain holds 3,770 / 12, which is 314 or 315 flops. So
k = (4,140 - 8 x 3,770 / 12) / 104 = 15.6. We set k to 15 or 16 chain by chain
when the chains are stitched, so that every tile chain with its top flops holds
329 or 330 flops, and each of the top's own chains holds 330. The reset
synchronizers are left out of the counts. As a check, the RTL as it stands
elaborates, before synthesis, to about 3,670 scan flops in the tile and 4,130
in the top, which gives k = 16.2 and chains of about 322 flops. Both counts
give k near 16, and the stitching takes up the difference chain by chain.

Floorplan
---------

The sizes here are estimates for the first placement, derived in section
Derived sizes and margins. The outlines are fixed from the measured cell area
at RTL freeze.

Tile floorplan
~~~~~~~~~~~~~~

The tile is about 64.5 um wide and 103.1 um tall (1:1.6, 56% utilization).
Data flows north. T0 lies along the south edge under the sample pins. T1, T2,
T3 and the history form one region in the middle, because the floating-tap loop
runs through all of them. T4 lies along the north edge under the decision pins.
The adaptation pipeline and the ring node sit in a band across the tile at the
height of the ring pins. Signals use M1 to M6, and M7 is left free for the top.

====== ====== ========================================================== =====
Edge   Layer  Ports                                                      Pins
====== ====== ========================================================== =====
South  M5     ``smp_*``, ``dclk`` (centre), ``drst_n``, ``rrst_n``,      230
              ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
North  M5     ``dec_*``                                                  51
West   M4     ``ring_in_*``, ``rclk``                                    34
East   M4     ``ring_out_*``, at the heights of ``ring_in_*``            33
====== ====== ========================================================== =====

Top floorplan
~~~~~~~~~~~~~

The top is about 650 um wide and 230 um tall. The eight tiles stand in one row,
``u_lane0`` at the west, with plain channels of at most 12 um. The feeder strip
lies south of the row and the output strip north of it, with each lane's
registers in line with its tile.

The four SRAMs stand north of the tiles near the centre, as two facing pairs
with the capture logic between their pin edges. The macro has its pins on its
west edge, so in each pair the west macro is placed MY and the east one R0. The
SRAMs are never rotated, because their pins and supply stripes are on M4 and
must cross the M5 straps of their macro grid. Decisions from the tiles below
them cross over the SRAMs on M5 to M7, which the macros leave free apart from
the grid's M5 straps. The 200
selected sample bits go from the feeder strip across the tile row on M7, which
the tiles leave free. Signals use M1 to M7, and M8 and M9 carry power only.

====== ====== ============================================================== =====
Edge   Layer  Ports                                                          Pins
====== ====== ============================================================== =====
South  M5     ``fe_*`` (lane l under ``u_lane<l>``), ``scan_in`` and         1,819
              ``scan_out`` (a lane's chains under its tile, the top's at
              the west), ``scan_mode``, ``scan_en``, ``dclk`` (southwest
              corner)
North  M5     ``fec_*`` (lane l over ``u_lane<l>``)                          408
West   M4     ``ring_in_*``, ``ring_out_*``, ``rclk``, ``drst_n``,           69
              ``rrst_n``
====== ====== ============================================================== =====

Clocks
------

dclk enters at the southwest corner, beside the PLL and about 0.6 mm from the
far tile. The top drives it along the feeder strip to the centre of the row and
then down a balanced binary tree to the eight tile clock pins, on M7 and M6
with a non-default rule of double width and spacing. The top's registers and
the SRAM clock pins hang on the same tree and are balanced to the tiles' mean
register arrival, so every port budget sees one clock latency.

The insertion budget is 300 ps from the port to a tile pin and 250 ps inside
the tile, against the specification's cap of 595 ps. Skew stays below 100 ps
across the whole hierarchy. Sign-off times each level alone, so our flat timing
script measures the skew. The tile's tree meets 250 ps only with LVT clock
cells, so the clock network keeps its Vt in the leakage-recovery ECO.

rclk is an ordinary balanced tree from the west edge to the ring root and the
eight tile ``rclk`` pins. In test mode each level clocks its rclk domain from
dclk, and both run at 100 MHz in mode ``shift``. The top's test clock mux
drives the tiles' ``rclk`` pins as well as the ring root. The tile's own mux
already selects dclk in test mode, but the tile's timing view times its ring
pins against its ``rclk`` pin, and that pin must carry a clock in mode
``shift`` for the top to time them.

Power
-----

The tile's grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps are
its supply pins. Its signal pins sit between the M5 straps. The top drops M7
straps onto the tiles' M6 pins and carries an M8 and M9 mesh, fed at bump
points on M9. The SRAMs get a macro grid of M5 straps across their M4 supply
stripes.

Static drop is limited to 3% per rail. Drops of the levels add, so the tile
takes 1% and the top 2%. The SRAMs are taken at 3 mW each, an estimate.

Timing budgets and corners
--------------------------

======= ============================== ============================
Corner  Conditions                     Use
======= ============================== ============================
SS      0.63 V, 100 C                  setup, power at the hot case
FF      0.77 V, 0 C                    hold
TT      0.70 V, 25 C                   power, leakage, static drop
======= ============================== ============================

ASAP7 has one set of extraction rules, so the corners differ in their
libraries only. The SRAMs have a typical timing view only and are derated 10%.

============================= ============== ==========
Item                          Setup          Hold
============================= ============== ==========
dclk uncertainty              30 ps          10 ps
rclk uncertainty              200 ps         200 ps
Derate on cells and nets      5%             5%
``fe_*`` input delay          330 ps         0
``fec_*`` output delay        470 ps         0
``ring_*`` delays             3.6 ns         0
Ports in mode ``shift``       40% of 10 ns   0
============================= ============== ==========

Every port budget counts from the mean clock arrival at the level's registers
(section Port budgets and the neighbours' clock latency). Every tile port is
registered. The only crossings between dclk and rclk are the channels of the
ring nodes (request, acknowledge, ready flag, holding, snapshot and fetch
registers) and the capture's busy flag (FILL or RUN), which the root takes
through a two-flop rclk synchronizer. The holding registers are read two dclk
cycles after the request is seen, so each crossing path is bounded to one dclk
period without a hold check. The reset ports reach only their synchronizers.

SLVT stays at or below 35% of the cells at every level, and the leakage-recovery
ECO raises RVT to 30% or more in the tile and in the top. The loop stages cannot
use RVT on their critical paths (section Derived sizes and margins), so the RVT
share comes from the adaptation pipeline, the ring node and the registers off
the loops in the tile, and from the feeder, capture and ring logic in the top.

Derived sizes and margins
-------------------------

Every figure in this section is an estimate until the first synthesis and
placement give measured ones.

Cell area and outline
~~~~~~~~~~~~~~~~~~~~~

The ASAP7 row is 0.27 um tall and a site 0.054 um wide (0.01458 um2). A scan
flop (SDFHx1) is 25 sites. For the rest we take six sites a cell, between a
NAND2 at four and a full adder at fourteen.

=========================================== ========================= ==========
Item                                        Basis                     Tile
=========================================== ========================= ==========
Scan flops                                  3,770 x 0.365 um2         1,374 um2
Other cells                                 21,230 x 0.0875 um2       1,857 um2
Synthesized cells with scan                                           3,231 um2
Routed cells                                15% for the clock tree,   3,716 um2
                                            hold and repair buffers
Core at 56%                                                           6,636 um2
Outline at 1:1.6                            1,194 sites x 382 rows    64.476 x 103.14 um
=========================================== ========================= ==========

We count the 56% on the routed tile, as the sign-off placement report gives
it, so the flow starts near 49% on the synthesized netlist.

The top's width is the tile row, 8 x 64.5 + 7 x 12 = 600 um, plus 25 um on each
side for the ring root, the entry of rclk and the resets, and the return path
of the ring, which gives 650 um. Its height is the stack below.

============================================ ==========
Band                                         Height
============================================ ==========
South margin with the pins                   5 um
Feeder strip                                 12 um
Tile row                                     103.1 um
Channel between the tiles and the SRAMs      10 um
SRAMs (16.72 x 84 um each, upright)          84 um
Output strip                                 10 um
North margin with the pins                   6 um
Total                                        230 um
============================================ ==========

The top's own cells, about 2,400 um2 synthesized, fill only a few percent of
the area left beside the tiles and the SRAMs. The top's outline is set by the
tiles and the macros, and its density matters only locally, in the feeder
strip and between the SRAM pin edges.

Pins
~~~~

In the ASAP7 technology LEF, M4 (horizontal) and M5 (vertical) both have a
pitch of 0.048 um. The busiest edge is the tile's south edge, with 230 pins on
64.476 um, which is 1,343 M5 tracks or 5.8 tracks a pin. Pins on every fifth
track (0.24 um) give 268 places, which leaves room for the M5 straps.

=================== ===== =========== ========== ===========
Edge                Pins  Length      Pin pitch  Tracks a pin
=================== ===== =========== ========== ===========
Tile south          230   64.5 um     0.28 um    5.8
Tile north          51    64.5 um     1.26 um    26
Tile west           34    16 um band  0.47 um    9.8
Tile east           33    16 um band  0.48 um    10
Top south, a lane   225   64.5 um     0.29 um    6.0
Top north, a lane   51    64.5 um     1.26 um    26
Top west            69    230 um      3.3 um     69
=================== ===== =========== ========== ===========

A lane's span on the top's south edge holds its 201 ``fe_*`` pins and its 24
scan pins. The top's own 16 scan pins, ``scan_mode``, ``scan_en`` and ``dclk``
sit under the west margin.

Stage delays
~~~~~~~~~~~~

T1 is the longest stage. Its path starts at a decision in the T3 register or
the history, fans out to about 100 window inputs, goes through the 64-to-1
window select, the product select (a 4-to-1 select among -3w, -w, +w and +3w by
the decision, with the negation folded into the stored multiples) and a
carry-save tree from five operands (the sample and four products) to two. The
gate delays are from the ASAP7 SS libraries at 30 ps input slew and 2 fF load,
with no wire.

============================================= ========================== ====== =======
Step                                          Gates                      LVT    SLVT
============================================= ========================== ====== =======
Clock to output                               SDFHx1                     69 ps  56 ps
Fanout of a decision                          2 x BUFx4                  72 ps  60 ps
Window select, 64 to 1                        3 x (AOI22 + NAND2)        195 ps 165 ps
Product select                                INV + AOI22 + NAND2        87 ps  73 ps
Carry-save tree, 5 to 2                       3 full adders, 2 XOR2 each 258 ps 210 ps
Setup                                         SDFHx1                     25 ps  20 ps
Sum                                                                      706 ps 584 ps
With the 5% derate and 30 ps of uncertainty                              771 ps 643 ps
Left of 941 ps for wires and skew                                        170 ps 298 ps
============================================= ========================== ====== =======

The same path in RVT comes to 990 ps with the derate and uncertainty, before
any wire, so T1 cannot use RVT on its critical path. By the same count T2
(12-bit add, compares and maps) is about 480 ps of LVT logic and T3 (five
levels of map composition and the h1 select) about 600 ps, so T3 is the next
stage to watch.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

=========================================== ============= ===============
Segment                                     Insertion     Skew
=========================================== ============= ===============
Port to the eight tile pins (top)           300 ps        30 ps between pins
Tile pin to the registers (tile)            250 ps        60 ps in a tile
Sum against the specification's caps        550 of 595 ps 90 of 100 ps
=========================================== ============= ===============

The top's registers are balanced to the tiles' mean register arrival within
the same window. The registers on port paths, at both levels, are kept within
30 ps of their level's mean, as the sign-off clocks check requires.

The top's path from the corner to each tile pin is about 570 um: 300 um along
the feeder strip and 270 um out to the outer tiles, with the inner branches
matched. With LVT BUFx12f-class buffers every 150 um (about 36 ps each at 24 fF
and 8 ps of wire with the non-default rule), the trunk takes about 180 ps and
the branching about 60 ps more, or 240 ps against 300. The tile's tree drives
about 3,800 sinks through five or six levels and a clock gate, about 250 ps in
LVT. RVT clock cells are about 28% slower, which would add about 70 ps in the
tile and break the cap. We expect the mean register arrival at SS to be about
500 ps.

Static drop
~~~~~~~~~~~

============================================= ======= =================
Level                                         Share   At 0.70 V
============================================= ======= =================
Tile, from its M6 pins to the cell rails      1%      7 mV
Top, from the bumps to the tiles' M6 pins     2%      14 mV
Sum per rail                                  3%      21 mV
============================================= ======= =================

We expect about 10 mW in a tile (1.5 W/mm2), about 6 mW in the top's logic and
12 mW in the SRAMs, or about 100 mW in all, 0.67 W/mm2 over the top. The tile's
drop is over short distances from its straps and should stay well inside 1%.
The top's share depends mainly on the bump pitch, since M9 is thin. A mesh up to
M9 fed from bumps 50 um apart on each rail is expected to stay near 1.5% at
this density, and the sign-off drop is computed from those bump points only.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's port budgets follow from the top's stages that drive and take its
ports. Each pipeline stage between a top register and a tile register is
941 - 30 = 911 ps long, and every budget counts from the mean register
arrival, which is the same at both levels. The tile's functional constraints
hold these budgets. In mode ``shift`` every port gets 40% of the 10 ns test
period instead, with no hold budget.

============================ ===== ====== ============ =========== ==============================================
Tile ports                   Dir   Clock  Setup budget Hold budget Top's part
============================ ===== ====== ============ =========== ==============================================
``smp_data``, ``smp_valid``  in    dclk   250 ps       20 ps       feeder flop and up to 30 um of wire to the pin
``dec_data``, ``dec_valid``  out   dclk   250 ps       0           up to 125 um over the SRAMs to the output strip
``scan_in``, ``scan_en``     in    dclk   250 ps       20 ps       the top's flops that lengthen each chain
``scan_out``                 out   dclk   250 ps       0           the top's scan port
``ring_*``                   both  rclk   3.6 ns       0           a hop of at most 12 um between tiles
============================ ===== ====== ============ =========== ==============================================

Each pipeline port leaves the tile 911 - 250 = 661 ps, for the test mode
gating and T0's setup behind ``smp_*`` and from T4's clock to the pin ahead
of ``dec_*``. The hold budget of 20 ps on the inputs is the feeder's
clock-to-output at FF (24 ps for SLVT with derate), rounded down, and the
outputs take no hold credit outside.

Each ring port gets the top's 3.6 ns, which leaves 4.2 ns inside the tile.
This does not by itself cover a hop between tiles: a hop has
8,000 - 200 = 7,800 ps, and 4.2 + 0.3 + 4.2 ns for the two tiles and the
channel is more. The top's sign-off and flat timing time each hop.

Port budgets and the neighbours' clock latency
----------------------------------------------

Every port budget of both levels counts from the mean clock arrival at the
level's registers, not from the clock port. The front end launches ``fe_*``
and the FEC takes ``fec_*`` with registers that must be clocked at the same
latency as ours, that is, at the top's mean register arrival, at each corner.
This is a requirement on chip integration, and the measured latency per corner
is handed over with the views.

The FEC's budget shows why. If it counted from the clock port, our output
register would launch about 500 ps (insertion) plus 70 ps (clock to output)
plus 100 ps (to the pin) after the port edge, about 670 ps. The FEC's 470 ps of
output delay leaves only 941 - 470 = 471 ps, so the port would miss by about
200 ps before uncertainty, whatever the layout. Counted from the mean arrival,
the same path takes 170 ps, and with the 470 ps and 30 ps of uncertainty it
leaves about 270 ps. On the input side, a front end clocked at the port would
launch about 500 ps before our feeder registers capture, and hold would fail by
about the insertion, less the front end's own delay.

======= =============================== ====================================
Corner  Top's mean register arrival     Status
======= =============================== ====================================
SS      about 500 ps                    estimate, to be measured
TT      to be measured
FF      to be measured
======= =============================== ====================================

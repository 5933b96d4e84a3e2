Reset mend
==========

Releases 1.1 and 1.2 lose or corrupt data when one domain is reset in
traffic, which the integration notes allow. Two faults, both in the RTL of
both levels, so both levels are laid out again from the mended RTL, with
release 1.1's STEP reset value folded into the sources. This record gives
the cause of each fault, the mend, the tests that fail before it, and the
new layouts with their sign-off.

Runs of this record:

============ =================================================================
Run          What
============ =================================================================
reset-tb-1   the new tests on the RTL of commit 535c0be (before the mend) and
             on the mended RTL, in sign-off's bench and in the simulator
reset-lane-1 the tile from the mended RTL, with ``--only slack,electrical``
reset-top-1  the top over reset-lane-1; electrical failed (section Layout)
reset-top-2  the same with the port buffers and static-net repair of commit
             4f9b676; slack and electrical passed
reset-lane-2 ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
reset-top-3  commit e0e57e9 (section First clean run)
reset-top-4  the top with M5 straps every 5.4 um (commit e6db80a), with
             ``--only slack,electrical,ir``
reset-lane-3 ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
reset-top-5  commit e6db80a (section Sign-off)
reset-lane-4 the tile with the static nets' slew repair, from global routing
             on (section View check)
reset-top-6  the top over reset-lane-4's views
reset-top-7  the same with the SRAM clock's wider reach
reset-lane-5 reset-lane-4's DEF with views written as sign-off times
reset-top-8  the top over reset-lane-5's views
reset-top-9  the same with the balance to the nearest cell, 20 ps after
             the tiles
reset-top-10 the same with the front-end inputs' hold credit after the tree
reset-top-11 the same with the hold margin after the tree at 0 in place of
             the credit (not kept)
reset-top-12 reset-top-10 again, with the same figures; the top's view failed the
             view check at one port
reset-top-13 the same with the top's static nets repaired to 64 ps
reset-lane-6 ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
reset-top-14 commit c4a16a7 beside the project (section Second sign-off)
============ =================================================================

The faults
----------

A SNAP or CAP_ADDR transfer finishes at the rclk edge where ``ack_s2`` is 1
(``finish = (state == XFER) & ack_s2`` in ``ring_control``). When ``drst_n``
falls after the dclk side has loaded its snapshot or fetch register and
raised ``ack``, it clears ``req_s1`` to ``req_s4``, and with them those two
registers. For up to two more rclk edges ``ack_s2`` still shows the
acknowledge given before the reset, so the node finishes the transfer and
loads the shadows or CAP_WORD from registers that now read 0, and drops
``req``, so the reload never repeats it. S_LEVEL0 then read 0x00, a value
that level 0 never held, and CAP_WORD0 to CAP_WORD15 read 0x0000.

``reset_sync`` cleared its stages asynchronously and drove the synchronized
reset from the last stage. The clear-to-output path reached every data and
enable pin behind it at any phase of the clock: in ``ring_control`` the
load enable of ``hold_addr`` and ``hold_data`` (which have no reset) and the
D input of ``req``, and the ring and output registers. An ``rrst_n`` inside
a flop's setup window could leave ``req`` at 1 with part of the holding
registers loaded, and the dclk side would then load a copy with a value
that no frame carried. Zero-delay simulation shows only the two clean
outcomes on either side of the window.

The mend
--------

- ``reset_sync`` is a shift register on its own clock that the raw reset
  enters at its first stage, with no asynchronous clear. The synchronized
  reset changes only at a rising edge: the registers take their reset
  values two edges after the raw reset is first sampled low in a tile and
  four at the top, and leave reset as before. An assertion in
  ``reset_sync`` fires when the synchronized reset moves other than at a
  rising edge while ``scan_mode`` is 0.
- The lanes' snapshot registers (``snap_h1``, ``snap_level``, ``snap_amp``,
  ``snap_pos``), the root's S_CAP snapshot (``snap_state``) and the capture
  fetch register (``fetch_word``) keep their values through ``drst_n``. A
  transfer acknowledged before the reset finishes with the status of one
  dclk cycle before it or with the word at its address.
- The raw resets now reach D pins, so the tile's constraints give each an
  arrival at its own clock's edge, and the reset exceptions and crossings
  give the true reason. The flow keeps the synchronizer flops, which are
  now plain flops, off the scan chains.

Tests
-----

======================= ===========================================================================
Run                     What it checks
======================= ===========================================================================
tile ``resets``         8 ``drst_n`` pulses at four dclk phases (two in each half of the clock) and
                        16 ``rrst_n`` pulses at four rclk phases, with a STEP or H1 write at the edges
                        around each: decisions stop exactly two edges after the raw reset, replies are
                        whole, and STEP and H1 read the last write that came back without the error
                        bit. Then 24 SNAPs with ``drst_n`` in rclk cycle 1 to 8 of the transfer: the
                        shadows hold a status that the lane held in one dclk cycle
top ``reset_phases``    four ``drst_n`` and four ``rrst_n`` phases: ``fec_valid`` stays 1 for exactly
                        three edges after the raw reset (the tiles clear first), and each lane's STEP
                        is a value that a frame wrote
top ``fetch_resets``    a 512-word capture, then SNAP of lane 0 and a CAP_ADDR fetch taken at one rclk
                        edge with ``drst_n`` in the following rclk cycles: the shadows hold a status
                        that lane 0 held and CAP_WORD0 to 15 the recorded word. Sign-off's bench runs
                        round 0 (odd cycles 1 to 7); ``make fetch-bench`` runs rounds 1 to 3 (the even
                        cycles, and both at other dclk edges and phases) in the simulator
======================= ===========================================================================

Every run also compares each port with the reference model in every cycle.
On the RTL before the mend each new test failed (reset-tb-1), first on the
new assertion latency, which the models follow:

::

  [4523000] ERROR resets: dec_valid is 0, the model gives 1
  1159.312 ns: drst_n 0.117 ns after a dclk edge for 4 cycles: fec_valid is 00000000 1 edges after the reset fell
  1963.867 ns: fec_valid: RTL 00000000, model 11111111

With the model comparison taken out of a scratch copy of the benches, the
tests' own checks caught both faults:

::

  drst_n in rclk cycle 3 after SNAP, 3 dclk edges and 0.589 ns on, for 6 cycles: the shadows read '{'h0, ...}, a status that the lane never held
  ...rclk cycle 2...: capture word 321 reads 0000..., expected 0e3915da...

On the mended RTL with only ``reset_sync`` put back to its asynchronous
clear, the tile's ``resets`` run stops on the assertion
(``Assertion failed in dfe_lane_tb.dut.u_dclk_reset.steady_while_high``);
a scratch testbench of the synchronizer alone, with the raw reset falling
at seven phases of the period, fired it 16 times on the old body and never
on the new. ``make fetch-bench-fails`` runs rounds 1 to 3 on a capture
buffer whose fetch register clears in reset, and they fail on a fetched
word. On the mended RTL every run of both benches passes (tile 16 of 16
items, 3.4 s; top 16 of 16, 10.7 s of simulation).

Each level now has twelve bench runs, sign-off's limit: the tile's snapshot
trials run inside ``resets``, and the top's ``fetch_resets`` rounds 1 to 3
run outside sign-off. The STEP run folded in from release 1.1's patch
compared frames with the raw ``rrst_n``; it now counts a frame as lost from
two edges after it, as ``resets`` does.

Layout
------

Both levels are laid out from the RTL with the release flow. The tile's
outline follows its cell area, which fell with the snapshot registers'
reset logic (3,368.0 against 3,384.1 um2 of scan cells), so the core is
64.746 x 103.680 um (release: 64.908 x 103.950 um).

The first top (reset-top-1) failed sign-off's electrical check: 13 pins at
0.381 ns against the 0.32 ns slew limit at SS, all behind an INVx1 that
inverts ``scan_mode`` and drove nine rebuffers, and the ICG of lane 0's
feeder with its SE straight on the ``scan_en`` port. Case analysis holds
``scan_mode`` in both modes, so no path is timed through that net and no
repair saw its slew (the router reads 0 there, 410 ps once the case
analysis is lifted). The setup repair after placement had split the net
with an INVx2 and the sizing at the clock tree shrank it for area.
``buffer_ports`` skips inputs under case analysis, and the repairs had
left the ICG on the port net. After the global-route stage's repairs, the
flow now gives each input held by case analysis a port buffer and repairs
the limits of the untimed nets with the case analysis lifted, holding
every timed net (``flow/dfe_top/global_route_figures.tcl``). It put in two
port buffers and one more buffer, and resized the inverter to INVx8.

================================ ============ ============
Figure (quick sign-off)          reset-top-1  reset-top-2
================================ ============ ============
Setup at SS, hold at FF          +142.1, +8.7 +134.3, +9.4
Slew at SS, worst                0.381 ns     0.229 ns
Electrical                       FAIL         PASS
Placed cells (flow)              27,891       27,902
================================ ============ ============

The setup loss is on the same path, from ``u_dclk_reset.stage[3]`` to lane
0's feeder registers, which touches none of the changed cells; the new
route of the reset tree cost it 6.7 ps.

First clean run
---------------

The clean run of commit e0e57e9 (reset-lane-2, reset-top-3) gave the same
layouts as reset-lane-1 and reset-top-2, byte for byte in their DEFs.
``dfe_lane`` passed sign-off (26 checks: setup +28.8 ps, hold +16.9 ps,
power 15.57 mW). Three steps failed:

- ``dfe_top``: 26 checks passed, two failed. Every gatesim run stopped at
  time 0 on ``steady_while_low`` inside the tiles, where the top's netlist
  simulation settles from its random start and the first clock event has
  no sample before it. The edge assertions now start after 20 time units
  (commit 33ef14f); the synthesized netlists are unchanged, and gatesim on
  the same layout then passed 24 of 24 items. Static drop on VSS was 2.12%
  against the 2% limit, 14.8 mV at a clock leaf buffer in the feeder strip.
  The drop peaked in that one row, with its minima under the M5 straps
  10.8 um apart, so the M1 and M2 rails between the straps carried it.
- ``make routed-checks``: the layout check's chain tracing followed only
  BUF, INV and HB cells, and stopped at a CKINVDCx20 that the setup repair
  had put into a scan chain (chain 1 after 107 flops, 155 flops on no
  chain), while the scan shift simulation of the same netlist passed. It
  now follows CKINV cells too (commit 5a5d8a2), and the same tile passes
  all 27 items. The step stopped there, so the view check did not run.

With the M5 straps that feed the rails every 5.4 um over the top's rows
(commit e6db80a; M6 and M7 stay at 10.8 um), the quick run of sign-off's
slack, electrical and drop checks on the new top (reset-top-4) passed with
VSS at 0.94%; that run has no bench activity, and the whole sign-off of the
same layout in the second clean run reads VSS 1.25%.

================================ ============ ============
Figure (whole sign-off)          reset-top-3  reset-top-5
================================ ============ ============
Static drop VSS, VDD             2.12%, 1.65% 1.25%, 1.32%
Setup at SS, hold at FF          +134.3, +9.4 +130.9, +8.4
Placed cells                     27,902       27,566
================================ ============ ============

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit e6db80a
with an empty ``build/`` (reset-lane-3, reset-top-5) ran from 06:16 to
07:01, 45 minutes, beside release 1.2's last release run until 06:26; the
machine's memory in use peaked at 30.2 GB. The tile's DEF is reset-lane-1's
byte for byte, and the top's is reset-top-4's. The clone stood under
``/var/cache``, where the sign-off command finds no lock beside the project,
so each level's lock check read not applicable; ``signoff lock`` and
``signoff run --only lock`` on both levels from a clone of commit 04a8aa4
beside the project passed.

============ ============ ============= ============================================================
Level        Verdict      Checks passed Figures
============ ============ ============= ============================================================
``dfe_lane`` SIGNOFF PASS 26            setup +28.8 ps, hold +16.9 ps, power 15.57 mW, drop 0.44%
``dfe_top``  SIGNOFF PASS 28            setup +130.9 ps, hold +8.4 ps, power 164.42 mW, drop 1.32%
============ ============ ============= ============================================================

Both levels' mutants: 29 of 30 drawn and 20 of 20 (tile) or 19 of 20 (top)
control mutants caught. The survivors are the tile's 19
(``u_rclk_reset.scan_mode_n`` stuck at 1 at the bypass, which shows only
with ``rrst_n`` low in test mode) and the top's 30 and 97, which survive in
every release; no test was added for them.

The own checks passed with their bad cases: the specification's checks
(``step-settle``, ``ring-bench``, ``fetch-bench``), the layout check (27
items), scan shift through every chain (12 of 262 and 263 flops in the
tile, 104 of 281 and 282 at the top), the four-state reset check, the Vt
mix, and flat timing: setup +19.4 ps at SS, hold +9.6 ps at FF (shift +10.1
ps), dclk insertion 490.7 to 561.3 ps at SS, skew 70.6 ps; the raw reset
``drst_n`` reaches the last tile's synchronizer with +167.9 ps. The
hand-off gathered 30 files (469.0 MB). Outside the clean run, ``make
equivalence`` proved the same placed tile equal to the RTL.

The view check failed. The top's views lie within the bounds, but the
tile's functional view at SS reads up to +9.3 ps more setup slack than flat
timing at 30 ring ports (``u_lane4/ring_in_data[7]``: view 6,295.93 ps,
flat 6,286.65 ps), against a bound of +6 ps; release 1.1's tile views were
at most +1.9 ps. These are hops between tiles with 6.3 ns of slack, which
flat timing times and passes. ``make view-check-fails`` did not run, since
the step stopped at the failure.

A path report of that hop in both sessions (run beside, on the same build)
puts the difference on the receiving tile. Both read the same arrival at
``u_lane4/ring_in_data[7]`` (997.15 and 997.69 ps), with a slew of 33.9 ps.
Flat timing then needs 818.5 ps through the input buffer, five hold buffers
and the H1 register's input logic, plus 19.6 ps of setup, less 109.4 ps of
capture clock inside the tile: 728.7 ps, where the view's setup arc gives
720.0 ps. The view constraints drive no input (no driving cell, so that the
model counts none), so the arc may have been taken at a sharp input slope;
the input buffer alone is slower by about that much at 33.9 ps. That guess
was wrong: the view's tables do follow the input slope, and section View
check gives the cause found later.

Not run in that clean run (the later sections cover the first two):
``signoff run --release`` on both levels; the new tests with two or
three floating taps; the top's ``fetch_resets`` rounds 1 to 3 inside
sign-off's bench (they run in the simulator). The S_CAP snapshot that
``drst_n`` no longer clears is not checked at the ports, since S_CAP reads 0
both before and after such a reset in these tests.

View check
----------

Two causes put the tile's views outside the view check's bounds, one after
the other; both lay in how the tile's view and flat timing see the same
gates, not in the tile's timing.

**Slew of the static nets.** Flat timing takes each pin's worst slew over
all of its arcs. On the worst hop (``u_lane3`` to ``u_lane4``,
``ring_in_data[7]``) the receiving tile's path runs through a NAND2 whose
other input comes from ``scan_mode`` (the gate that holds the ring inputs in
test mode). No mode times the nets behind ``scan_mode``, so no repair had
seen their slew: that input had 196 ps at SS in flat timing (within the 320
ps limit), which sta also gave the NAND2's output (98.7 ps against 62.6 ps
in the tile alone), and the OR2 after it took 9.2 ps more. The tile's view
is written with ``scan_mode`` held, so those nets carry no slew there. After
global routing the tile's flow now gives ``scan_mode`` its port buffer and
repairs the nets that no mode times with the case analysis lifted, as the
top's flow already did, to 64 ps (``TILE_STATIC_SLEW_MARGIN`` 80 of the 320
ps limit), about the data paths' slew at the gates that they share: five
buffers and five resized cells (reset-lane-4). The view's most optimistic
port then read +0.7 ps.

**Inputs that share a net.** The same check (reset-top-6) then found the
view 22.6 ps pessimistic at 15 ring ports, beyond the -20 ps bound. On the
worst (``u_lane3/ring_out_data[26]``) the receiving tile's setup arc read
1,535.1 ps in the view and 1,512.6 ps in flat timing. Stage by stage, an
OA332x1 whose A1 and B1 share a net took 97.4 ps in the tile alone and 78.0
ps in flat timing: the layout tool's delay calculation adds a term for
inputs that switch together (15.9 ps there), which sign-off and flat timing
do not. Both levels' ``views.tcl`` now source a tool hook that times such
inputs one by one (reset-lane-5); the arc fell to 1,495.8 ps at zero slew
and matches flat timing.

With both, every port of the tile's views lies within the bounds in both
modes and corners: at most +1.9 ps optimistic (FF, ``u_lane0/ring_in_data[26]``)
and -1.9 ps pessimistic (SS). The tile's layout is reset-lane-4's, and its
whole sign-off passed (SIGNOFF PASS, 28 checks; setup +28.0 ps, hold +16.8
ps, 15.58 mW).

The top's view, written the same way over the new layout (reset-top-12),
then read +6.6 ps at ``ring_in_data[19]`` (bound +6), by the same first
cause at the top: an AOI21 on that input's path has an input held at 1 with
165 ps of slew in flat timing, which slowed the AND5 after it by 6.7 ps.
The top's flow had repaired its static nets to the 320 ps limit; it now
repairs them to 64 ps as the tile's does (reset-top-13).

The top over the new views
--------------------------

Every top laid out over the new tile views had 1,200 to 2,200 more hold
buffers than reset-top-5 (8,379), though the tile's LEF and the top's
netlist were the same. Read from the layouts:

- The SRAM pairs' clock is taken from the register tree's net nearest the
  target, within 80 um. In reset-top-6 every net within reach was a late
  leaf net, and the SRAMs were clocked 68 ps after the target. The reach
  now grows in steps of 80 um up to 320 um until a net comes within 15 ps
  (``TOP_SRAM_CLOCK_TOLERANCE``): 20 and 34 ps after it, and 946 fewer hold
  buffers (reset-top-7).
- The balance added delay cells while the top's registers were more than
  10 ps ahead of the target, 25 ps after the tiles' mean. From the estimate
  after the tree to the routed layout the top's registers moved 21.1 ps
  (reset-top-5) and 18.5 ps (reset-top-8) earlier against the tiles'. In
  reset-top-8 a fourth 24 ps cell left them 17.9 ps after the tiles' in the
  routed top, and each hold path into the top's registers from the ports
  and from the tiles' outputs was padded for it. The balance now aims 20 ps
  after the tiles' mean and adds a cell only while it brings the registers
  nearer (more than half a cell early): three cells, 7.5 ps ahead of the
  tiles' in the routed top, and 317 fewer hold buffers (reset-top-9).
- Most hold buffers pad the front-end inputs into the feeder registers
  (5,085 of 10,036 in reset-top-9, for 1,616 inputs). Their hold rests on
  each feeder register's clock against the ports' reference register, which
  the tree's gated branches spread by some 50 ps (at FF, lane 3's feeder
  registers 55 ps after the reference in lane 6's feeder), and 931 of them
  ended 40 to 60 ps over hold at FF where the repair after detailed routing
  keeps 10 ps. The hold repair after the tree now takes these inputs'
  minimum delay 40 ps higher (``TOP_FRONT_END_HOLD_CREDIT``), so that they
  are padded there only where they miss by more, and otherwise on the
  global routes and the extracted wires: 334 ended 40 to 60 ps over, and
  the top had 421 fewer cells (reset-top-10). Lowering the hold margin of
  that repair to 0 for every path instead gave 29,625 cells (reset-top-11)
  and was not kept.

================================ ============ ============ ============ ============ ============ ============ ============
Figure (flow)                    reset-top-5  reset-top-6  reset-top-7  reset-top-8  reset-top-9  reset-top-10 reset-top-13
================================ ============ ============ ============ ============ ============ ============ ============
Hold buffers                     8,379        10,504       9,558        10,353       10,036       9,641        9,894
Cells                            27,558       29,735       29,289       29,457       29,143       28,722       29,013
Top's registers vs tiles' (SS)   -1.6 ps      \-           \-           +17.9 ps     -7.5 ps      0.0 ps       -1.7 ps
================================ ============ ============ ============ ============ ============ ============ ============

The last column is the top with its static nets repaired to 64 ps (section
View check), whose hold buffers moved by 253 from reset-top-10's with no
other change of the flow: the count moves with small changes of the
layout, and none of the fixes above removes that.

The cells that the specification estimates for the top (14,000) are the
synthesized ones, 11,878. The placed count stands above the 28,000 that the
limits file plans only through the hold buffers; sign-off's size check
bounds the synthesized cells (11,869 without buffers and ties, at most
42,000). The extra hold buffers cost power against reset-top-5's layout
(165.27 against 164.42 mW in sign-off).

Tests added
-----------

- The tile's ``resets`` run ends in test mode: the ring node on dclk
  through the test clock mux, its inputs held, and ``rrst_n`` low across
  one rising edge at four phases, after which the ring output must read 0
  (between those edges it carries the response bit of the held input, a
  read of address 0). This catches the tile's mutant 19, the bypass's
  ``scan_mode_n`` stuck at 1, with which the synchronized reset would follow
  the stages for two edges: sign-off's mutants on the tile now catch 30 of
  30 drawn and 20 of 20 control mutants.
- ``make taps-bench`` runs the tile's ``resets``, the top's
  ``reset_phases`` and the four rounds of ``fetch_resets`` on a copy of
  the package with three floating taps, in the simulator. With three taps
  the top's two halves of ``reset_phases`` don't fit one run's 7.4 us (the
  watchdog stopped the run after its last phase), so the run now takes
  ``+round=1`` and ``+round=2`` for the dclk and the rclk half; round 0,
  which sign-off's bench runs, keeps both. ``make taps-bench-fails`` runs
  the same on the capture buffer of ``fetch-bench-fails`` and fails on a
  fetched word.

The top's mutants 30 and 97 still survive. Neither is reached by any port
sequence, by reading of the RTL (no tool proved it):

- 30 inverts bit 5 of ``u_lane3``'s tap amplitude accumulator's reset
  value, a fraction bit. Every reset of the dclk domain is followed by the
  reload, which writes TAP0_AMP and so loads the accumulator whole with the
  forced value and a zero fraction before the lane runs (decisions and
  updates wait for READY). The mutated reset value never reaches an update.
- 97 lets every transfer to the root start an SRAM read, not only a
  CAP_ADDR transfer. The read is taken only outside FILL and RUN, and its
  word is kept only when the next cycle's load is a CAP_ADDR transfer, whose
  own read in the cycle before sets the same state. The extra reads change
  the SRAMs' pins while idle and two registers that nothing reads before
  the next CAP_ADDR transfer sets them again.

Sign-off's prover starts from zeros with the tile instances cut out, and
leaves both undecided.

The S_CAP snapshot that ``drst_n`` no longer clears is not seen at the
ports either: the cleared hold register read 0, and S_CAP reads 0 after any
dclk reset, since the capture state restarts at IDLE.

Second sign-off
---------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
c4a16a7 beside the project, with an empty ``build/`` (reset-lane-6,
reset-top-14), ran from 09:59 to 10:56, 57 minutes, and every step passed;
the machine's memory in use peaked at 27.5 GB, with runs outside it on the
machine. The tile's DEF is reset-lane-4's and the top's reset-top-13's,
byte for byte. The clone stood beside the project, so both levels compared
the lock.

============ ============ ============= ============================================================
Level        Verdict      Checks passed Figures
============ ============ ============= ============================================================
``dfe_lane`` SIGNOFF PASS 27            setup +28.0 ps, hold +16.8 ps, power 15.58 mW, drop 0.44%
``dfe_top``  SIGNOFF PASS 29            setup +125.7 ps, hold +13.2 ps, power 165.27 mW, drop 1.40%
============ ============ ============= ============================================================

Mutants: the tile's 30 of 30 drawn and 20 of 20 control mutants, the top's
29 of 30 and 19 of 20 (survivors 30 and 97, section Tests added). Coverage:
98.4% of lines and 96.8% of branches in the tile, 98.6% and 97.8% at the
top.

The own checks passed with their bad cases: the specification's checks
(``step-settle``, ``ring-bench``, ``fetch-bench``, ``taps-bench``), the
layout check (27 items), scan shift through every chain (12 of 262 and 263
flops in the tile, 104 of 281 and 282 at the top), the four-state reset
check, the Vt mix (tile RVT 63.4%, SLVT 9.8%; top with its tiles 67.2% and
8.8%), flat timing (setup +18.5 ps at SS, hold +15.1 ps at FF, shift
+700.9 and +15.1 ps; dclk insertion 517.5 to 573.7 ps at SS, skew 56.2 ps)
and the view check (section View check), and the hand-off gathered 30
files (477.6 MB). Outside the clean run, on the same layouts, flat timing
gives the raw reset ``drst_n`` +206.4 ps at SS to the last tile's
synchronizer.

Release bars
------------

``signoff run --release`` then ran on the clean run's build, from the same
clone beside the project, one level at a time (10:56 to 11:37). Both
passed, with the lock and the figures of ``runs/signoff.csv`` compared.
Excerpts of the two reports:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        30 of 30 items passed, 113 s
  PASS  drc          3 of 3 items passed, 368 s
  PASS  ir           2 of 2 items passed, 390 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 101 s
  PASS  mutants      2 of 2 items passed, 1297 s
  PASS  drc          3 of 3 items passed, 1507 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Commit c4a16a7 thus passes the release bars. It is given no release number
here.

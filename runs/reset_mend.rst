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
the input buffer alone is slower by about that much at 33.9 ps. This was not
confirmed, and the cause stays open.

Not run: ``signoff run --release`` on both levels; the new tests with two or
three floating taps; the top's ``fetch_resets`` rounds 1 to 3 inside
sign-off's bench (they run in the simulator). The S_CAP snapshot that
``drst_n`` no longer clears is not checked at the ports, since S_CAP reads 0
both before and after such a reset in these tests.

Larimar-DFE release notes
=========================

After release 1.2: commit c4a16a7, not numbered
-----------------------------------------------

Commit c4a16a7 mends two faults of releases 1.1 and 1.2 at a reset of one
domain in traffic (run record Reset mend):

- A SNAP or CAP_ADDR transfer acknowledged before a ``drst_n`` finished
  from the stale acknowledge after the reset, with the shadows or CAP_WORD
  loaded from registers that the reset had cleared: zeros without an error
  bit. The snapshot and fetch registers now keep their values through
  ``drst_n``.
- Each reset synchronizer cleared its stages asynchronously, so the
  assertion of the synchronized reset reached data and enable pins at any
  phase of their clock. The raw reset now enters the first stage only, and
  the synchronized reset changes only at a rising edge, two edges after the
  raw reset is first sampled low in a tile and four at the top. An
  assertion in ``reset_sync`` checks it in every simulation.

Both levels are laid out again from the RTL, with release 1.1's STEP reset
value folded into the sources, so ``make signoff`` builds and signs off
``dfe_lane`` and ``dfe_top`` alone. The ECOs of releases 1.0 to 1.2 are not
applied; their scripts and configurations run at commit d826771. The flows
changed for causes read from the layouts (run record Reset mend): both
levels give ``scan_mode`` a port buffer and repair the nets that only it
drives to 64 ps of slew; the timing views are written with the inputs of a
gate that share a net timed one by one, as sign-off times them; the top's
M5 straps stand 5.4 um apart over its rows; the top's clock tree seeks the
SRAMs' clock net farther when none near fits, balances its registers to the
nearest delay cell, and pads the front-end inputs' hold after the tree only
where they miss by more than 40 ps. The layout check follows scan chains
through CKINVDC inverters.

It adds the tests of both faults: the tile's ``resets`` run with raw resets
between edges at four phases, SNAPs across ``drst_n``, and single-edge
``rrst_n`` pulses in test mode; the top's ``reset_phases`` and
``fetch_resets`` runs, with rounds 1 to 3 of the latter in ``make
fetch-bench``; and ``make taps-bench``, the reset runs of both levels with
three floating taps, each with its bad case.

What was run: one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit c4a16a7 beside the project with an empty build (57
minutes). ``dfe_lane`` and ``dfe_top`` ended in SIGNOFF PASS (27 and 29
checks with the lock; setup +28.0 and +125.7 ps, hold +16.8 and +13.2 ps,
power 15.58 and 165.27 mW), every own check passed with its bad case, the
view check among them, and the hand-off gathered 30 files.
``signoff run --release`` on that build, from the same clone, then passed
on both levels (28 and 30 checks, with the lock). Commit c4a16a7 thus
passes the release bars; it carries no release number.

Weaknesses of the head:

- The leakage recovery and the hold padding recovery of releases 1.0 to 1.2
  are not applied, so the block's power at TT is 165.27 mW (release 1.2:
  160.85 mW) and the tile's RVT share 63.4% (78.3%).
- The top's hold buffers moved between 9,558 and 10,526 over the new tile
  views as the top's flow changed in small ways (8,379 before them), and
  with them its cells and power.
- Mutants that survive: the top's 30 and 97, which by reading of the RTL no
  port sequence shows; no tool proved it.
- Sign-off's bench runs round 0 of the top's ``fetch_resets``; rounds 1 to
  3, and the reset runs with three taps, run in the simulator only. The
  S_CAP snapshot that ``drst_n`` no longer clears can't be told apart at
  the ports from a cleared one.
- The edge assertions in ``reset_sync`` start after 20 time units, so a
  reset that changes in the first 20 ns of a simulation is not checked.

Release 1.2
-----------

Release 1.2 is commit d826771. It is a power and area ECO on release 1.1's
top: it removes 2,760 of the top's 8,286 hold buffers that sign-off's
timing shows to be unneeded, joins their nets and routes only those, and
keeps every other cell, place and wire, the clock tree, the pins and the
die (run record Hold padding recovery). The tile is release 1.1's. The
cause of the padding is the flow's repair after detailed routing, which
padded ends that already met its margin; the router's timing reads those
paths within a few ps of sign-off, not 20 to 30 ps tighter as the release
1.1 records supposed. The flow stays as released, so releases 1.0 and 1.1
still rebuild byte for byte at that commit.

It adds:

- ``make recovery-top``, the scripted ECO (``eco/recovery``): sign-off's
  extraction and timing of the start, the choice of removals, routed
  attempts that give back what the routed result refuses, the GDS, leakage,
  changed layers, cell classes and the top's views.
- ``make recovery-cause``, the replays of the flow's repair that show the
  cause, and ``make recovery-agreement``, the ECO's timing against
  sign-off's on every endpoint that repair padded.
- ``make recovery-tile-padding``, the tile's unneeded hold buffers,
  measured without changing the tile.
- The sign-off configuration ``dfe_top_recovery``, ``make
  recovery-checks`` with the own checks on the 1.2 top, the hand-off of
  design ``recovery``, and a ``make signoff`` with seven configurations.

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
d826771 with an empty build passed every step, in 172 minutes: all seven
configurations with SIGNOFF PASS and the figures of ``runs/signoff.csv``
(``dfe_top_recovery``: setup +52.4 ps, hold +5.5 ps, cell area 3,620.0 um2,
power 160.85 mW, leakage 0.5322 mW), every own check with its bad case, and
the hand-off of the four designs (120 files). ``signoff run --release`` on
that build then passed on ``dfe_lane_step`` and ``dfe_top_recovery``, from
a clone beside the project so that the lock was compared (29 and 31
checks). Run record Clean sign-off of
release 1.2.

Weaknesses of 1.2:

- Flat timing reads the ring inputs 40 to 57 ps tighter than the top's own
  timing, so the ECO cannot judge them and keeps all 322 hold buffers on
  their paths; the least flat hold stays at the ring inputs, +2.9 ps at
  ``ring_in_valid`` against release 1.1's +3.0 ps, moved by its
  neighbours' new wires (a miss in ``signoff/pending``).
- The choice counts a removed buffer's wires but not the lighter load of
  the cell before it, which the routed attempts then find (127 removals
  given back in rec-top-3).
- An endpoint that no removal feeds may lose up to 0.5 ps to its
  neighbours' new wires, never below its mode's least hold in the start.
- The tile keeps its padding: 959 of its 2,621 hold buffers look unneeded
  by the same choice, unrouted and alone (not in flat timing).
- The layout check (``scripts/check_layout.py``) fails at the top on five
  items in every release, for targets that it does not hold for the top;
  the recovered top gives the same items as release 1.1's.
- Releases 1.1 and 1.2 lose or corrupt data at a reset of one domain in
  traffic: a SNAP or CAP_ADDR fetch met by ``drst_n`` can return zeros
  without an error bit, and each synchronized reset reaches data and
  enable pins at any phase of its clock. Both are mended after release 1.2
  (run record Reset mend).

Release 1.1
-----------

Release 1.1 is commit 333ea53. It changes the reset value of STEP from 0xA888 to 0x9576, with
which a floating tap placed at its reflection settles on every line that
was measured
(Larimar-DFE specification, section Adaptation). It is a functional ECO on
release 1.0's layouts: the tile after its leakage recovery gets new cones
for the 24 registers whose reset value changes (12 bits of the rclk register
``u_node.u_step.value`` and of its dclk copy), placed beside them and routed
with every other wire kept, and the top's layout is unchanged. Release 1.0
stays exactly buildable: the RTL, model and bench changes are patches in
``eco/step`` that make applies to a copy.

It adds:

- ``make step-source``, the patched copy, with bench runs that never write
  STEP and STEP reads across each reset (run record Function of the STEP
  reset value ECO).
- ``make step-eco-lane``, the scripted patch on the routed tile, with its
  comparison against the released tile (run record Functional ECO of the
  STEP reset value).
- ``make step-lane step-top``, the tile's new GDS and views and the top's
  merged GDS, and ``make step-checks`` with the own checks on both.
- The sign-off configurations ``dfe_lane_step`` and ``dfe_top_step``, and a
  ``make signoff`` that runs all six configurations side by side.

It also adds the slew repair of the new cones' nets (``STEP_SLEW_MARGIN``),
which brought the tile's new views within the view check.

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
333ea53 with an empty build passed every step, in 174 minutes: release
1.0's four configurations with release 1.0's figures, ``dfe_lane_step``
and ``dfe_top_step`` with SIGNOFF PASS (28 and 30 checks), and every own
check with its bad case. ``signoff run --release`` on that build then passed
on all six configurations (28, 30, 29, 31, 29 and 31 checks for
``dfe_lane``, ``dfe_top``, ``dfe_lane_eco``, ``dfe_top_eco``,
``dfe_lane_step`` and ``dfe_top_step``). Run record Clean sign-off of
release 1.1.

Release 1.1's tile is the patched tile under ``build/step/dfe_lane``, as
``make step-lane`` leaves it (``final.gds``, ``final.def``, ``final.v``,
``final.spef`` and ``views/`` with Liberty at SS, TT and FF for both modes,
the abstract LEF and the view constraints), and the top over it is under
``build/step/dfe_top``, as ``make step-top`` leaves it (the merged GDS, and
``views/`` with the top's Liberty at SS, TT and FF for both modes over the
patched tile's views). The top's own layout and netlist are release 1.0's
ECO top's. From commit afb0bad, ``make handoff`` copies both under
``build/handoff/LEVEL/step`` with the netlists with supply pins, the
parasitics and the constraints, as for the other designs (Larimar-DFE
integration, section Views and how to rebuild them).

Weaknesses of 1.1:

- The equivalence tool of the flow gave no verdict on the patched tile
  (three jobs, each inconclusive), where it proves the released tile. The
  proof rests on sign-off's equiv and rtl checks, which passed.
- The patch copies whole cones, 142 cells with 7 slew and 19 hold buffers
  for 24 registers, where a cut at existing signals would need far fewer. The cut
  that random signatures gave was wrong, since a decoded write is too rare
  for random patterns; a cut needs a proof of each shared signal.
- The patch's slew and hold repairs work on placement estimates (hold with
  a 30 ps margin), and sign-off judged the result.
- At commit 333ea53, ``make handoff`` gathers release 1.0's closed and ECO
  designs only, with their manifest, and release 1.1's files stay where the
  ECO's make targets leave them. Commit afb0bad adds them to the hand-off
  as design ``step`` and runs the hand-off after the STEP top's views
  exist; that hand-off ran on the clean run's build (90 files), and has not
  run in a clean ``make signoff``.
- With one top sign-off at a time, ``make signoff`` takes about 174
  minutes, and its memory in use peaked at 37.1 GB of the machine's 47.
- The router's timing, which writes the tile's views, takes a net that a
  mode holds constant as having no slew; flat timing (sta) counts that slew
  into every gate the net feeds. The patch's nets are now repaired for slew
  so that the view check passes (at most +1.9 ps on the tile), but an old
  net held by the mode keeps its slew (236 ps at SS on one that three new
  cells share), and the views leave it out.
- The patch's cones take the raw reset ``drst_n`` through the test-mode
  bypass, as synthesis built them, so the raw reset now also reaches the new
  gates; flat timing reads +132.3 ps there (release 1.0's ECO +149.1 ps).
- The three mutants that survive in release 1.0 survive on the patched copy
  too (tile 92, top 30 and 97).
- The top bench's noisy line reports the symbol error rate without judging
  it. Its first run failed that rate on one lane (1.5e-3 against 1e-3), with
  every tap settled, because that lane's untracked second reflection and the
  noise exceed the eye (run record Function of the STEP reset value ECO).

Release 1.0
-----------

Release 1.0 is commit 8ea61f8: the design of commit c55ced4 and the
sign-off figures that its clean ``make signoff`` recorded. Every step of
that run passed, with SIGNOFF PASS on all four configurations, and
``signoff run --release`` on its build then passed on each of them with
nothing open (28, 30, 29 and 31 checks passed for ``dfe_lane``,
``dfe_top``, ``dfe_lane_eco`` and ``dfe_top_eco``).

Release 1.0 is the eight-lane floating-tap PAM4 decision-feedback equalizer,
hardened on ASAP7 at 1.0625 GHz as the block ``dfe_top`` (645.840 x 235.440
um) with eight placements of the lane tile ``dfe_lane`` (67.068 x 106.110 um)
and four 256x128 SRAMs. It holds:

- The RTL with ``NUM_TAPS`` = 1 (one floating tap a lane), frozen as recorded
  in the run record RTL freeze, with its reference models and testbenches.
- The closed design of both levels: the flow from the RTL to GDS, with the
  constraints of modes ``func`` and ``shift``, scan stitching in 12 chains a
  tile and 104 at the top, the power grid and the top's clock tree.
- The leakage-recovery ECO of both levels, a Vt swap on the closed routed
  databases (``make eco-lane``, ``make eco-top``).
- The hand-off views of both designs (``make handoff``): merged GDS, LEF,
  Liberty at SS, TT and FF for both modes, netlists with and without supply
  pins, SPEF and SDC, with a manifest. The integration note is Larimar-DFE
  integration.
- Four sign-off configurations, ``dfe_lane``, ``dfe_top``, ``dfe_lane_eco``
  and ``dfe_top_eco``, and the project's own checks (flat timing, dclk
  insertion and skew, scan shift, four-state reset, Vt mix, layout check,
  timing views against flat timing).

Everything is rebuilt by ``make signoff`` from a clean checkout. The figures
of the release come from that run at commit c55ced4 (run record Clean
sign-off of both levels).

Known weaknesses
----------------

- The reset value of STEP (0xA888) lets no floating tap settle on any line
  that we measured. Software must write STEP before it relies on the
  floating taps, for example 0x9576 on a line like the top testbench's
  (Larimar-DFE specification, section Adaptation). The largest amplitude
  step that settled on every such line was 6, or 5 with the reset value's
  other steps (run record Amplitude step of the floating taps). A new reset
  value is a functional change for a later release.
- Three drawn mutants survive, and each stays listed. In the tile, mutant
  92 loads the dclk snapshot register on every ring transfer instead of on
  SNAP only. The shadows take that register only as a SNAP finishes, and
  every SNAP loads it afresh, so we found no input sequence that shows it.
  In the top, mutant 30 changes bit 5 of an amplitude accumulator's reset
  value, below the bits of the weight, and the reload that must end before a
  lane adapts overwrites the whole accumulator. Mutant 97 starts an SRAM read
  and loads the pair select on every ring transfer, not only on CAP_ADDR,
  and the fetch register loads only after a CAP_ADDR transfer's own read.
- Hold margins at the top are small: +5.0 ps in sign-off (a scan hop in
  shift mode at FF) and +3.0 ps in flat timing of the hierarchy
  (``ring_in_valid`` at FF, against rclk's 200 ps of hold uncertainty). Flat timing of a tile copy
  inside the top can read hold a few ps worse than the tile's own sign-off.
- The top keeps 8,286 hold buffers, 3,728 of them
  on the front-end inputs, where the input budget's hold bound of 0 counts
  from the registers' mean arrival with 5% derates over about 550 ps of
  clock (run record Hold padding by cause). The router's extraction reads
  hold on these paths 20 to 30 ps tighter than sign-off does, and we have
  not found why.
- Each level's constraints give its raw resets the whole 941 ps from its
  own pins, so the path from ``drst_n`` at the block's port to a tile's
  synchronizer is bounded by flat timing alone. The first clean run's ECO
  broke it (-48.9 ps) while both ECO sign-offs passed, and the top's ECO now
  keeps the cells ahead of the tiles' reset pins (run record Clean sign-off
  of both levels). A budget for the tiles' reset pins in the tile's
  constraints would let each level's sign-off see its share.
- The top's ECO leaves 2.4 ps of minimum-period margin at the tiles: the
  tile ECO's view gives ``dclk`` a minimum period of 938.6 ps against the
  941 ps clock, where the closed tile's view gives 925.4 ps (run record
  Leakage-recovery ECO on the tile and the top). Any later change of the
  tile must keep that figure under the period.
- Setup inside a tile reads worse in flat timing than in the tile's own
  sign-off: +16.4 against +24.5 ps on the closed design and +6.0 ps
  against +19.7 ps on the ECO.
- The Liberty models time the raw resets ``drst_n`` and ``rrst_n`` as setup
  arcs that include the level's own clock insertion, because the
  constraints' ``set_max_delay -ignore_clock_latency`` cannot be carried
  into a model. Reset timing must be taken from flat timing
  (Larimar-DFE integration, section Views and how to rebuild them).
- The top's sign-off reads one Liberty model a corner for the tiles, the
  functional one, in both modes. The tiles' scan pins are timed in shift mode
  through that model, and the tile's ring outputs are early there by up to
  156 ps at SS (run record Timing views against flat timing). Flat timing of
  the shift mode covers those paths.
- The SRAMs have only a typical timing and power view. Every figure that
  rests on them (their timing at SS and FF, their 3 mW each and their
  leakage) is an estimate.
- The bump map that feeds the top's drop analysis is an estimate, and the
  top's drop must be judged again on the chip's map.
- The ECO keeps full and half adders, majority and XOR/XNOR cells at their
  flavour, because their arcs differ between the kit's SS and FF libraries.
  OpenROAD's timer read the swapped AO332, OA332 and OA331 cells about 8%
  faster than the layout tool, so the swaps are timed by the layout tool
  (run record Leakage-recovery ECO on the tile and the top).

What was not run
----------------

- Sign-off's DRC deck ran on a sample of windows: 36 of the tile's 77 and
  312 of the top's 1,560, each run with its default seed. No full-die DRC
  was run.
- The view check on the ECO's timing views, and at TT on either design.
  The ECO's views are written in the same way as the closed design's, which
  the check compared at SS and FF in both modes.
- The layout check on the routed ECO tile. The ECO's sign-off holds its
  placement, pins and wires to the closed layout instead.
- Gate-level simulation with cell delays. The sign-off command's gate-level
  runs and the power workload run without them.
- The static drop with the chip's own bump map, and any dynamic drop.

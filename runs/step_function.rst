Function of the STEP reset value ECO
====================================

Release 1.1 changes the reset value of STEP from 0xA888 to 0x9576 as a
functional ECO on the frozen layouts. With 0xA888 no floating tap settles
(run record Amplitude step of the floating taps; Larimar-DFE specification,
section Adaptation). This record holds the function side of the change on
the patched sources: the benches, the amplitude step sweep and sign-off's
function checks. The layouts, timing and equivalence of the ECO are not in
it.

The sources
-----------

The frozen RTL, models, benches and tests are unchanged, so ``make`` still
builds release 1.0. ``make step-source`` (``eco/step/source.mk``) copies
``rtl/``, ``model/``, ``tb/`` and ``tests/`` to ``build/step/src`` and applies
the patches of ``eco/step`` with ``patch -p1``, in the order RTL, model,
benches:

============= ==================================================================
Patch         Change
============= ==================================================================
``rtl.patch`` ``STEP_DEFAULT`` in ``dfe_pkg.sv``, 16'hA888 to 16'h9576
``tb.patch``  the runs below, in both benches
============= ==================================================================

No model patch is needed: both reference models reset their STEP register
and its copy to the package's ``STEP_DEFAULT``. The copy is made again only
when the content of a file in those trees, a patch or ``source.mk`` changes.
The copy is made in a folder of its own and takes the old one's place only
when every patch has applied. ``make step-source`` fails when ``eco/step``
holds a patch that the order does not name, when a hunk does not apply
exactly (``--fuzz=0``) or when a patch changes nothing, and it then leaves
the copy unmarked, so that no target that reads it runs. ``make step-source-fails`` makes both bad
cases from the RTL patch (a removed line that the file does not hold, and a
hunk whose new line is its old one) and passed: the copy failed with
"does not apply" and with "changes nothing".

``designs/dfe_lane_step.json`` and ``designs/dfe_top_step.json`` are the
designs of the closed levels with every RTL, model and bench file taken from
``build/step/src`` and the new runs added to the plusargs. The sign-off
configurations ``signoff/dfe_lane_step.toml`` and
``signoff/dfe_top_step.toml`` name them.

Runs added
----------

The reset tests already took the reset value from the package: the tile
bench's expected defaults (``default_value``) and the top bench's read after
an rclk reset during the lanes' reload both use ``STEP_DEFAULT``, and no
bench or model file names 0xA888. The tile bench's ``delay_range`` run
writes ``STEP_DEFAULT`` for its holds at the ends of the delay range, so it
now holds with a phase step of 9 instead of 10; it still reached both ends
(3,780 holds at the bottom and 7,022 at the top in step-lane-function-2,
against 3,816 and 5,308 on release 1.0's bench run).

What was missing was a run on the reset value itself, which every run wrote
over, and, at the top, reads of STEP across each reset with a frame in the
first rclk cycle after it. The bench patch adds:

=================================== ===========================================================
Run                                 What it checks
=================================== ===========================================================
tile ``default_step``               STEP is never written. Three lines like those of the
                                    measurement, each in its own coarse delay group: the top
                                    bench's line (main cursor 26, h1 3 to 6, a followed
                                    reflection of 3 to 5 LSB at a fraction of 0.3 to 0.7, a
                                    second of 2 or 3 LSB), the same with noise up to 16 LSB, and
                                    with the followed reflection at 8 LSB. Software writes only
                                    TAP0_POS, at the reflection's integer delay with phase 4,
                                    as the measurement does. The first line starts from
                                    power-up and takes ``drst_n`` alone and then ``rrst_n``
                                    alone in traffic; the others start from both resets in
                                    traffic. Across each reset a read of STEP goes out in every
                                    rclk cycle, the sixth in the first cycle after the release:
                                    none may be answered while rclk is in reset, at most two
                                    may be lost after it, every one from the release of a dclk
                                    reset on must be refused, the first answered after an rclk
                                    reset must be refused, and any answered read must give
                                    ``STEP_DEFAULT``. After each reset the register and the
                                    model's copy must be ``STEP_DEFAULT``, TAP0_POS must be
                                    reloaded after ``drst_n`` alone, and ``rrst_n`` alone must
                                    not interrupt the decisions. Each line must settle
top ``default_step``,               STEP is never written on any lane; each lane's line lies in
``default_step_noise``,             its own coarse delay group, so the eight lanes cover all
``default_step_reflection``         eight. The line as drawn, with noise of 16 LSB, and with the
                                    followed reflection at 8 LSB. After power-up every lane's
                                    STEP and the model's copies read ``STEP_DEFAULT``. Each lane
                                    must settle, and the snapshot must pass the bench's own
                                    adaptation check (h1 within 2 LSB, levels within 3, tap
                                    amplitude within 2 LSB and position within 1 UI). The
                                    error rate (at most 1e-3) is judged on the line as drawn and
                                    with the 8 LSB reflection
top ``step_resets``                 STEP never written, then written (0x9587 on every lane), in
                                    traffic: ``rrst_n`` alone, ``drst_n`` alone, both, and
                                    ``rrst_n`` alone after both. Across each, 24 reads of STEP,
                                    one a cycle round the lanes, the sixth in the first rclk
                                    cycle after the release at the block's ports. An rclk reset
                                    must lose some; a dclk reset must lose none and refuse every
                                    read from the release on; an answered read must give the
                                    value from before the reset or the one expected after it.
                                    After each, every lane's STEP and the model's copy must read
                                    the expected value (``STEP_DEFAULT`` unless written, and
                                    again after both resets); ``rrst_n`` alone must drop no
                                    block, ``drst_n`` alone must drop some on every lane and
                                    reload TAP0_POS
=================================== ===========================================================

A line has settled, as in the measurement, when over the last 1,000 of
4,000 valid blocks the model's tap amplitude (the top 8 bits of
``acc_amp``) stays within a band of 2 LSB and within 2 LSB of the
reflection. Both benches compare the design with the model at every port in
every cycle, so the band is read from the model and the snapshot from the
design. The tile bench's noise is near-Gaussian; its sigma is set for the
same peak as the line's noise (3.46 sigma: 3 LSB as drawn, 19 LSB with the
added noise), so its variance is lower than that of the top bench's uniform
noise. The tile bench allows twelve runs, so its three lines share one run.

Results
-------

Runs on this working tree (commit 09b63f3 with the files of the ECO):

=========================== ==========================================================================
Run                         Command
=========================== ==========================================================================
step-bench-1                ``make step-bench`` (every run of both benches in the simulator, one at a
                            time, 2 threads)
step-settle-1               ``make step-settle-default step-settle-default-fails``
step-lane-function-2        ``make step-function``: ``signoff run signoff/dfe_lane_step.toml -j 6
                            --only lock,design,bench,mutants,coverage --out
                            build/ci/dfe_lane_step_function``
step-top-function-2         the same for ``signoff/dfe_top_step.toml``, ``--out
                            build/ci/dfe_top_step_function``
                            (both levels 21.6 minutes on 6 threads)
step-lane-function-1,       an earlier ``make step-function``, on the same sources but for two
step-top-function-1         comments of the bench patch: the same verdicts, figures and survivors
step-bench-fails-1          ``make step-bench-fails``
step-source-fails-1         ``make step-source-fails``
=========================== ==========================================================================

Benches
~~~~~~~

Every run of both benches passed in step-bench-1 (22 runs) and in
sign-off's bench check of step-lane-function-2 (12 runs) and
step-top-function-2 (10 runs). The simulator and sign-off draw different
random lines; the figures below are sign-off's:

=============================== ======================================================================
Run (sign-off, function-2)      Result
=============================== ======================================================================
tile ``default_step``           settled on all three lines: reflection 5 at 90.6 UI, amplitude 4 to 6;
                                noise 16, reflection 4 at 111.3 UI, 3 to 5; reflection 8 at 137.5 UI,
                                7 to 9. 15,924 cycles
top ``default_step``            settled on all 8 lanes (reflections of 3 to 5 LSB from 76.4 to 134.3
                                UI), adaptation check passed, 0 symbol errors in 41,225 on each lane
top ``default_step_noise``      settled on all 8 lanes, adaptation check passed; 2 to 144 symbol
                                errors in 41,225 a lane, not judged
top ``default_step_reflection`` settled on all 8 lanes (amplitudes of 7 to 9 LSB against reflections
                                of 8), 0 symbol errors
top ``step_resets``             passed; 15 of 24 reads came back across each rclk reset, 24 of 24
                                across each dclk reset
=============================== ======================================================================

A short run of the top's ``default_step_noise`` in the simulator, before
step-bench-1, judged the error rate too and failed on it: lane 1 had 62 symbol errors in 41,225
(1.5e-3), with every tap settled and the adaptation check passed. That lane's
line has its second reflection, which no tap follows (one tap a lane), at 3
LSB, so up to 9 LSB of it and 19 LSB of noise pass the half eye of 26 LSB
whatever STEP holds. The top bench already leaves the error rate unjudged
with 16 LSB of noise (taps held at the ends), and the run now does the
same; the counts are printed. The tile bench's noise line does not judge the
error rate either.

Sign-off's bench check: the tile's twelve runs took 5.5 s of simulation
and the top's ten 11.9 s, against 40 s for all runs together
(step-lane-function-2, step-top-function-2).

The amplitude step sweep
~~~~~~~~~~~~~~~~~~~~~~~~

``make step-settle-default`` runs the sweep of ``make step-settle``
(``tests/step_settle_tb.sv`` and ``tests/step_settle.py`` as copied, on the
copy's package, with the same three lines) into ``build/spec_step``, reads
``STEP_DEFAULT`` from the copy's package (9576) and judges that it settles
on every seed of every line. In step-settle-1 it passed: 0x9576 settled on 8
of 8 seeds on the line as drawn, with noise 16 and with the 8 LSB
reflection, and the table is that of the run record Amplitude step of the
floating taps. ``make step-settle-default-fails`` reads the release
package's value (a888) and gives it to the same judge on the same logs,
which refused it on all three lines ("STEP a888 does not settle on every
seed"), so the target passed.

The sweep writes STEP itself in every case, so the package changes none of
its cases; it judges the value that the package now holds. The runs on the
reset value are the benches' ``default_step`` runs.

The new runs on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make step-bench-fails`` runs the new runs on two bad inputs, and each
must end in BENCH FAIL for the expected reason. In step-bench-fails-1 both
did:

- On the release's package (STEP 0xA888), the tile's ``default_step``
  settled on none of its three lines (the line as drawn swung from -2 to 8
  LSB around a reflection of 3), and the top's ``default_step`` on none of
  its eight lanes (lane 0 from -10 to 6 around -3).
- With the tile's ring node changed so that STEP resets to 0x9476 while the
  package, the model and the benches keep 0x9576, the tile's
  ``default_step`` failed on its first read of STEP after power-up ("register
  001 reads 9476, expected 9576"), and the top's ``step_resets`` on the
  first read whose answer differed from the model's at ``ring_out_data``.

``make step-source-fails`` (step-source-fails-1) passed as described
above.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

============================= ======================== ========================
Figure                        Tile (step-lane-         Top (step-top-
                              function-2)              function-2)
============================= ======================== ========================
Lines covered                 98.4% (426 of 433)       98.2% (557 of 567)
Branches covered              96.8% (153 of 158)       97.4% (224 of 230)
Mutants caught, all           30 of 30                 29 of 30
Mutants caught, control       19 of 20                 19 of 20
============================= ======================== ========================

These are release 1.0's figures on both levels (run record Clean sign-off
of both levels), with the same three survivors. The draw depends on the text
of each expression, and the patch changes one constant, so the same mutants
were drawn. The lines and branches left uncovered are release 1.0's too:
the package's ``pam_level`` cases, two arms of ``ring_control.sv`` (105 and
137), and at the top the capture's start-bit arms of ``capture_buffer.sv``
(73, 80, 87) and ``ring_control.sv`` 112.

No new run kills a survivor, and no input sequence was found that shows any
of them at a port:

- Tile, mutant 92 (control), ``lane_node.sv:299``, ``hold_addr == LA_SNAP``
  stuck at 1: the dclk snapshot register ``snap_pos`` loads at every
  transfer's load edge instead of SNAP's only. The status shadows take it
  only as a SNAP transfer finishes, and between that transfer's own load
  and its finish no other transfer can load, since a node has one channel
  and ``hold_addr`` changes only when a transfer starts. A dclk reset in
  between clears the register in both designs, and the SNAP then lands
  again with the same address.
- Top, mutant 30 (all), ``lane_acc_weight.sv:47``, bit 5 of the reset value
  of ``u_lane3``'s tap amplitude accumulator, below the weight's bits: a
  lane updates only with ``cfg_ready``, which READY sets only after START
  in the same reload, and every reload forces TAP0_AMP between the two,
  which writes the whole accumulator. A dclk reset during a reload clears
  ``loading``, so READY is refused until a whole reload has run again.
- Top, mutant 97 (control), ``root_node.sv:194``, ``hold_addr ==
  RA_CAP_ADDR`` stuck at 1: every transfer, not only CAP_ADDR, starts an
  SRAM read while the capture is idle and loads the pair select and the
  read-taken flag. The fetch register loads only in the cycle after a
  CAP_ADDR transfer's own read, which sets all three afresh; reads are
  gated off while the capture writes.

They stay listed with these reasons, as in release 1.0.

What failed
-----------

- The short simulator run of the top's ``default_step_noise`` that judged
  the error rate (lane 1, 1.5e-3 against 1e-3), for the reason given under
  Benches. The run now prints the noise line's errors without judging them.
- Nothing else: every run, sweep and check above passed, and each run or
  target that must fail on its bad input failed there.

Weaknesses
----------

- The sweep writes STEP in every case and never runs from the reset value;
  only the benches' ``default_step`` runs do, with one random draw a line.
- The reset runs take the expected value from the package, as the models
  do, so a package with a bad value passes them; ``default_step`` and the
  sweep judge the value itself. A design whose reset value differs from the
  package's fails them (step-bench-fails-1).
- Three drawn mutants survive, as listed above.
- The top's noise line leaves the error rate unjudged, and the tile's noise
  has a lower variance than the top bench's for the same peak.

What was not run
----------------

- The layouts, timing, equivalence and gate-level runs of the ECO, and
  every sign-off check other than lock, design, bench, mutants and coverage.
- Sign-off's whole run and ``--release`` on the step configurations.
- The tile bench drives its own channel model, not the top's line class:
  the same statistics of cursor, h1 and reflections, but Gaussian noise
  scaled to the same peak, three lines in one run, and one coarse group a
  line.
- Each top run covers the eight coarse delay groups with one line each and
  one random draw; the sweep covers eight seeds a line on the model alone.
- Lines with two or three taps, and lines outside the measured set, were not
  run.
- Acquisition time from the reset value was not measured.

Amplitude step of the floating taps
===================================

With the reset value of STEP (0xA888) the floating tap of the top
testbench's lanes does not settle: its amplitude swings over a range of 12 to
17 LSB around the reflection, and the testbench writes 0x9576 instead. We measured
which amplitude steps settle on that testbench's line, with the reference
model of the lane and not the RTL.

The sweep is ``make step-settle`` (``scripts/spec_checks.mk``), which runs
``tests/step_settle_tb.sv`` in the simulator and tabulates its logs with
``tests/step_settle.py``. The bench holds one ``dfe_lane_model`` with
``NUM_TAPS`` = 1, fed with full traffic from the line class of the top
testbench (``tb/top_channel.sv``). For each case it resets both domains,
waits until the node answers, writes STEP and then TAP0_POS at the
reflection's integer delay with phase 4, as the top testbench does, and runs
4,000 valid blocks. Each seed draws its own line, with the followed reflection
in coarse delay group seed - 1, so seeds 1 to 8 cover the whole delay range.
The reflections are 3 to 5 LSB of either sign, h1 is 3 to 6 LSB and the main
cursor 26 LSB.

A case has settled when, over the last 1,000 of its 4,000 blocks, the tap's
amplitude (the top 8 bits of ``acc_amp``) stays within a band of 2 LSB and
within 2 LSB of the reflection's amplitude. The second half of the rule is
the tolerance of the top testbench's own adaptation check.

The amplitude step (STEP[11:8]) ran from 3 to 10 on two bases: the other
fields as the testbench writes them (h1 6, levels 7, phases 9, written
0x9?76) and as the reset value has them (h1 8, levels 8, phases 10, written
0xA?88). Three lines were run: the testbench's line as drawn, the same with
uniform noise of +-16 LSB (``+noise=16``), and the same with the followed
reflection set to 8 LSB (``+reflection=8``), the largest that stays inside
the 8-bit samples on this line. Every case uses seeds 1 to 8.

Results
-------

Settled cases out of eight seeds, as ``make step-settle`` writes them to
``build/spec/step_settle/table.txt``:

============ ========== ============ ============== ========== ============ ==============
Amplitude    0x9?76     0x9?76       0x9?76         0xA?88     0xA?88       0xA?88
step         line       noise 16     reflection 8   line       noise 16     reflection 8
============ ========== ============ ============== ========== ============ ==============
3            8          8            8              8          8            8
4            8          8            8              8          8            8
5            8          8            8              8          8            8
6            8          8            8              7 (not 5)  8            8
7            0          4            0              0          0            0
8            0          0            0              0          0            0
9            0          0            0              0          0            0
10           0          0            0              0          0            0
============ ========== ============ ============== ========== ============ ==============

The largest amplitude step that settles on every seed of every line is 6 with
the testbench's other steps (0x9676) and 5 with the reset value's (0xA588).
The testbench's setting, 0x9576, settles on all 24 cases. The reset value,
0xA888, settles on none. A few lines of the log of the testbench's line:

::

    CASE step 9576 amp_step 5 seed 1 group 0 reflection 3 at 79.6 amplitude 2 to 4 delay 79 to 79 settled
    CASE step 9576 amp_step 5 seed 3 group 2 reflection -4 at 92.4 amplitude -5 to -3 delay 92 to 92 settled
    CASE step 9776 amp_step 7 seed 1 group 0 reflection 3 at 79.6 amplitude 1 to 5 delay 79 to 79 not_settled
    CASE step a888 amp_step 8 seed 1 group 0 reflection 3 at 79.6 amplitude -4 to 11 delay 79 to 79 not_settled
    CASE step a888 amp_step 8 seed 3 group 2 reflection -4 at 92.4 amplitude -12 to 3 delay 92 to 92 not_settled

The swing follows the loop delay. A step of 8 moves the amplitude by up to
25 x 2^8 / 4096 = 1.6 LSB a block, and a change of the weight reaches the
decisions eight blocks later, so the sign of the error lags the weight by
about 12 LSB of travel. Each step lower halves that. The delay of the tap did
not move in any case, so the phase loop at step 9 or 10 is not what rings.

The whole sweep, 384 cases, takes about one second of simulation.
``make step-settle`` fails unless 0x9576 settles on every seed of every line
and 0xA888 fails on some seed, and ``make step-settle-fails`` shows that the
judge rejects the opposite claim (that 0xA888 settles).

Not measured
------------

Lines with two or three taps, h1 or level loops near their own limits, and
lines with a main cursor other than 26 LSB were not run. A run with a
reflection of 20 LSB and a cursor of 40 LSB clipped its samples and settled
on few seeds at any step, so it says nothing about the step and is not in
the table. Acquisition time was not measured, so we cannot say whether a
large step shortens the pull-in before a smaller one is written.

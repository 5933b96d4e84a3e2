Larimar-DFE interface
=====================

This document gives what is seen at every port and register of the lane tile
(``dfe_lane``) and of the top (``dfe_top``), cycle by cycle where the testbench
and the reference model need it. The plan behind it is in the specification
(Larimar-DFE specification). Names in ``code`` are the RTL's and the package's
(``dfe_pkg``).

Conventions
-----------

Symbol ``s`` of a block is bits ``[8s+7:8s]`` of a sample bus and bits
``[2s+1:2s]`` of a decision bus. Symbol 0 is the earliest in time. A decision
``d`` is a number from 0 to 3 with the PAM4 level ``L(d) = 2d - 3`` (-3, -1,
+1, +3). On the decision ports it is Gray coded: 0, 1, 2, 3 leave as 00, 01,
11, 10.

``x >>> n`` is an arithmetic shift right, so it rounds toward minus infinity.
``sgn(x)`` is +1, 0 or -1. All registers are clocked on the rising edge. A
"cycle" is a dclk cycle unless the text says rclk.

Ports
-----

Lane tile
~~~~~~~~~

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
dclk           in    1     Equalizer clock, 1.0625 GHz
rclk           in    1     Register ring clock, 125 MHz, asynchronous to dclk
drst_n         in    1     dclk domain reset, asserted low, asynchronous
rrst_n         in    1     rclk domain reset, asserted low, asynchronous
smp_data       in    200   25 signed 8-bit samples
smp_valid      in    1     The block on smp_data is valid
dec_data       out   50    25 Gray-coded decisions
dec_valid      out   1     The block on dec_data is valid
ring_in_valid  in    1     A frame is on ring_in_data
ring_in_data   in    32    Ring frame
ring_out_valid out   1     A frame is on ring_out_data
ring_out_data  out   32    Ring frame
scan_mode      in    1     Test mode
scan_en        in    1     Scan shift enable
scan_in        in    12    Scan chain inputs
scan_out       out   12    Scan chain outputs
============== ===== ===== =====================================================

Top
~~~

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
dclk           in    1     Equalizer clock
rclk           in    1     Register ring clock
drst_n         in    1     dclk domain reset, asserted low, asynchronous
rrst_n         in    1     rclk domain reset, asserted low, asynchronous
fe_data        in    1600  Lane l is ``fe_data[200l+199:200l]``
fe_valid       in    8     Bit l qualifies lane l
fec_data       out   400   Lane l is ``fec_data[50l+49:50l]``
fec_valid      out   8     Bit l qualifies lane l
ring_in_valid  in    1     A frame is on ring_in_data
ring_in_data   in    32    Ring frame
ring_out_valid out   1     A frame is on ring_out_data
ring_out_data  out   32    Ring frame
scan_mode      in    1     Test mode
scan_en        in    1     Scan shift enable
scan_in        in    104   Chains 0 to 7 are the top's, chain 8+12l+c is chain c of lane l
scan_out       out   104   As scan_in
============== ===== ===== =====================================================

In the RTL the scan outputs of the tile are tied to 0 and its scan inputs are
unused. The top's RTL connects ``scan_in[8+12l+c]`` to ``scan_in[c]`` of lane
l and the lane's ``scan_out[c]`` to ``scan_out[8+12l+c]``, and ties
``scan_out[7:0]`` to 0. The chains are stitched in the layout. There each
``scan_out`` is the last flip-flop of its chain gated by ``scan_en``, so it is
0 whenever ``scan_en`` is 0, as in the RTL. At the top, a tile chain's
``scan_in`` takes the last of the top's flip-flops ahead of it while
``scan_en`` is 1, and the top's ``scan_in`` port otherwise, as in the RTL.

The lane pipeline
-----------------

The pipeline advances every cycle while the lane runs. ``lane_run`` is the
AND of the enable bit of the dclk copy of CTRL and the lane's ``cfg_ready``
flag (see the ring node). While ``lane_run`` is 0 every data register of the
pipeline, the history and the adaptation pipeline holds its value, and the
accumulators change only by forced loads.

Take block b, whose samples are in the T0 register during cycle k.

===== ================= ===========================================================
Cycle Stage             Work
===== ================= ===========================================================
k-1   port              ``smp_data`` and ``smp_valid`` at the port
k     T0 register       samples x (loaded only when ``smp_valid & lane_run``)
k     T1 logic          window select, weights times levels, subtraction
k+1   T1 register       y in carry-save form, each tap's pair of decisions
k+1   T2 logic          y added, 12 compares a symbol, per-symbol maps
k+2   T2 register       y, 25 maps
k+2   T3 logic          resolution of the maps, h1 select
k+3   T3 register       decisions d of block b; the history shifts
k+3   T4 logic, A1      Gray coding; error and regressor signs of each symbol
k+4   T4 register       ``dec_data``, ``dec_valid``; A1 register
k+4   A2                sums over the block
k+5   A2 register       sums of block b
k+5   A3                accumulators updated at the end of the cycle
k+6   accumulators      new values, seen by the derived registers
k+8   derived registers thresholds and weights that T1 and T2 use
===== ================= ===========================================================

A sample block driven in cycle k-1 leaves on ``dec_data`` in cycle k+4, five
register stages later. At the top the feeder and output registers add one stage
each, so the latency is seven.

In reset every register of the pipeline and of the adaptation pipeline clears
to 0 (samples, y, pairs, maps, decisions, history, terms, sums and valid bits),
and each accumulator takes its register's reset value as a forced load does
(``{value, 12'b0}``; ``acc_frac`` 0 and ``doff_acc`` the reset offset).

Valid bits
~~~~~~~~~~

Valid flip-flops are clocked every cycle and are never gated:
``v0 <= smp_valid & lane_run``, ``v1 <= v0 & lane_run``, ``v2 <= v1 & lane_run``,
``v3 <= v2 & lane_run``, ``dec_valid <= v3 & lane_run`` and, for the adaptation,
``va1 <= v3 & lane_run`` (equal to ``dec_valid``) and ``va2 <= va1 & lane_run``.
So when the lane stops, every block in flight is dropped at once, and
``dec_valid`` is 0 from the next cycle on. Decisions of invalid blocks are still
made, and enter the history, but leave with ``dec_valid`` low and never update
adaptation.

T1: window and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The history holds four blocks of raw decisions: the T3 register (block b-3 in
cycle k) and ``hist1``, ``hist2``, ``hist3`` (blocks b-4, b-5, b-6). They form
a window of 100 decisions, ``W[25j + s]`` being symbol s of block b-6+j. Each
cycle in which the lane runs, ``hist1 <= T3``, ``hist2 <= hist1`` and
``hist3 <= hist2``.

For tap t the derived registers give ``doff[t]`` (0 to 63), the near weight
``wn[t]`` and the far weight ``wf[t]``. With ``D = 76 + doff[t]`` the tap's pair
for symbol s is ``near = W[150 + s - D]`` and ``far = W[149 + s - D]``, and

    y(s) = x(s) - sum over t of ( wn[t] L(near) + wf[t] L(far) )

which is exact in 12 bits. The T1 register keeps y as two 12-bit vectors whose
sum modulo 4096 is y, and the raw near and far decisions of each tap and
symbol.

T2 and T3: slicers and resolution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derived registers hold twelve thresholds ``thr[m][j]`` for m = 0 to 3 (the
decision of the previous symbol) and j = 0 to 2. For each symbol s and each m,
T2 forms the map ``map(s, m)``, the number of j for which ``y(s) > thr[m][j]``
(0 to 3). The count is taken as it stands, whatever the order of the
thresholds.

T3 resolves the block. Let ``p`` be the last decision of block b-1 (bits
[49:48] of the T3 register in cycle k+2). Then ``d(0) = map(0, p)`` and
``d(s) = map(s, d(s-1))``. The RTL composes the maps in a parallel prefix into
four candidate blocks and selects one by p, which gives the same result.

T4 codes each decision in Gray code into ``dec_data``.

Adaptation
~~~~~~~~~~

The accumulators are 20 bits: ``acc_h1``, ``acc_level[0..3]``, ``acc_amp[t]``
(signed, saturating) and ``acc_frac[t]`` (unsigned, wrapping), with the delay
offset ``doff_acc[t]``. A weight is the top 8 bits of its accumulator:
``h1 = acc_h1[19:12]``, ``r(k) = acc_level[k][19:12]``, ``A = acc_amp[t][19:12]``
and the phase ``ph = acc_frac[t][19:17]``.

In cycle k+3 the A1 logic takes block b's decisions (T3 register), the last
decision of block b-1 (``hist1[49:48]``), y of block b (T2's y delayed one
cycle), each tap's near and far decisions from T1 (delayed two cycles), and the
weights as the accumulators hold them in cycle k+3. For each symbol, with
``dp`` the previous decision (``hist1[49:48]`` for symbol 0),

    e = y - h1 L(dp) - r(d)

and the terms of each symbol are

================ ===================================================================
Sum              Term of each symbol
================ ===================================================================
``sum_h1``       sgn(e) sgn(L(dp))
``sum_level[k]`` sgn(e), for the symbols whose decision d is k, else 0
``sum_amp[t]``   sgn(e) sgn((8 - ph) L(near) + ph L(far))
``sum_frac[t]``  sgn(e) sgn(A) sgn(L(far) - L(near))
================ ===================================================================

The A1 register holds these terms (or whatever the RTL needs to form them) with
``va1``. In cycle k+4 A2 adds the 25 terms of each sum, and the A2 register
holds the sums (each in -25 to +25) with ``va2`` in cycle k+5. At the end of
cycle k+5, if ``va2`` is 1 and the loop is not frozen (CTRL bits of the copy),
each accumulator moves by its sum shifted left by the loop's step (STEP copy):

- ``acc_h1``, ``acc_level``, ``acc_amp``: ``acc + (sum << step)``, saturated to
  -524288 and +524287.
- ``acc_frac``: ``t = acc_frac + (sum << step)``. If t is 1048576 or more, the
  accumulator takes t - 1048576 and ``doff_acc`` steps up by one, unless
  ``doff_acc`` is 63, in which case both hold their values. If t is below 0,
  the accumulator takes t + 1048576 and ``doff_acc`` steps down, unless it is
  0, in which case both hold. Otherwise the accumulator takes t.

A forced load (see the register map) in the same cycle wins over the update. It
loads the written value into the top 8 bits and clears the rest
(``{value, 12'b0}``); a write of TAPt_POS loads ``acc_frac = {ph, 17'b0}`` and
``doff_acc = doff``. Forced loads also act while the lane is stopped and while
the loop is frozen.

The derived values follow the accumulators with a lag of two cycles: the
accumulators' values in cycle c give the values that the T1 and T2 logic use in
cycle c+2. The derived values are

- ``mid[j] = (r(j) + r(j+1)) >>> 1`` and ``thr[m][j] = mid[j] + h1 L(m)``;
- ``wf[t] = (A ph) >>> 3`` and ``wn[t] = A - wf[t]``;
- ``doff[t] = doff_acc[t]``.

The derived registers are clocked every cycle, whether the lane runs or not,
and reset to the values that the default accumulators give. The RTL may keep
them in any form (for example multiples of the weights) and split the work over
the two cycles as it likes.

The ring
--------

Frames
~~~~~~

A frame is 32 bits and moves one node an rclk cycle.

======= ======== ==============================================================
Bits    Field    Meaning
======= ======== ==============================================================
31      write    1 for a write, 0 for a read
30      response set by the node that took the frame
29      error    the node took the frame but could not act on it
28:25   hop      nodes still to pass before the target
24:16   address  register address in the target node
15:0    data     write data, or the data read
======= ======== ==============================================================

The top's ring root is node 0 and lane l is node l+1. Every node registers
``ring_in_valid`` into ``ring_out_valid`` and, in the same rclk cycle, drives
the frame on ``ring_in_data`` to ``ring_out_data``, changed as follows:

- a frame with the response bit set passes unchanged;
- a frame with hop count 0 is answered: it leaves with the response bit set,
  and on a read that the node takes, with the register's value in the data
  field;
- any other frame passes with its hop count one lower.

A node takes a frame and acts on it only when its state machine is idle and
its dclk domain is ready. Otherwise the frame returns with the error bit set
and changes nothing. So a write in the six or so rclk cycles after another
write to the same node returns an error, and software repeats it. Reads of
unmapped addresses return 0 and writes to them, or to read-only registers, are
ignored; neither sets the error bit. Frames to the command addresses 0x1F0 and
0x1F1 are ignored as well.

The top's return register passes the frame from ``u_lane7`` to
``ring_out_*`` one rclk cycle later, and sets the error bit of a valid frame
whose response bit is still clear. The ring is ten registers long (the root,
eight lanes and the return register), so a frame driven on ``ring_in_*`` in
rclk cycle c leaves the top in cycle c+10. A node ignores the error bit of a
request, and an answer keeps it, so software sends every frame with the
response and error bits clear.

Bad hop counts
~~~~~~~~~~~~~~

No node lowers a hop count of 0, so a count never wraps. A valid frame with
the response bit clear fares as follows, by the hop count h it carries at the
top's ``ring_in_data``:

========== ================================ ======================================= ===============================
h          At the root                      At the lanes                            Back at the top's ``ring_out``
========== ================================ ======================================= ===============================
0          taken                            passes unchanged (answered)             answered by the root
1 to 8     passes as h-1                    lane h-1 takes it, the others pass it   answered by lane h-1, hop 0
9 to 15    passes as h-1                    each passes it one lower                hop h-9, response bit clear,
                                                                                    error bit set, data unchanged
========== ================================ ======================================= ===============================

A frame with h from 9 to 15 changes no register anywhere, since no node
takes it. Software must not send it again as it came back: its hop count is
now h-9 (0 to 6), which addresses the root or a lane, and that node acts on
it. For example, a write of H1 sent with h = 11 returns with hop 2 and the
error bit, and sent again it writes H1 of lane 1, whose answer keeps the
error bit, so the write looks refused although it landed. A frame sent with
the response bit already set passes every node and the return register
unchanged, with no error bit added.

A tile on its own is a one-node ring: it takes h = 0 and passes every other
count one lower, so in the testbench of the tile h from 1 to 15 comes back as
h-1, unanswered.

Frames without the valid bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A node handles the data of a cycle whose ``ring_in_valid`` is 0 just as that
of a valid frame, but it never takes it: no register, shadow or copy changes,
no transfer starts, and ``ring_out_valid`` is 0 in the next cycle.

=============================== ==================================================== ======
Data on ``ring_in_data``        ``ring_out_data`` in the next rclk cycle             Effect
=============================== ==================================================== ======
Response bit set                unchanged                                            none
Hop count 1 to 15               hop count one lower                                  none
Hop count 0, a frame the node   response bit set, and on a read the register's value none
would take                      in the data field
Hop count 0, a frame the node   response and error bits set                          none
would refuse
=============================== ==================================================== ======

The return register sets the error bit only for a valid frame, so the data
of an idle cycle leaves the top as the nine nodes answered it. With
``ring_in_data`` held at 0, for instance, the root answers a read of
CAP_CTRL, and ``ring_out_data`` shows 0x4000_0000 with CAP_CTRL in its low
bits (0x6000_0000 while the root would refuse it), with ``ring_out_valid`` at
0. Just after ``rrst_n`` the tiles, which leave reset two rclk cycles before
the root, answer the zeros that the root still drives, with the error bit.
``ring_out_data`` carries a frame only while ``ring_out_valid`` is 1, and
users must ignore it otherwise.

Lane registers
~~~~~~~~~~~~~~

Registers marked "copy" have a dclk copy that the equalizer uses. A write
changes the rclk register and then sends the value to the copy (a transfer).
Status registers are rclk shadows that a snapshot fills.

======== ============ ========= ======= ========== ==========================================
Address  Name         Bits      Reset   Kind       Meaning
======== ============ ========= ======= ========== ==========================================
0x000    CTRL         4:0       0x0001  copy       [0] enable, [1] freeze h1, [2] freeze
                                                   levels, [3] freeze amplitudes,
                                                   [4] freeze delays and phases
0x001    STEP         15:0      0x9576  copy       step of h1 [3:0], levels [7:4],
                                                   amplitudes [11:8], phases [15:12]
0x002    H1           7:0       0x00    copy+force h1; a write forces ``acc_h1``
0x003+k  LEVELk       7:0       A0 E0   copy+force data level r(k), k = 0 to 3; a write
                                20 60              forces ``acc_level[k]``
0x008+2t TAPt_AMP     7:0       0x00    copy+force amplitude of tap t
0x009+2t TAPt_POS     10:8, 5:0 see     copy+force [5:0] delay offset D-76, [10:8] phase
                                below
0x010    SNAP         none      none    command    a write takes a snapshot
0x011    S_H1         7:0       0       status     h1
0x012+k  S_LEVELk     7:0       0       status     r(k)
0x018+2t S_TAPt_AMP   7:0       0       status     A of tap t
0x019+2t S_TAPt_POS   10:8, 5:0 0       status     delay offset and phase of tap t
======== ============ ========= ======= ========== ==========================================

Taps exist for t below ``NUM_TAPS``; the addresses of other taps are unmapped.
The reset values are those of release 1.1. Release 1.0 resets STEP to 0xA888,
with which no floating tap settles (Larimar-DFE specification, section
Adaptation).
TAPt_POS resets to delay offset 4 + 16t (delay 80, 96 and 112 UI) and phase 0.
Bits outside the listed ones read as 0. Registers read back the value last
written (or reloaded), not the live weight; the live weights come from a
snapshot.

Top registers
~~~~~~~~~~~~~

======== ============ ========= ======= ========== ==========================================
Address  Name         Bits      Reset   Kind       Meaning
======== ============ ========= ======= ========== ==========================================
0x000    CAP_CTRL     6:4, 0    0       copy       [0] capture start (a level), [6:4] lane
0x001    CAP_ADDR     8:0       0       command    a write fetches word [8:0] into CAP_WORD;
                                                   reads give the last address written
0x002    SNAP         none      none    command    a write takes a snapshot
0x003    S_CAP        1:0       0       status     capture state: 0 idle, 1 fill, 2 run,
                                                   3 done
0x010+i  CAP_WORDi    15:0      0       rclk       bits [16i+15:16i] of the fetched word
======== ============ ========= ======= ========== ==========================================

A write of CAP_ADDR, or a read of CAP_WORDi, while the capture fills or runs
(as the root sees it, through a two-flop rclk synchronizer of the capture's FILL
and RUN states) returns the error bit and does nothing.

The node state machine
~~~~~~~~~~~~~~~~~~~~~~

Each node has one channel to its dclk domain: a request ``req`` (rclk), the
holding registers ``hold_addr`` (9 bits) and ``hold_data`` (16 bits), which
have no reset, and an acknowledge ``ack`` (dclk). The rclk side samples
``ack`` through two flip-flops (``ack_s2``) and the dclk flag ``cfg_ready``
through two more (``ready_s2``). The rclk state machine moves on each rclk edge
as follows.

=========== ========================================================================
State       Action
=========== ========================================================================
INIT        Entered in reset. Waits four cycles, then goes to READBACK if
            ``ready_s2`` is 1, else to LOAD.
READBACK    When ``ack_s2`` is 0, loads every rclk register that has a copy from
            the copy, and goes to CONFIRM.
CONFIRM     Three cycles. If ``ready_s2`` is 0 in any of them, every rclk register
            takes its reset value and the machine goes to LOAD; after the third
            it goes to IDLE.
LOAD        Sends, one transfer each, START, every register that has a copy in
            address order, and READY. Its first transfer starts at the edge that
            enters LOAD. After READY's transfer, goes to IDLE if ``ready_s2`` is
            1, else starts LOAD again.
IDLE        If ``ready_s2`` is 0 the dclk domain was reset: the top clears its
            capture start bit, and the machine goes to LOAD. Otherwise takes
            frames; a write to a copy, a command or CAP_ADDR starts a transfer.
XFER        The transfer in flight (see below).
=========== ========================================================================

A transfer starts at an rclk edge that loads ``hold_addr`` and ``hold_data`` and
sets ``req``. The machine waits until ``ack_s2`` is 1, then clears ``req`` and,
at that same edge, finishes the transfer: a snapshot loads the shadows from the
dclk hold register, and a fetch loads CAP_WORD from the dclk fetch register.
It then waits until ``ack_s2`` is 0 and returns to IDLE or to the next step of
LOAD. A transfer takes six rclk cycles.

The dclk side shifts ``req`` through four flip-flops, ``req_s1`` to ``req_s4``,
and ``ack`` is ``req_s4``. In the cycle in which ``req_s2 & !req_s3`` holds, the
dclk side acts on the holding registers at the edge that ends the cycle:

- a register with a copy: the copy loads ``hold_data``; for H1, LEVELk and the
  tap registers the accumulator takes the forced value at the same edge;
- START sets the ``loading`` flag; READY sets ``cfg_ready`` if ``loading`` is set;
- SNAP loads the dclk hold register with the live status;
- CAP_ADDR reads both SRAMs of the word's pair at that edge, and in the next
  cycle (``req_s3 & !req_s4``) the 256-bit fetch register takes the word,
  unless the capture fills or runs.

So a copy changes at the third dclk edge after the rclk edge that sets
``req``. ``drst_n`` clears ``req_s1`` to ``req_s4``, the copies, ``loading``
and ``cfg_ready``. A transfer in flight across a dclk reset therefore lands
again when the reset ends, with the same data. The dclk hold register of a
snapshot and the fetch register keep their values through ``drst_n``. A
SNAP or CAP_ADDR transfer whose acknowledge came before the reset still
finishes, at the rclk edge that sees ``ack_s2``, with the status of one dclk
cycle before the reset or the word at its address.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Each level synchronizes ``drst_n`` and ``rrst_n`` itself, in a shift register
on the domain's own clock that the raw port enters at its first stage: two
stages in the tile and four at the top. Assertion and release both pass
through it, so the synchronized reset changes only at a rising edge of its
clock. If the port is first sampled low at edge k, the domain's registers take
their reset values at edge k + 2 in a tile and k + 4 at the top, and release
counts the same way from the first edge that samples the port high. So every
tile enters and leaves reset two cycles before the top. Inside a domain the
synchronized reset acts synchronously on every register except the holding
registers, the snapshot and fetch registers and the SRAM contents. Every port
that accepts a transfer ignores it while the logic behind it is in reset:
valid inputs are dropped and frames are lost. A frame or block that meets the
reset is taken whole or lost, never taken in part.

============================ ============================================================
Event                        Outcome
============================ ============================================================
Power-up (both resets)       Both domains hold defaults. INIT sees ``ready_s2`` at 0 and
                             LOAD sends the defaults. The lanes run from the third dclk
                             edge after READY's request, 4 + 6 (8 + 2 NUM_TAPS) rclk
                             cycles after the tile's rclk domain leaves reset (64 with one
                             tap), and the node takes frames 4 + 6 (9 + 2 NUM_TAPS)
                             cycles after it (70).
``drst_n`` alone             The copies, accumulators and pipeline take their defaults and
                             the lane stops (``cfg_ready`` 0). The rclk side sees
                             ``ready_s2`` fall and LOAD sends every register again, so
                             the lane restarts on the last values written, with forced
                             values forced again. Blocks are dropped until READY lands.
                             At the top the capture start bit is cleared first, so a
                             finished capture is kept and only a new write starts another.
``rrst_n`` alone             The rclk registers, shadows and CAP_WORD reset, and
                             frames are lost. INIT then reads the copies back, so the
                             equalizer never notices.
A second reset during a      A domain counts as in reset until its reload ends. If
reload                       ``drst_n`` comes during LOAD, READY does not set
                             ``cfg_ready`` (``loading`` was cleared) and LOAD starts
                             again. If ``rrst_n`` comes during LOAD, INIT finds
                             ``ready_s2`` at 0 and LOAD sends the defaults. If
                             ``drst_n`` comes during READBACK or CONFIRM and
                             ``ready_s2`` falls before CONFIRM ends, the rclk
                             registers take their defaults and LOAD sends them, so
                             both domains hold defaults. If it falls later, IDLE sees
                             it and LOAD sends the values read back, as after
                             ``drst_n`` alone.
============================ ============================================================

Meeting requests
~~~~~~~~~~~~~~~~

=============================================== ==============================================
Requests                                        Outcome
=============================================== ==============================================
Forced load and adaptation update, same cycle   The forced load wins.
Two writes in a row to one node                 The second returns the error bit if the
                                                first's transfer is still in flight.
Ring frame while a node reloads or is busy      Error bit, no effect.
Ring frame while rclk is in reset               The frame is lost.
Capture read (CAP_ADDR, CAP_WORDi) while the    Error bit, no effect.
capture fills or runs
Capture start while a fetch is in flight        Error bit (the channel is busy).
Snapshot and adaptation update, same cycle      The snapshot takes the values from before
                                                the update.
Lane disabled with blocks in flight             The blocks are dropped.
=============================================== ==============================================

Capture buffer
--------------

The capture buffer stores 512 consecutive cycles of one lane. A word is 256
bits:

======== ==================================================
Bits     Contents
======== ==================================================
199:0    the lane's samples (its feeder register)
249:200  the lane's decisions (its output register), Gray coded
250      the feeder register's valid bit
251      the output register's valid bit
255:252  0
======== ==================================================

The samples are taken from the feeder register of the selected lane, delayed
six cycles, so that both halves of a word belong to one block. Words 0 to 255
are in SRAM pair 0 and 256 to 511 in pair 1. Each pair is two
``fakeram_256x128`` macros, the first holding bits [127:0] and the second
[255:128].

The capture state machine runs on dclk from the copy of CAP_CTRL:

===== ===========================================================================
State Behaviour
===== ===========================================================================
IDLE  Goes to FILL when the start bit is 1.
FILL  Seven cycles in which the delay line fills. The block in the feeder
      register in FILL's first cycle becomes word 0.
RUN   Writes one word a cycle, at word addresses 0 to 511, then goes to DONE.
DONE  Stays while the start bit is 1.
===== ===========================================================================

In FILL, RUN and DONE a start bit of 0 returns the machine to IDLE; a RUN cycle
in which the start bit is 0 still writes its word. The lane select is taken from
the copy of CAP_CTRL in every IDLE cycle and held from FILL to DONE, so a change
of the lane while the start bit stays 1 acts at the next capture. The valid bits
of the delay line and of the word run on the free-running clock; only the data
registers sit behind the capture path's clock gate. The capture
runs whatever the valid bits are. A new capture therefore needs a write of 0
and then of 1 to the start bit. The SRAM contents survive both resets.

Test mode
---------

When ``scan_mode`` is 1, both levels force ``ring_in_valid`` and
``ring_in_data`` to 0 ahead of their first flip-flop, the tile forces
``smp_valid`` and ``smp_data`` to 0, and the top forces ``fe_valid`` and
``fe_data`` to 0. The rclk domain is clocked from dclk, the reset
synchronizers are bypassed (the reset ports drive the resets directly), the
SRAM outputs are blocked to 0 and their enables held off. The clock gates are
enabled by ``scan_en``.

Larimar-DFE design review
=========================

Before any design work the plan of Larimar-DFE was reviewed against its
requirements. Concrete cases were worked through it step by step (area and pins
against the floorplan, timing budgets across the levels and corners, the clock
and power plans, and the design's own hazards), and each fault was shown with
its failing case. Every finding below was fixed in the plan, which became the
Larimar-DFE specification. Rows R1 to R16 are the review's findings. Rows P1 to
P7 are cases that we found later by reading the plan and the design in the same
way.

Each row names the testbench run, script or sign-off run that covers it, and
whether it passes on the design as it stands. The testbench runs are those of
the tile testbench (``tb/dfe_lane_tb.sv``) and of the top testbench
(``tb/dfe_top_tb.sv``), and every one of them passes in the bench check of
``signoff run`` at both levels (``runs/signoff.csv`` names the run). A row
whose run has not passed says so. Where the specification answers a finding
differently from the plan, the fix says how and why.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1. The phase rule had the wrong sign.
     - A reflection of +20 LSB at 100.5 UI, with the tap at A = 20, D = 100,
       p = 2, stepped p down to 0, and the tap dithered around 100 UI with up
       to 30 LSB left.
     - serious
     - The phase follows sign(e) sign(A) sign(L(far) - L(near)).
     - Tile run ``fraction`` (passes): a half-UI reflection pulls p to 4, and
       a reflection between two integer delays is tracked across a delay step.
   * - R2. The amplitude rule took the sign of A from the weights.
     - From reset A = 0, so both weights were 0, A never moved and a negative
       reflection was never cancelled.
     - serious
     - The amplitude follows sign(e) sign((8 - p) L(near) + p L(far)), which
       uses the phase alone.
     - Tile run ``negative_tap`` (passes): a negative reflection, with the tap
       starting at 0, converges to a negative amplitude.
   * - R3. The adaptation could not see the tap pairs.
     - With block b in T3 the history holds blocks b to b-3, but at D = 76
       symbol 0 needs block b-4, and at D = 139 blocks b-5 and b-6.
     - serious
     - T1 registers each tap's pair, which is delayed with y to meet its
       decisions. The specification keeps the raw decisions rather than their
       levels, because the levels follow from them and the decisions are half
       as wide.
     - Tile run ``delay_range`` (passes): taps at D = 76 and D = 139 adapt to
       reflections placed there.
   * - R4. The phase accumulator saturated, so the delay could never step.
     - Counting up, p reached 3 at 0x60000 and then stayed at 0x7FFFF.
     - serious
     - The phase accumulator is unsigned and wraps. Its carry and borrow step
       the delay, which holds only at D = 139 with p = 7 and at D = 76 with
       p = 0.
     - Tile runs ``fraction`` (steps both ways), ``delay_range`` (holds at both
       ends) and ``saturate`` (the other accumulators saturate), all passing.
   * - R5. A ring read could not return dclk status within its node's rclk
       cycle.
     - The request needs about 2.8 ns on dclk and the acknowledge two rclk
       edges, so the frame had left before its data existed. Capture reads had
       the same fault.
     - serious
     - A write to SNAP copies all dclk status into rclk shadows in one
       handshake, and reads return the shadows. A capture word is fetched into
       a 256-bit rclk register. An access during either returns the error bit.
     - Tile run ``ring``, top runs ``ring`` and ``capture`` (pass): a read
       during a snapshot or a fetch returns the error bit, and the fields of
       one snapshot come from one cycle.
   * - R6. The toggle handshake replayed a write after a reset of one domain.
     - After one write, ``rrst_n`` alone zeroed the request while the dclk
       side held 1, so the copy took reset data. ``drst_n`` alone replayed the
       last write and restarted a capture.
     - serious
     - A four-phase level handshake whose request ``rrst_n`` clears, holding
       registers without reset, and commands as levels. The specification adds
       the reload rules of P3 and P5.
     - Tile runs ``resets`` and ``reload``, top run ``resets`` (pass): each
       reset alone in traffic, after an odd number of writes, leaves the copies
       as written, and a write in flight lands once.
   * - R7. No reset reached the dclk copies.
     - At power-up the copies were unknown, so the weights, the decisions and
       the lane's clock gate went to X. After the self-test the lane ran on
       pattern bits. A disabled lane could not be enabled again, because its
       gate stopped its own channel.
     - serious
     - ``drst_n`` resets the copies, a domain that leaves reset alone is
       reloaded from the other, and the copies and handshake run outside the
       lane's gate. The specification goes further. It reloads after every
       dclk reset, power-up included, and holds the lane until the reload ends
       (P3), because a copy that reset alone would otherwise run on defaults
       while the ring registers hold other values.
     - Four-state reset simulation (``make xstate``, passes at both levels):
       no control output is unknown after reset. Tile runs ``resets`` and
       ``disable``, top run ``disable`` (pass).
   * - R8. The valid flops were clock-gated on valid, so valid stuck at 1.
     - With ``fe_valid`` at 1 and then 0, the feeder's valid flop was not
       clocked, and the tile decided and adapted on the same block twice.
     - serious
     - Valid flops load every cycle, and only data registers are gated.
     - Tile run ``gaps`` and top run ``gaps`` (pass): single-cycle gaps at
       both levels.
   * - R9. The self-test captured unknown values from the top's inputs.
     - In a capture cycle the 1,600 feeder flops and the ring root loaded
       ``fe_*`` and ``ring_in_*``, which no pattern generator drives, and the
       signature became unpredictable.
     - serious
     - These inputs are forced to 0 ahead of their first flop when
       ``scan_mode`` is 1. The specification also forces the tile's ``smp_*``
       and ``ring_in_*``, so that a tile's chains are free of X when it is
       checked alone. The price is that the wires from the feeder registers
       into T0 are not observed in capture.
     - Scan shift simulation (``make scan-sim``, passes at both levels),
       whose capture with X on every functional input leaves no X in any
       chain.
   * - R10. The crossings merged by the test clock were untimed in capture.
     - The rclk tree has no latency target, and about -130 ps of hold was
       estimated on the copy loads. Mode ``func`` treats these paths as
       asynchronous, and a shift mode with ``scan_en`` held at 1 disables the
       data paths.
     - serious
     - Mode ``shift`` holds only ``scan_mode`` and leaves ``scan_en`` free,
       so capture at 100 MHz is timed too.
     - ``signoff run`` of each level, mode ``shift``, setup and hold at SS
       and FF, with these paths in the report. The tile passes
       (``runs/signoff_dfe_lane.rst``); the top's result is in
       ``runs/signoff_dfe_top.rst``.
   * - R11. T1 could not close within the SLVT cap and the RVT floor.
     - The window shifter, level select, carry-save tree and a 12-bit add came
       to about 1,067 ps in LVT and 879 ps in SLVT against 896 ps, while T3 was
       nearly idle.
     - serious
     - T1 ends in carry-save form, T2 does the add, the slicers and the maps,
       and T3 the prefix resolution and the h1 select. T3 and the history sit
       beside T1. The specification's own count (section Derived sizes and
       margins) gives about 770 ps for T1 in LVT with the derate and
       uncertainty, before wires, against 941 ps.
     - First placed timing at SS by stage (``runs/lane_placement.rst``), the
       Vt-mix script (``make vt-mix``, passes), and ``signoff run`` of the
       tile in mode ``func`` (passes, ``runs/signoff_dfe_lane.rst``).
   * - R12. Rotated SRAMs could not reach an M5 macro grid.
     - Rotated by 90 degrees, the SRAM's M4 supply stripes run parallel to the
       M5 straps, and its pins leave the M4 tracks.
     - serious
     - The SRAMs stand upright (R0 and MY) as two facing pairs, and the top is
       about 230 um tall.
     - The flow's check for unconnected supplies and illegal macros in CI, and
       the macros and grid checks of ``signoff run`` of the top
       (``runs/signoff_dfe_top.rst``).
   * - R13. The 104 chains were not within two flops of each other.
     - The top's chains held about 403 flops and the tile's about 210, so
       every load took 403 shifts.
     - serious
     - k top flops go in front of each tile chain. The plan estimated k at
       about 15. The specification counts the flops from the registers of the
       Larimar-DFE interface, which adds the adaptation's delay registers, the
       snapshot registers and the capture's delay line, and gets k of 15 or 16
       with chains of 329 or 330 flops. The RTL as it stands gives k near 16
       as well (estimates, set again from synthesis).
     - Scan shift simulation (``make scan-sim``, passes), which prints the
       length of each chain.
   * - R14. Reset release between the levels.
     - With equal synchronizers, a block that the top accepted in its first
       cycle after reset could reach a tile still in reset.
     - minor
     - The top's synchronizers have four stages and the tile's two.
     - Top run ``resets`` (passes): an access in the first cycle after each
       reset.
   * - R15. Latency had two counts.
     - The plan stated latency both in cycles and in register stages, which
       differ by one, so a testbench could pass the limit by one count and
       fail it by the other.
     - minor
     - Latency is counted in register stages from port to port, five in the
       tile and seven at the top.
     - Tile and top runs ``workload`` (pass), whose latency figures (5 and 7)
       are held to the specification's 8 and 11.
   * - R16. The tile's clock tree meets 250 ps only with LVT clock cells.
     - A Vt swap in the leakage-recovery ECO that reached the clock buffers
       would add about 70 ps in the tile and break the 595 ps cap.
     - minor
     - The clock network keeps its Vt in the ECO.
     - Leakage-recovery ECO (``make eco-lane``, ``eco-top``, run record
       Leakage-recovery ECO on the tile and the top): no cell on a clock net
       is swapped, and the ECO's sign-off holds the clock tree to the closed
       layout (``[frozen]`` ``clock_tree``). Flat timing of the ECO layouts
       (``make eco-checks``) gives dclk insertion of 498.4 to 560.0 ps at SS
       and a skew of 61.5 ps, the same as the closed layouts (run record
       Clean sign-off of both levels). RVT rises from 72.0% to 78.3% of the tile's
       cells and leakage at TT falls from 26.6 to 21.1 uW a tile, an
       estimate.
   * - P1. The FEC output budget cannot be met if port delays count from the
       clock port.
     - With about 500 ps of insertion, our output register launches about
       670 ps after the dclk port edge, and the FEC's 470 ps of output delay
       leaves 471 ps, so the port misses by about 200 ps.
     - serious
     - Port budgets count from the mean register arrival, and the front end
       and the FEC must clock their registers at that latency (Larimar-DFE
       specification, section Port budgets and the neighbours' clock latency).
     - ``signoff run`` of the top, timing, with the clocks check and the port
       budgets, and the flat timing script (``make flat-timing``). Results in
       ``runs/signoff_dfe_top.rst``.
   * - P2. Disabling a lane in traffic could leave ``dec_valid`` stuck high.
     - If the valid flops sat behind the lane's clock gate, a lane disabled
       while ``dec_valid`` was 1 would hold it at 1, and the FEC would take the
       last block again every cycle.
     - serious
     - The valid flops run on the free-running clock and are forced to 0 when
       the lane stops.
     - Tile run ``disable`` and top run ``disable`` (pass).
   * - P3. After ``drst_n`` alone, traffic could be equalized before the
       settings are restored.
     - The copies hold their defaults until the reload has sent them again, so
       for about 80 rclk cycles the lane would decide live traffic on default
       weights and mark it valid.
     - serious
     - ``cfg_ready`` falls with the reset and stops the lane, so blocks are
       dropped until the reload's READY lands.
     - Tile run ``resets`` (passes).
   * - P4. A dclk reset could restart a finished capture and overwrite it.
     - The reload would send CAP_CTRL with its start bit still set, so the
       capture would leave IDLE again and overwrite the buffer before it was
       read.
     - minor
     - The rclk side clears the capture start bit when it sees the dclk
       domain reset, before it reloads.
     - Top run ``capture`` (passes).
   * - P5. A second reset during a reload could leave a mix of default and
       user settings.
     - A ``drst_n`` during READBACK could copy defaults into some rclk
       registers while others kept user values, and a ``drst_n`` during LOAD
       could let READY start the lane with only part of its registers sent.
     - serious
     - READY sets ``cfg_ready`` only if no reset has cleared the loading flag
       since START, and otherwise LOAD starts again. CONFIRM checks the ready
       flag for three cycles after READBACK and otherwise resets the rclk registers and loads
       the defaults into both domains.
     - Tile run ``reload`` (passes).
   * - P6. A snapshot or fetch met by ``drst_n`` returned zeros.
     - A SNAP or CAP_ADDR transfer acknowledged before a ``drst_n`` still
       finished from ``ack_s2`` after the reset, and loaded the shadows or
       CAP_WORD from the snapshot or fetch register that the reset had
       cleared, without an error bit (releases 1.1 and 1.2).
     - serious
     - The snapshot and fetch registers keep their values through
       ``drst_n``, so such a transfer finishes with the status of one dclk
       cycle before the reset or the word at its address.
     - Tile run ``resets``, top run ``fetch_resets`` and ``make
       fetch-bench`` (pass; they failed before the fix, run record Reset
       mend); with three floating taps, ``make taps-bench`` (passes).
   * - P7. Reset assertion reached data pins at any phase.
     - Each synchronizer cleared its stages asynchronously, so an ``rrst_n``
       inside a flop's setup window could load part of the holding registers
       and raise ``req``, and a copy then took a value that no frame carried
       (releases 1.1 and 1.2).
     - serious
     - The raw reset enters each synchronizer at its first stage only, so
       the synchronized reset changes only at a rising edge of its clock.
     - The assertion in ``reset_sync``, in every run; tile run ``resets`` and
       top run ``reset_phases`` assert each raw reset between edges (pass;
       they failed before the fix), and with three floating taps in ``make
       taps-bench`` (passes). The tile's ``resets`` run also holds ``rrst_n``
       low across single edges in test mode, where the synchronized reset
       must follow the port at once (passes).

Open question
-------------

The requirements name a module power budget at the hot case but give no
figure. We report power and leakage at SS, 100 C, and at TT before and after
the leakage recovery, and judge none of them against a number until a budget
is set.

Hold padding recovery
=====================

Release 1.1's top (commit 333ea53) is signed off with 8,286 hold buffers,
30% of its 28,039 placed cells. The run record Hold padding by cause traced
most of them, but left open why the repair after detailed routing put in
2,168 more, and it supposed that the router's extraction read those paths
20 to 30 ps tighter than sign-off does. This record finds the cause, and
describes release 1.2: a power and area ECO on release 1.1's top that takes
out the padding that sign-off's timing shows to be unneeded. The tile and
its release 1.1 patch stay as they are.

Runs of this record:

============ =================================================================
Run          What
============ =================================================================
rec-cause-1  ``make recovery-cause`` at commit 22e3243: the pre-repair top,
             the router's and sign-off's timing of it, two replays of the
             repair
rec-top-1    ``make recovery-top`` at commit 22e3243, its trial sign-off and
             own checks; flat timing failed (section Attempts)
rec-top-2    the same with the ring inputs' 40 ps lead (commit 7be6bb2); flat
             timing failed again (section Attempts)
rec-top-3    the same, keeping every hold buffer on a path from the ring
             inputs; its sign-off with ``--record`` and its own checks
             (section Result)
rec-lane-1   ``make recovery-tile-padding``: the tile's padding, measured
============ =================================================================

The cause
---------

The repair after detailed routing (``tools/hooks/top_route_repair.tcl``)
repairs setup and hold on the router's extraction of the routed top, with
a hold margin of 10 ps at FF. On release 1.0's top it found 362 endpoints
short of that margin and put in 2,168 hold buffers and resized 1,740 cells
(``5_2_route.log``): six buffers an endpoint, not one.

``make recovery-cause`` (``tools/recovery_cause.mk``) routes the closed
top's globally routed database in detail as the route step does, times it
as the repair does, and times the same layout as sign-off does. It then
replays the repair on it (``repair_timing -hold -hold_margin 10``, the delay
cells freed as in the hook), and once more with the repair's option that
keeps nothing in hand at ends that meet the margin (``tools/README.rst``). In
rec-cause-1 (``build/recovery/cause/cause.txt``), at FF:

===================================================== =================== ===================
Endpoints the router reads below +10 ps               func: 23            shift: 336
===================================================== =================== ===================
Sign-off minus router, median (p10 to p90), ps        -0.2 (-0.4 to 17.6) -3.6 (-5.0 to -2.1)
Needed to reach +10 ps, median (p90), ps              10.5 (26.0)         11.1 (17.7)
Replay as the flow: buffers / resized cells           2,060 / 1,708         (358 endpoints)
Replay as the flow: added, median (p90), ps           38.1 (55.3)         56.9 (76.8)
Replay as the flow: slack after, least / median, ps   +30.1 / +38.2       +14.0 / +58.2
Replay, nothing in hand: buffers / resized cells       346 / 18              (358 endpoints)
Replay, nothing in hand: added, median (p90), ps       22.8 (38.7)         27.9 (52.3)
Replay, nothing in hand: slack after, least / median  +15.0 / +21.2       +15.0 / +26.2
===================================================== =================== ===================

So the router does not read these paths 20 to 30 ps tighter than sign-off:
in shift mode sign-off reads them 3.6 ps tighter (median), and in the
functional mode within 0.4 ps, apart from the ring inputs, whose minimum
delay the flow's repairs take 40 ps lower on purpose
(``TOP_RING_INPUT_HOLD_LEAD``; section Attempts). The padding comes from the
repair itself: by its own timing, right after it, it added a median of 38
and 57 ps where 10.5 and 11 ps were needed, and left the padded endpoints at
a median of +38 and +58 ps against its margin of +10 ps. With
that option the same repair reaches the same margin everywhere
(least +10.4 and +10.2 ps over all endpoints) with 346 buffers instead of
2,060, when it keeps nothing in hand at ends that meet the margin. The term that differs is therefore the repair's own target on ends
that already meet the margin, not any term of the timing.

The two timings side by side, on release 1.1's top at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's timing here is the repair's own set-up (the flow's modes and
its selective extraction) on the routed database; sign-off's is its own
session (its extraction with via resistance, one mode and corner a session,
the parasitics read before the constraints). Times in ps.

Path A is ``fe_data[0]`` to ``u_feeder.g_lane[0].samples[0]`` (functional
mode), path B the scan hop ``u_root.cap_word[171]`` to
``u_capture.fetch_word[109]`` (shift mode).

====================================== ================ ================ ============ ============
Term                                   A, router        A, sign-off      B, router    B, sign-off
====================================== ================ ================ ============ ============
Reference register of the input delay  ``u_capture.     ``u_capture.     (launch      (launch
                                       count[5]``       sample_data      register)    register)
                                                        [700]``
Clock at the reference or launch pin   315.28           338.54           308.26       332.86
Clock at the capture register          376.54           399.80           369.86       394.63
Common-path credit (CRPR)              0.00             0.00             0.00         0.00
Derates, early and late                0.95, 1.05       0.95, 1.05       0.95, 1.05   0.95, 1.05
Clock uncertainty                      10.00            10.00            10.00        10.00
Library hold requirement               -5.18            -5.16            7.09         7.19
Hold slack                             +36.54           +35.30           +61.23       +54.67
====================================== ================ ================ ============ ============

The clock arrives 23 to 25 ps later everywhere in sign-off's session: its
extraction gives the cuts the platform's via resistance (V1 to V3 17.2 ohm,
V4 and V5 11.8, V6 and V7 8.2, V8 6.3), which the router's extraction does
not have, so the clock trees' wires are slower (``dclk_registers_net`` 16.81
against 23.40 ps). Launch and capture move together, and so do the
reference register of the port budgets and the capture register, so the
slack moves by 1.2 and 6.6 ps only. The router also chooses the reference
register of the port budgets when it reads the SDC, before any wire is
extracted (``count[5]``), where sign-off reads the parasitics first
(``sample_data[700]``); on path A the reference and the capture register
moved by the same 23.26 ps. The data paths' wires and slews differ
by the via resistance too; on the scan hop, sign-off's data arrives 6.4 ps
earlier. None of this is 20 to 30 ps, and in shift mode it goes the other
way.

The ECO's own timing
~~~~~~~~~~~~~~~~~~~~

The ECO times with OpenSTA in OpenROAD, set up as sign-off's session:
``eco/recovery/extract.tcl`` (the platform's rules with the cut resistances
of its RC settings; on release 1.1's top it gave sign-off's SPEF byte for
byte apart from the date), ``eco/recovery/seq_lib.awk`` (sign-off's copy of
the clock gate's timing, byte for byte), and ``eco/recovery/timing.tcl``
(one mode and corner a session, the parasitics before the constraints).
The layout tool's own timer, with the same inputs, read the output ports
and some register inputs in shift mode up to 47 ps apart from sign-off
(``tools/README.rst``), so it judges nothing here.

``make recovery-agreement`` compares the ECO's hold slack at FF with
sign-off's ``sta.tsv`` on every endpoint that the repair after detailed
routing padded: the 2,064 registers, macro pins and ports that the logic
after its 2,170 cells (the cells of ``5_2_route.odb`` that ``5_1_grt.odb``
lacks) ends at. Those timed in each mode:

================================ ====== ======== ======== ======== ======== =========
Layout and sign-off run          Mode   Compared p50 ps   p90 ps   p99 ps   Max ps
================================ ====== ======== ======== ======== ======== =========
Release 1.1's top (step-top-4)   func   1,702    0.000    0.000    0.000    0.001
\                                shift  1,151    0.000    0.000    0.000    0.001
Recovered top (rec-top-3)        func   1,702    0.000    0.000    0.000    0.001
\                                shift  1,151    0.000    0.000    0.000    0.001
================================ ====== ======== ======== ======== ======== =========

Every padded endpoint timed in a mode is timed by both, and none differs by
more than 0.001 ps (the reports' last digit), against the bound of 2 ps.
The sign-off run of step-top-4 here is this job's ``--only parasitics,slack``
run of ``dfe_top_step`` on the same layout; the recovered top's is the
``--record`` sign-off of rec-top-3 (rec-top-1's gave the same figures).

The ECO
-------

``make recovery-top`` (``eco/recovery/recovery.mk``) starts from release
1.1's top (``build/step/dfe_top``, the top after its leakage recovery) and
the patched tile's views (``build/step/dfe_lane/views``), and writes
``build/recovery/dfe_top``:

1. ``extract.tcl`` extracts the start as sign-off does.
2. ``choose.py`` chooses the removals. Every hold buffer (a buffer or delay
   cell named ``hold*`` that does not join two ports) is a candidate. Its
   cost is what a path loses with it: from the pin that drives its input to
   the last of its loads, its wires included. Candidates are taken in
   groups of equal ends (registers, macro pins, ports), one group of any
   set of shared ends a round, smallest cost first, while the sum stays
   within the group's least hold slack at FF, in both modes, less the
   margin (10 ps) and a guard (2 ps). A removed cell is then timed as a cell
   of no delay, and the next round times the rest again. The functional
   mode is judged with the ring inputs' minimum delay 40 ps lower, as in
   the flow's repairs, and hold buffers on paths from the ring inputs stay
   (section Attempts).
3. ``attempts.sh`` removes them from the start layout (``patch.tcl``: the
   input net takes over the output net's loads, or the other way where a
   port must keep its net; fill takes the gaps), routes the joined nets
   alone with every other net held as special wiring, splices their wiring
   into the patched layout (``eco/step/splice.py``), and reads it afresh
   (``final.tcl``: no open net, legal placement, the router's check, with
   one repair pass where the splice left a fault). It extracts and times
   the result in both modes at FF and SS, and ``restore.py`` gives back
   every removal upstream of an endpoint below its floor, and every removal
   whose nets couple, before or after, to a net of that endpoint's whole
   path (data, launch and capture clock). The floor is +10 ps, or the
   start's slack where that was thinner; an endpoint that no removal feeds
   may lose 0.5 ps to its neighbours' new wires, but never goes below its
   mode's least hold in the start. The first attempt that gives nothing
   back and keeps setup at SS at +15 ps or more (the leakage ECO's floor)
   is the result.
4. The GDS (with the patched tile's), the leakage at TT and SS, the layers
   changed (``layers.py``), the cell classes before and after, and the
   top's views over the patched tile's, one corner a session.

Attempts
~~~~~~~~

Each correction below went into the next run because a routed result
showed its cause.

- Cost = the cell's delay alone, guard 2 ps (trial runs outside make): the
  routed result lost up to 44 ps more than predicted at
  ``u_capture.fetch_word[106]/SI`` (+46.4 to +2.1 ps): removing an HB2 took
  its 34 ps, and the HB4 before it, which then drove the register directly,
  got 7.8 ps faster with less load, and the hold requirement rose 1.4 ps
  with the sharper slew. The cost now counts the cell's wires; the driver's
  lighter load is what the routed attempts catch.
- Three scan hops already below the margin (``u_capture.fetch_word[89]``,
  ``[64]`` and ``[105]``) lost 0.1 to 0.4 ps with no removal on their
  paths: rerouted nets beside their launch clock trunk changed its
  coupling. The restore step now gives back removals beside a path's nets.
- rec-top-1: 2,958 chosen, 132 and then none given back in two attempts,
  2,826 removed. Sign-off's trial run read setup +52.4 ps and hold +5.2 ps,
  and the own checks passed, except flat timing: ``ring_in_data[17]`` to
  ``u_root.u_frame.ring_out_data[17]`` read -31.2 ps of hold at FF in the
  functional mode (five ring inputs below zero). Flat timing refers the
  ring inputs to the mean of every rclk register of the hierarchy, the
  tiles' too, and reads them about 40 ps tighter than the top's own
  timing; this is why the flow's repairs take the ring inputs' minimum
  delay 40 ps lower. The ECO then judged the functional mode with the same
  lead (``REC_RING_LEAD_PS``), and still writes sign-off's own reading for
  the comparisons.
- rec-top-2: 2,935 chosen, 141 and 46 given back, 2,748 removed. Sign-off
  (all 30 other checks passed; ``record`` asked for a ``--record`` run)
  read setup +52.6 ps, hold +5.0 ps, cell area 3,620.8 um2 and power
  160.85 mW. Its first own checks read flat hold at +2.5 ps, on SPEF that
  ``final.tcl`` had extracted without via resistance: the platform's RC
  settings were read with no units set, so the cuts' kilohms were taken as
  ohms. With the flow's extraction (the units set first, as
  ``scripts/handoff_layout.tcl`` does; it reproduced release 1.1's SPEF on
  all but one of 31,070 nets), flat timing read ``ring_in_data[29]`` to
  ``u_root.u_frame.ring_out_data[29]`` at -3.0 ps, after two removals that
  the lead allowed: flat timing reads that path 57 ps tighter than the
  top's own timing, not 40. The top's timing cannot judge the ring inputs,
  so the ECO now keeps every hold buffer on a path from them
  (``REC_KEEP_FROM``; 322 of the 8,286).
- rec-top-3: see Result.

Result
------

rec-top-3, at commit 4f4cb19 (configuration goals and pending row
settled in the commit after it), on this session's build: 2,887 removals
chosen, 127 given back by the first attempt (four endpoints below +10 ps
and one scan hop below its start, with the removals beside their paths),
none by the second; 2,760 removed. The router's check found 21 faults on
the spliced layout, which its one repair pass mended (``final.tcl``).
``signoff run signoff/dfe_top_recovery.toml --record``: SIGNOFF PASS, 30
checks passed (antenna, rebuilt, faults and record not applicable),
``[frozen]`` included; its last line::

  SIGNOFF PASS dfe_top_recovery: 30 passed; not applicable: antenna, rebuilt, faults, record

``make recovery-checks`` passed every check with its bad case: the except
list, the layout check (the same 36 items pass and 5 fail as on release
1.1's top), scan shift through all 104 chains, the four-state reset check
on the RTL and the netlist, the Vt mix, flat timing, and the view check of
the new top views at SS and FF in both modes (at most +4.4 ps optimistic on
the top, bound +6 ps).

======================================== ================= =================
Figure                                   Release 1.1 top   Release 1.2 top
                                         (step-top-4)      (rec-top-3)
======================================== ================= =================
Hold buffers                             8,286             5,526
- front-end inputs                       3,728             2,500
- scan                                   2,414             1,353
- ring                                   1,832             1,652
- tile to output stage                   134               5
- output stage to ports                  102               0
- capture buffer                         58                1
- resets                                 18                15
Placed cells (sign-off)                  28,039            25,279
Cell area (sign-off)                     3,797.9 um2       3,620.0 um2
Setup at SS (sign-off)                   +54.9 ps          +52.4 ps
Hold at FF, func / shift (sign-off)      +13.5 / +5.0 ps   +12.9 / +5.5 ps
Flat setup at SS / hold at FF            +8.8 / +3.0 ps    +8.8 / +2.9 ps
Flat raw reset at SS, dclk skew at SS    +132.3 / 61.5 ps  +132.3 / 61.7 ps
Power at TT on the workload (sign-off)   161.19 mW         160.85 mW
Leakage at TT (sign-off)                 0.532 mW          0.5322 mW
Top's own cells' leakage, TT / SS        13.515 / 112.85   13.408 / 111.26
(``eco/leakage.tcl``, uW)
RVT share, top / block (``vt-mix``)      98.4% / 80.5%     98.2% / 80.3%
======================================== ================= =================

The leakage and power that sign-off reports hold the SRAMs (515.6 uW of
leakage each way, an estimate) and the tiles, so the top's own cells'
leakage shows the change better: 0.8% at TT and 1.4% at SS. The RVT share
falls a little, since the removed buffers were RVT. Of the 2,760 removed,
1,681 were put in by the repair after detailed routing (of its 2,170) and
1,079 by the earlier repairs; by cell, 2,048 HB1, 213 HB2, 315 HB3, 28 HB4
and 156 BUF. The hold buffer counts come from ``scripts/cell_classes.py``,
as ``make cell-classes`` counts them, on the start's and the result's
netlists (``build/recovery/dfe_top/cell_classes*.txt``).

The least hold in sign-off grew from +4.956 to +5.462 ps (a scan hop in
shift mode at FF), and setup kept +52.4 ps against the floor of +15 ps.
Flat hold at FF is +2.9 ps against release 1.1's +3.0 ps, at
``ring_in_valid``, whose path has no removal: the new wires beside it
moved its slack by 0.02 ps in the top's own timing. That misses the
target of no thinner than release 1.1, and stands in ``signoff/pending``.

Changed layers (``layers.py``, segments and vias that went and came):

======== ============ ============ ============ ============
Layer    Items gone   Items came   um gone      um came
======== ============ ============ ============ ============
M2       9,140        3,287        2,357.7      1,258.0
M3       6,223        3,033        6,481.4      6,425.2
M4       1,307        838          1,260.2      826.3
M5       534          406          5,507.4      5,772.8
M6       157          71           455.4        392.3
M7       54           9            2,130.4      156.9
V1 to V6 19,689 vias  7,760 vias
======== ============ ============ ============ ============

M1, V7, M8, V8 and M9 are unchanged, and so is all supply wiring; the
``[frozen]`` table holds V7 to M9 whole. 5,234 nets changed: the 2,450
joined nets, the 2,760 nets that went, and 24 that the repair pass moved.

The tile's padding
------------------

``make recovery-tile-padding`` runs the same choice on release 1.1's
patched tile alone (rec-lane-1), with the tile's constraints, at FF in both
modes, and removes nothing. Of the tile's 2,621 hold buffers (``make
cell-classes`` on the patched tile; release 1.0's tile has 2,606), the
tile's own timing shows 959 to be unneeded at +10 ps with the 2 ps guard:

============================== ============ ===============
Group                          Hold buffers Unneeded
============================== ============ ===============
Ring                           1,278        166
Scan                           896          471
Internal                       433          315
Scan enable                    7            6
Resets                         7            1
Total                          2,621        959
============================== ============ ===============

This is an upper bound for a later recovery of the tile, which is placed
eight times (7,672 buffers in the block). No attempt was routed: on the
top, routing gave back 4.5% of the chosen removals. The tile's paths also
read 4 to 6 ps worse in flat timing than alone (run record Flat timing),
which this count does not allow for, and the tile's timing here has no
lead of the kind that the top's ring inputs needed.

Timing views against flat timing
================================

The top's sign-off times every ``u_laneN`` through the tile's Liberty view,
and the chip will time ``dfe_top`` through the top's own views in the same
way. Each level now has a view of each mode at each corner: ``LEVEL_CORNER``
from the functional constraints and ``LEVEL_shift_CORNER`` from the shift
constraints. We compared every view with flat timing of the routed
hierarchy, port by port, on the layouts of lane-route-4 and top-route-14.

``make -f scripts/view_checks.mk view-check`` runs the comparison and
``make -f scripts/view_checks.mk view-check-fails`` its bad cases. Each
level, mode, corner and style (through the view, or flat) is one session of
sta with one thread, three side by side. The eighteen sessions took
9.7 minutes on top-route-14, each flat one 2 to 5 minutes.

Views
-----

``make views LEVEL=dfe_lane`` writes the tile's six models and the LEF,
``make top-views`` the top's. Each model is written in a session of its own
from the mode's constraints without their ``set_driving_cell`` lines. The
LEF comes from the functional SS session.

The top's shift models are written over the tile's shift models. Over the
functional ones, as before, the top's shift model took the tile's clock
insertion into its reset arcs and read ``drst_n`` 346.7 ps optimistic in
setup at SS (top-route-10). Written over the tile's shift models, the same
port matches flat timing within 0.5 ps.

Method
------

**The tile's view.** The top is timed twice with the same top netlist, top
SPEF and mode SDC: once with each tile as its Liberty view of that mode, and
once flat, with the tile's netlist and SPEF under every ``u_laneN``. For each
of the 346 ports of each copy (clock pins aside) we read the worst setup and
hold slack of the paths through the port, and at an output also the latest
and earliest arrival. An input's paths are those through its loads inside
the tile, which is the view's own pin in the first style and the tile's
first cells in the second. An output's paths are those through its loads
outside the tile, the same leaf pins in both styles.

**The top's view.** A harness holds one ``dfe_top`` cell of the view, with
the top's ports. It is timed against the flat hierarchy with the mode's SDC,
in which every port delay counts from the clock's ideal edge at its port,
since that is the edge the view is written against. Driver and load are the
SDC's (``BUFx2_ASAP7_75t_R``, 4 fF).

Every session checks that it has read the view of its own mode and corner
(the library name, such as ``dfe_lane_shift_SS``), so a functional view in
a shift session stops the check.

Three settings keep the two styles comparable:

- The port budgets count from the mean register arrival, and in the flat
  session that mean would take in the tiles' 23,512 dclk clock pins as well
  (top-route-10). Both styles take the mean over the top's own registers,
  as sign-off does with the tiles as views, so both use the same reference
  pins.
- CRPR is off in both styles. The slack of a pin away from the endpoints
  carries the CRPR credit of whichever path set the endpoint's required time
  (530.8 ps at ``u_lane2/smp_data[87]`` on top-route-10, where the worst
  path through the pin had 496.4 ps). Every compared path leaves the common
  clock path in the top's tree, ahead of the tile's clock pin, so the credit
  is the same in both styles and no difference changes.
- The derates stay in both styles. The views are written without them, and
  they apply to a view's arcs as to any cell.

Bounds
------

A port fails where the view is more than 6 ps optimistic (more slack, a later
required time, an earlier latest or a later earliest arrival than flat) or
more than 20 ps pessimistic.

The optimistic bound is the margin that the tile keeps for flat timing. Hold
inside a block reads 4 to 6 ps worse flat than alone on ASAP7, so a view that
hides more than that can pass a sign-off that flat timing fails. What a view
loses by itself (interpolation in the 8 by 8 tables, the pin capacitance in
place of the net behind the pin) came to at most 5.0 ps at either level on
top-route-10 and 4.6 ps on top-route-14. The pessimistic bound is looser because a pessimistic view
only costs margin. Beyond 20 ps a view would ask the top for hold buffers
that flat timing does not need. The worst seen so far is the top view's hold
at ``ring_in_data[27]`` on top-route-14, 18.8 ps.

Ports not judged
----------------

In the functional mode ``drst_n`` and ``rrst_n`` (the top's ports and every
tile's pins) are bounded by ``set_max_delay 941 -ignore_clock_latency``. A
Liberty view can't carry that bound. ``write_timing_model`` turns the path to
a synchronizer's clear pin into a setup arc against its clock pin, with the
level's clock latency folded into the arc. These ports are therefore left
out of the functional comparison and printed as ``not judged`` with their
view and flat figures. The bounds themselves are checked by
``make flat-timing``, which passes.

The shift constraints time the resets as plain inputs against dclk, and
there they are judged like any other port.

Results
-------

Differences in ps over setup and hold slack and latest and earliest
arrival, positive where the view is optimistic, with the port of the worst.
The resets of the functional rows are left out, and "Beyond" counts the
judged ports outside the bounds. The tile's rows count all eight copies.

===== ===== ====== ============================================ ======================================== ======
Level Mode  Corner Most optimistic                              Most pessimistic                         Beyond
===== ===== ====== ============================================ ======================================== ======
tile  func  SS     +1.9 setup, ``u_lane4/ring_in_data[28]``     -10.4 hold, ``u_lane0/ring_in_data[27]`` 0
tile  func  FF     +1.7 setup, ``u_lane7/ring_out_data[27]``    -4.0 hold, ``u_lane2/ring_out_data[27]`` 0
tile  shift SS     +1.6 earliest, ``u_lane7/ring_out_data[27]`` -1.6 setup, ``u_lane7/dec_data[36]``     0
tile  shift FF     +2.2 setup, ``u_lane7/ring_out_data[27]``    -2.2 hold, ``u_lane7/ring_out_data[27]`` 0
top   func  SS     +4.6 setup, ``ring_in_data[23]``             -18.8 hold, ``ring_in_data[27]``         0
top   func  FF     +3.6 hold, ``ring_in_data[16]``              -11.7 hold, ``ring_in_data[27]``         0
top   shift SS     +1.8 hold, ``scan_in[3]``                    -3.1 setup, ``scan_out[91]``             0
top   shift FF     +2.1 hold, ``scan_in[3]``                    -3.3 setup, ``scan_out[66]``             0
===== ===== ====== ============================================ ======================================== ======

The check passed (``VIEW CHECK PASS``). In the shift rows the resets are
judged and stay within 1.3 ps (``u_lane2/rrst_n`` hold at SS) at the tile
and 1.0 ps (``drst_n``) at the top. The top's functional hold at
``ring_in_data[27]`` is the closest to a bound, 18.8 ps pessimistic at SS
where flat timing has more slack than the view.

The raw resets of the functional rows, not judged:

===== ====== ================ ================ ===================================
Level Corner ``drst_n`` setup ``rrst_n`` setup Worst, view and flat slack
===== ====== ================ ================ ===================================
tile  SS     +250.6 to +257.0 +151.5 to +165.8 ``u_lane6/drst_n``, 471.7 and 214.7
tile  FF     +147.4 to +158.0 +78.5 to +98.4   ``u_lane7/drst_n``, 661.4 and 503.4
top   SS     +510.5           +378.8           ``drst_n``, 669.5 and 159.0
top   FF     +327.8           +248.3           ``drst_n``, 831.2 and 503.4
===== ====== ================ ================ ===================================

The differences are about each level's own clock insertion, and the views
have no hold arc at these pins, as the constraints ask for none. Sign-off
of the top on the tile's views therefore reads every tile's reset pins up
to 257 ps optimistic, and the chip will read the top's 511 ps optimistic.
Flat timing has 159.0 ps left at ``drst_n`` at SS, where the view claims
669.5 ps.

Shift mode through the tile's functional view
---------------------------------------------

Sign-off takes one Liberty file a macro for each corner or role and has no
key for a mode, so the top's sign-off times the tiles through their
functional view in shift mode as well. The check times each tile shift
session a third time that way and prints the comparison, marked as reported
only. It decides nothing, because it does not judge a view of its own mode.

Differences in ps on top-route-14, positive where the view is optimistic.
The scan ports stay within the figure given, and the other ports within
1.6 ps.

====== ========== ==================================== ==================================== ===================================== ============================
Corner Scan ports ``ring_out_*``, latest               ``ring_out_*``, earliest             ``ring_out_*``, hold                  Resets, setup
====== ========== ==================================== ==================================== ===================================== ============================
SS     0.6        +155.6, ``u_lane0/ring_out_data[1]`` -140.7, ``u_lane0/ring_out_data[9]`` -119.4, ``u_lane7/ring_out_data[27]`` +1,235.1, ``u_lane7/rrst_n``
FF     0.4        +94.0, ``u_lane0/ring_out_data[1]``  -84.6, ``u_lane0/ring_out_data[27]`` -68.4, ``u_lane7/ring_out_data[27]``  +582.3, ``u_lane7/rrst_n``
====== ========== ==================================== ==================================== ===================================== ============================

The functional view is exact at the scan ports. At ``ring_out_*`` it is early,
because in test mode the tile's ring node takes dclk through the tile's own
test clock mux, while the functional view times those pins against
``rclk``. These paths have several ns of slack at the 10 ns test clock. At
the resets it has no hold arc where flat timing has removal slack. This is
what the top's sign-off sees in shift mode.

The check on the snapshot
-------------------------

We first ran the changed check on a copy of the layouts of lane-route-4 and
top-route-10. The tile's shift views matched
flat timing within 2.6 ps at SS and FF, resets included (1.3 ps). The top's
shift views of that run had been written over the tile's functional views
and failed at the resets::

  dfe_top_shift_ss: setup_slack beyond +6/-20 ps at 1 ports, the most +346.7 ps at drst_n
  dfe_top_shift_ss: hold_slack beyond +6/-20 ps at 2 ports, the most +180.8 ps at rrst_n

Written again over the tile's shift views, the SS one matched within 3.9 ps
at every port and 0.8 ps at the resets.

The bad cases
-------------

``make -f scripts/view_checks.mk view-check-fails`` cuts the setup arc of
``fe_valid[0]`` in the top's SS view by 30 ps
(``tests/cases/view_shift_arc.tcl``) and expects the check to fail on that
port by about 30 ps. It then expects the check to stop on a missing shift
view, on tables without ``drst_n`` and on a reported comparison without its
table. On top-route-14::

  beyond the bounds: dfe_top_func_ss  setup_slack  fe_valid[0]  +30.8  769.42  738.66
  view-check rejects the bad case, as it must
  view-check: missing .../dfe_lane_shift_SS.lib
    dfe_top_func_ss view: no row for the raw reset drst_n
    missing .../no_reset/dfe_top_func_ss_funcview.tsv
  view-check rejects missing views, rows and tables, as it must

The same cases failed in the same way on the copy of top-route-10.

Not run
-------

- TT, in either level. The sessions take ``VIEW_CHECK_CORNERS=tt`` as well.
- Sign-off's own extracted parasitics. Both styles read the layout tool's
  SPEF, from which the views were written, so the figures are those of the
  layout tool's extraction, not of sign-off's.
- The top's views of top-route-14 were written by the rules of
  ``make top-views`` (SS and FF of both modes) into a folder outside the
  top's build, and the check read them from there. The top's build still
  holds the functional views of top-route-10 and no shift views, so
  ``make top-views`` must run there before the hand-off.
- The tile's functional models in its build are those of lane-route-4 from
  before the view script took a mode. ``make views LEVEL=dfe_lane`` wrote
  the shift models beside them, and a full run of the target into another
  folder gave functional models identical to them byte for byte.
- CRPR is left out of every figure, so the check does not judge how sign-off
  credits the common clock path. With CRPR off, the sessions' own worst
  slacks are no sign-off figures.

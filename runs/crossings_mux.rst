Test clock mux and reset bypass seen through
============================================

Synthesis builds the wrappers ``clock_mux`` and the bypass of ``reset_sync``
(``scan_mode ? rst_n_in : stage``) without hazards, as an OA222 with a third,
redundant term of both data inputs::

  OA222x2_ASAP7_75t_R _39969_ (.Y(\u_rclk_mux.clk_out ),
    .A1(!scan_mode), .A2(dclk), .B1(scan_mode), .B2(rclk), .C1(dclk), .C2(rclk));

With ``scan_mode`` at 0 the cell passes rclk alone, but the timer cannot see
that the third term is redundant. In the functional mode dclk then reached
all 244 flops of the ring node beside rclk (``check_setup`` on the
synthesized netlist: 244 register pins with multiple clocks), and the raw
resets reached every register through the reset bypass, bounded only by
their set_max_delay (drst_n to ``u_resolve.decisions[25]``, 51 ps of slack
in lane-place-1). The sign-off crossing search, run on the placed layout of
lane-place-4, failed::

  FAIL  crossings    3 of 4 items passed
        fail unlisted/func: 6923 crossings with no [[crossing]] entry: drst_n (asynchronous)
        to va2 (dclk), rrst_n (asynchronous) to u_rclk_reset.stage[1] (dclk+rclk), ...

Fixes
-----

The functional SDCs now disable the timing arcs of the test clock mux from
every input but rclk. The timer then clocks the ring node by rclk alone and
``check_setup`` is clean. A stop of dclk's propagation at the mux's output or
at the ring node's clock pins gives the right clocks too, but
``check_setup`` still counts the pins as having two clocks. The reset bypass
has no such workaround, and its paths stay bounded by the resets'
set_max_delay.

Neither reaches the crossing search, which reads only case analysis. As
a trial (lane-place-mux) we gave both wrappers their cells, an INVx1 and an
AO22x1 each as ``clock_gate`` instantiates ICGx1, in copies under the build
folder. The crossing search then saw each domain alone::

  fail unlisted/func: 3693 crossings with no [[crossing]] entry: drst_n (asynchronous)
  to u_dclk_reset.stage[1] (dclk), rrst_n (asynchronous) to u_rclk_reset.stage[1] (rclk),
  u_node.g_level[3].u_level.copy[7] (dclk) to u_node.g_level[3].u_level.value[7] (rclk)

What remains are the design's real crossings, which need their
``[[crossing]]`` entries in the sign-off configuration. The wrappers in
``rtl/`` are unchanged: the change is the RTL's to make, after which the
disabled arcs in the functional SDCs should go. Timing of the trial was
-10 ps at global placement against +8 ps without it, within the spread of
placement.

Not run: the crossing search on the shift mode, and the trial through the
equivalence check.

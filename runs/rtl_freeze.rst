RTL freeze
==========

The RTL is frozen at commit b8e89ca. From that commit on, an RTL change needs
a reason from a sign-off report, a review finding or a failing test, and its
run record names it.

The last changes before the freeze came from the first full passes of both
levels:

=========== ============================================================ ==============================
Commit      Change                                                       Reason
=========== ============================================================ ==============================
0aabd1a     the tiles' ``rclk`` pins hang on the top's test clock mux    the top's early sign-off
                                                                         (``constrained``, shift mode)
b8e89ca     the capture's pair select loads only with the fetch read     the top's ``crossings`` check
=========== ============================================================ ==============================

Coverage at the freeze, from ``signoff run --only coverage`` inside the whole
runs of lane-route-4 and top-route-10 and the CI run of commit b24639e:

======== ======== ========= ================================
Level    Lines    Branches  Exclusions
======== ======== ========= ================================
Tile     98.4%    96.8%     none
Top      98.2%    97.4%     none
======== ======== ========= ================================

CI runs the coverage check with the function checks from the freeze on.

The tile's measured cell area is 3,751.7 um2 at sign-off (lane-route-4). At
56% utilization and a core of 1:1.6 that gives a core of 64.908 x 103.950 um
and a die of 67.068 x 106.110 um, which the tile has. The top's die is
645.840 x 235.440 um.

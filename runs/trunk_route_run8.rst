Trunk route on route run 8
==========================

Route run 8 left 596 of its 4,552 clock trunk segments on met1 and met2
(clock report of its ``6_final.odb``, the ECO's result). The trunk route
stage (``flow/trunk_clear.tcl`` and ``flow/trunk_route.tcl``, ``make
trunk-route``) was run on a copy of that run's ``5_4_eco.odb`` in the working
build folder, on 4 threads, one session after the other. The plain trial
of the cause below ran the first version of ``trunk_route.tcl`` on a copy
of ``5_3_fillcell.odb`` under the name ``5_4_eco.odb``, because the ECO had
not yet finished. The runs also counted the other nets whose wire changed,
by length and size of the wire, but that count found every one of the
97,611 nets changed after the router wrote the block back, so it was taken
out of the script.

Cause
-----

On sky130hd the router places a met1-met2 via only on a met1 track
(y = 0.17 + 0.34k um) and a met2-met3 via only on a met3 track
(y = 0.34 + 0.68k um). The two never coincide, so a trunk routed from met1
leaves a met2 piece at every pin, and short vertical hops and pins of one
net close together are joined on met1 and met2 as well. With met3 as the
lowest routing layer the vias stack over the pin and the jog is made on met3
at the trunk width.

Routed that way alone (destroy the trunk wires, global route, detailed route
with ``set_routing_layers -signal met3-met4 -clock met3-met4``), the trunk
could not be placed next to the other nets' met2 and met3 wires over and
beside its pins. The router may not use met1 or met2 in that session, so
it can neither move those nets nor land beside them. On the ECO's filled
route (``5_3_fillcell.odb``) the markers stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 785.
   [INFO DRT-0199]   Number of violations = 262.
   [INFO DRT-0199]   Number of violations = 232.
   Viol/Layer        met1   met2   met3   met4
   Metal Spacing        0      0    134      1
   Short                2     16     77      2

The third iteration had 214 markers at 40% after 3.7 minutes, and the run
was stopped there.

Fix
---

The stage now runs two sessions. The first (``trunk_clear.tcl``) takes the
wires of every other net with met2 or met3 within 0.7 um of a trunk pin
(485 nets at 348 trunk pins), blocks met2 and met3 over those windows, and
routes the 485 nets again on met1 to met4. The trunks are marked special
and lose their wires and guides for that session, so that neither router
touches them. The second (``trunk_route.tcl``) lifts nothing else, destroys
only the 102 trunk nets' wires, routes them globally, and routes them in
detail from met3 up.

Results
-------

Both sessions ran on 4 threads. The first took 866 s and left no marker:

.. code-block:: text

   trunk_clear: 102 trunk nets, 348 pin windows
   trunk_clear: 485 other nets cross a pin window (30 s)
   [INFO DRT-0199]   Number of violations = 2149.
   [INFO DRT-0199]   Number of violations = 0.

The second session, at the default iteration count, went from 687 markers
to 105, 69, 34, 25 and 25, and its sixth iteration (stubborn tiles) ran
over 20 minutes with no progress line, so it was stopped. The figures
below come from the same session run again with ``-droute_end_iter 5``
(1,344 s), which stopped with the 25 markers:

.. code-block:: text

   trunk_route: 0 trunk segments off the rule, 25 router markers, 0 trunk antenna nets (1344 s)
   trunk_route: 16 antenna nets: _002088_ _018084_ scan_en {tap_0\[0\]} ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO result
     - Trunk route, 5 iterations
   * - Trunk segments flagged (met1, met2 or width)
     - 596 of 4,552
     - 0 of 4,873
   * - Router markers
     - 0
     - 25 (16 spacing, 9 shorts)
   * - Antenna nets (``check_antennas``)
     - 0
     - 16, none of them a trunk net
   * - ``clk_core`` latest arrival at ss, skew
     - 2.841 ns, 0.547 ns
     - 2.843 ns, 0.507 ns
   * - ``clk_ring`` latest arrival at ss, skew
     - 1.952 ns, 0.240 ns
     - 1.967 ns, 0.232 ns

The ECO result's figures are from route run 8's own clock report of its
``6_final.odb``, whose wires are the ECO's. Those after the trunk route are
from ``scripts/clock_report.tcl`` on the copy, which passed with every
sink at its planned stage count:

.. code-block:: text

   4873 trunk segments, 0 flagged, 1477 vias
   clk_core   ss_100C_1v60        2.336      2.843      0.507  u_averager.u_ai_ram.rd_data[24]$_DFFE_PP_/CLK
   clk_ring   ss_100C_1v60        1.735      1.967      0.232  u_config.held[71]$_DFF_P_/CLK
   clock_report: PASS

Note that these figures rest on a block that still has the 25 markers.

Open
----

The 25 markers are of four kinds. Eleven lie at one quarter centre (about
x = 2091, y = 715 um), where the centre buffer's net meets two quarter
buffers' nets on met3 within the trunk spacing, and one more is a met3
spacing within ``clock_trunk_clk_core_branch_4_4_out``. Five are met3 and
met4 spacing or shorts to the VPWR and VGND grid. Five are met3 spacing or
shorts to two signal nets (``net17935`` and ``net21609``), and three are
met1 shorts between a via stack's met1 landing and a signal net's met1.
A session routed from met3 up can move none of the signal or grid wires,
so only the trunk can give way.

The ECO left no antenna net, so the 16 are new. They must come from the
485 nets routed again in the first session or from the second session's
rip-ups (which of the two was not checked), and the stage runs no antenna
repair. Setup and hold were
not timed after either session.

The stage does not pass yet. ``make trunk-route`` stops on the markers, so
it is kept out of the chain to the GDS, which is still made from the ECO's
result. A wider keep-out that also
covers met1 and the cells around each quarter centre, and an antenna
repair round after the first session, are the next changes to try.

Trials of the stage in the chain
--------------------------------

The stage was then changed in three ways and tried again on copies of
route run 8's result, each in a trial folder of its own, with 3 to 6
threads beside the release run. Trials 1 and 4 start from the result of the
ECO of c58ad10 on route run 8 (the ECO in the chain); trial 2 runs only the
second session on the first session's result above; trial 3 runs only the
second session on trial 1's first session.

- The first session also takes other nets' met1 off each trunk pin's own
  shape (not beyond it, since a margin would reach the neighbouring cells'
  pins), for the three met1 shorts at via-stack landings, and repairs the
  antennas of the nets it routes again, in up to three rounds with the
  fillers out.
- The second session routes the trunks at twice the default width and the
  default spacing. The requirements ask for the width only, and at twice the
  spacing the via stacks of the buffers that stand together at a quarter's
  centre left no legal path (11 of the 25 markers).
- The second session stops after the router's iteration index 4: its
  stubborn-tile iteration, index 5, stalled over 20 minutes at 10% three
  times. Markers left after that stop the stage.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Trial
     - Change
     - First session
     - Second session
   * - 1
     - met1 off the pins, antenna rounds, default spacing
     - 627 nets routed again, 0 markers; 17 antenna nets, 1 after one
       round, 0 after two (58 min on 4 threads)
     - 331, then 34, 20, 19 and 19 markers; stopped in the stubborn-tile
       iteration
   * - 2
     - default spacing only (first session of the first version)
     - as above: 485 nets, 0 markers
     - 335, 18, 10, 4 and 4 markers (3 met1 shorts, 1 met3 spacing);
       stopped in the stubborn-tile iteration, twice
   * - 3
     - trial 1's first session, with the iteration stop
     - (trial 1)
     - 19 markers, every one on ``clock_trunk_clk_core_branch_5_0_out``;
       1 antenna net, ``net22176``, not a trunk (22 min on 3 threads)
   * - 4
     - trial 1's changes, and met3 and met4 cleared and blocked from 2 um
       past both edges of a met4 supply stripe within 1 um of a trunk pin
       (132 of 348 pin windows)
     - 633 nets routed again, 0 markers; 16 antenna nets, 1 after one
       round, 0 after two (48 min on 6 threads)
     - 306, 29, 23 and then 15 markers, 0 antenna nets, 0 trunk segments
       off the rule (11 min on 6 threads)

Trial 3's 19 markers all lie on one run of the trunk, 15 um of met3 at
y = 561 um from x = 1916 to the input of ``clock_tap_clk_core_5_0_1`` at
x = 1930.7 um, through another net's met3 (``net22005``) and beside the tap's
own output net. That input lies under a VPWR stripe on met4, so the trunk
cannot come down over it. Trial 3's antenna net was rerouted by that
session's router (its met2 went from 13.2 to 7.0 um, and 5.1 um of met4 was
added), so the stage now refuses any antenna violation, not only a trunk's.

Trial 4's 15 markers:

.. code-block:: text

   Metal Spacing  clock_tap_clk_core_5_0_2_out, clock_trunk_clk_core_branch_5_0_out   (1997.48, 564.89) met3
   Metal Spacing  u_aligner.trigger_count[21], clock_trunk_clk_ring_centre_out        (947.67, 1273.60) met3  x2
   Metal Spacing  clock_branch_clk_ring_1_out, clock_trunk_clk_ring_centre_out        (947.07, 1272.09) met3  x2
   Metal Spacing  VGND, clock_trunk_clk_core_branch_5_0_out                           (1946.82, 560.49) met3
   Metal Spacing  net22005, clock_trunk_clk_core_branch_5_0_out                       (1947.48, 560.53) met3  x6
   Short          net22005, clock_trunk_clk_core_branch_5_0_out                       (1947.72, 560.53) met3  x3

The widened window moved the same run to the east side of the next stripe
(VGND at x = 1945.2 um), where the trunk again comes down beside it and
runs on met3 through ``net22005``. The router follows the session's global
route, which took the met4-to-met3 turn outside the window. The stage stays
out of the chain. The next change to try is to keep the trunk cells' pins
clear of the met4 stripes when the tree step places them, so that every
trunk pin can be reached from met4 above it; that is a change to the tree
step, and it was not tried.

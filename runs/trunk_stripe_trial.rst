Trunk buffers clear of the supply stripes
=========================================

Cause
-----

The last trunk route trial on route run 8 (:doc:`trunk_route_run8`, trial
4) left 15 router markers. Twelve lie on
``clock_trunk_clk_core_branch_5_0_out``, whose tap
``clock_tap_clk_core_5_0_1`` has its input pin under a VPWR met4 supply
stripe: no via stack can rise from that pin to met4, so the trunk came down
beside the next stripe and ran on met3 through a signal net's wires to the
pin. In that trial 132 of the 348 trunk pin windows lay within 1 um of a
met4 stripe. The stripes are 1.6 um wide and alternate between VGND and
VPWR every 13.57 um, which leaves 11.97 um between two of them; the signal
pins of a ``clkbuf_16`` span 0.085 to 9.025 um of its 9.2 um width, so a
trunk buffer fits between two stripes with every pin at least 1 um clear
only at a few sites in each gap.

Change
------

``ZFFT_TRUNK_STRIPE_CLEARANCE`` (``flow/late.mk``, 0 by default, which keeps
release 1.1's placement) makes the tree step (``flow/cts_trunk.tcl``) place
every ``clkbuf_16`` of the trunks and taps at the nearest site, within
40 um, where its signal pins stand that far from every met4 supply stripe
and two sites from every fixed cell, and fix it there. The legalizer then
moves the neighbours, not the trunk buffer. The tree step's stamp hashes the
setting.

Run
---

One ``make trunk-route ZFFT_TRUNK_STRIPE_CLEARANCE=1.0 NUM_CORES=8`` in a
clone of main, from synthesis to the trunk route stage. Its first two starts
stopped in the tree step and were mended before it went on, each time from
the tree step alone (the earlier stamps held):

- ODB-0360: the ``clk_ring`` centre buffers are placed twice, and a fixed
  cell cannot be moved. The search now releases the cell first.
- DPL-0033: 24 fixed trunk buffers stood next to a tap cell or another
  trunk buffer with no room for the legalizer's one-site padding. The search
  now keeps two sites from every fixed cell.

The third start ran at commit df02e73.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release run 1.1 (:doc:`release_1_1`)
     - This run
   * - Trunk buffers fixed clear of the stripes
     - none (not placed by stripe)
     - 220, at most 15.0 um from the site the tree asked for
   * - ``clk_core`` after the tree step, at placement parasitics without
       derates (after size balance)
     - 2.521 to 3.095 ns, skew 0.574 ns
     - 2.525 to 3.094 ns, skew 0.569 ns
   * - ``clk_ring`` after the tree step
     - 1.802 to 2.059 ns
     - 1.811 to 2.059 ns, skew 0.248 ns
   * - Tree step, after its repair
     - (not recorded)
     - setup +0.015 ns, hold +0.048 ns, 153 hold buffers
   * - Global route: overflow, setup, hold
     - 0 overflow; -0.118 ns, +0.054 ns
     - 0 overflow (met1 33.6%, met2 30.1%, met3 8.3%, met4 6.0%);
       -0.114 ns, +0.052 ns
   * - Antenna diodes at global route
     - 2,353 in five rounds
     - 2,369 in five rounds (1,824, 383, 126, 26, 10)
   * - Detailed routing
     - 0 violations, 49:36
     - 0 violations after the router's iterations (3, then 7, then 0),
       22:58 on 8 threads with a CI run beside it
   * - Trunk pin windows within 1 um of a met4 stripe (trunk route's
       first session)
     - 132 of 348 (route run 8 with its ECO, trial 4)
     - 23 of 357 (on the detailed route result, before the ECO)

The 23 pin windows still near a stripe were not listed one by one. The
tree step's size balance resizes some trunk and tap buffers after they are
placed (in this run 17, 9 and 3 of 27 cells in one group's three rounds,
and 188, 3 and 0 of 550 in the other's), and a smaller cell keeps its
origin, so its pins no longer stand where the search
put the ``clkbuf_16``'s; that is the likely cause, not yet checked.

Trunk route on the detailed route result
----------------------------------------

The trunk route stage's two sessions ran on 6 threads on a copy of the
detailed route result (``5_3_fillcell``, taken in place of the ECO's
result), beside the run's own ECO:

.. code-block:: text

   trunk_clear: 105 trunk nets, 357 pin windows, 23 of them widened past a supply stripe
   trunk_clear: 777 nets routed around the trunk pins (494 s)
   trunk_clear: antenna round 1 on 11 nets
   trunk_clear: antenna round 2 on 1 nets
   trunk_clear: 0 antenna nets, 0 router markers (966 s)
   trunk_route: 4 antenna nets: net22034 clock_trunk_clk_core_branch_4_4_out clock_trunk_clk_core_quarter_2_2_out clock_trunk_clk_core_quarter_3_2_out
   trunk_route: 0 trunk segments off the rule, 47 router markers, 3 trunk antenna nets (461 s)

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Trial 4 on route run 8, after its ECO
     - This run, before its ECO
   * - First session
     - 633 nets routed again, 0 markers, 48 min on 6 threads
     - 777 nets routed again, 0 markers, 16 min on 6 threads
   * - Second session: markers
     - 15 (12 at a tap under a stripe, 3 at the ``clk_ring`` centre)
     - 47 (30 spacing, 17 shorts; 43 on met3, 3 on met4, 1 on met2)
   * - Antenna nets after the second session
     - 0
     - 4, 3 of them trunk nets
   * - Trunk segments off met3 and met4
     - 0
     - 0

Counted by net, the markers gather at the quarter centres, where four or
five trunk buffers stand together: ``clock_trunk_clk_core_centre_1_1_out``
is in 13, ``quarter_3_2`` in 12, ``quarter_1_1`` in 9, ``quarter_2_0`` in
6 and ``quarter_3_3`` in 5; the rest are signal nets beside them. None is
at a tap under a stripe. The stripe rule leaves only a few sites in each
gap, so the buffers of one quarter centre stand in fewer columns and their
output via stacks come closer on met3; that reading comes from the marker
list alone, and the layout around them was not looked at. The two runs
also differ in the ECO (trial 4 started from the ECO's result), so the
figures are not a like-for-like comparison.

Result: the change removes the markers at pins under a stripe, and with it
as it stands the trunk route stage still ends with markers, more than
before. The setting stays at 0 and the trunk route stays out of the chain.
Spreading one quarter centre's buffers over several stripe gaps, and a run
of the stage on this run's ECO result, are the next changes to try.

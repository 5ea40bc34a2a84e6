Release 1.2 attempt
===================

Purpose
-------

Release 1.2 was to close the last open item of release 1.1, the trunk pin
stubs on met1 and met2 (design review, LR-2), by putting the trunk route
stage into the chain to the GDS. The trunk stripe trial
(:doc:`trunk_stripe_trial`) had left 47 trunk route markers at the
quarters' centres, where the buffers of one branch point stood in the same
few columns between the met4 supply stripes.

Changes tried
-------------

- ``ZFFT_TRUNK_SPREAD`` (12 um): the buffers of each branch point (the
  spine's centre, each quarter's centre, each quarter of a quarter's
  centre, the ``clk_ring`` centre) stand 12 um along each axis towards
  their loads, or half-way where those are nearer, so that two of them lie
  24 um apart across the stripes.
- ``ZFFT_TRUNK_STRIPE_CLEARANCE`` at 1 um, as in the trunk stripe trial.
- The trunk route stage in the chain (``ZFFT_TRUNK_ROUTE``), the GDS made
  from its result, and ``make signoff`` reading its slew and capacitance
  count.

The run
-------

One ``make signoff NUM_CORES=8`` in a clean clone with an empty ``build/``
folder, started at 18:12:49 UTC on 2026-12-22 at commit 8778830, with both
settings and the stage in the chain by default. The machine was faster than
for release run 1.1 (global placement 14 min against 39). Every stage up to
the ECO ran once. The trunk route stage stopped, and the clone was moved
forward on main four times between its starts; no input of an earlier stage
changed. A trial of ``ZFFT_TRUNK_SPREAD=24`` in a second clone on 6 threads,
and trials of the trunk route's second session on copies of this run's
clearing result, ran beside it.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 1:03
     - as release run 1.1
   * - Floorplan, macros, taps, grid
     - 1:09
     -
   * - Global placement (pin-free, then timing-driven)
     - 14:55
     -
   * - Resizing and detailed placement
     - 1:10
     -
   * - Tree step with its repair
     - 3:57
     - 220 trunk buffers fixed clear of the stripes, at most 12.2 um from
       their centres; after size balance, at placement parasitics without
       derates: ``clk_core`` 2.537 to 3.113 ns (skew 0.576 ns),
       ``clk_ring`` 1.811 to 2.068 ns (0.256 ns); worst clock net
       transition 0.392 ns on ``clock_trunk_clk_core_centre_0_1_out``;
       after the repair setup +0.029 ns, hold +0.051 ns
   * - Global route with its repair and antenna rounds
     - 6:30
     - 0 overflow (met1 33.7%, met2 30.2%, met3 8.3%, met4 5.7%); setup
       -0.131 ns, hold +0.052 ns, TNS -0.358 ns; 2,590 diodes in five
       rounds
   * - Detailed routing
     - 16:01
     - 0 violations
   * - ECO
     - 14:15
     - repair pass: 131 slew violators before it, 165 cells added, resized
       or moved, 477 nets changed, 1 antenna round, 0 markers; recheck
       pass: 10 cells, 25 nets, 0 markers; after it, with the kit's rules:
       setup +0.291 ns, hold +0.053 ns, 0 slew and 0 capacitance pins at
       ss, 0 SRAM inputs driven from over 50 um

Trunk route stage
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Start
     - Commit
     - Result
   * - 1
     - 8778830
     - Clearing session: 360 pin windows, 26 widened past a stripe, all of
       them the pins of global routing's antenna diodes on trunk nets; 880
       nets routed again, 0 markers (751 s). Trunk route: 10 markers after
       the router's five iterations (7 spacing, 3 shorts, all on met3), at
       5 places; its antenna round on one other net (``net19542``) routed
       that net again on met3 and met4 and raised them to 22. Stopped.
   * - 2
     - c2d37b1
     - The 26 diodes replaced by fillers in the clearing session; its
       antenna repair stopped with signal 11 in its diode placement.
   * - 3
     - 6eafb91
     - The diodes taken away and the rows filled by the filler placement
       instead: the same stop.
   * - 4
     - 6551238
     - The diodes taken away in a session of their own: the same stop. The
       cause: the antenna repair names a new diode after the number of
       diodes (the run's were ``ANTENNA_1`` to ``ANTENNA_2687``), so with 26
       taken away its first new name was taken.
   * - 5
     - 6a8f43e
     - The freed names filled from the highest: the clearing session passed
       (334 windows, 0 near a stripe, 843 nets, 0 markers), but the trunk
       route left 32 markers and 5 trunk nets over their antenna ratio
       (``branch_6_6``, ``branch_6_4``, ``branch_0_3``, ``quarter_outer2``,
       ``quarter_outer5``). Stopped.

The five places of the first start's markers:

.. code-block:: text

   Metal Spacing  VPWR / clock_trunk_clk_core_branch_2_2_out         (1037.00, 813.45) met3
   Metal Spacing  clock_tap_clk_core_outer5_0_out / ..._mouth5_out   (1191.24, 1800.82) met3
   Short          net24668 / clock_trunk_clk_core_quarter_1_3_out    (1053.56, 1250.03) met3
   Short          u_aligner.sample_count[17] / ..._branch_3_7_out    (1069.34, 1273.68) met3
   Metal Spacing  net19542 / net17935 (after the antenna round)      (952.73, 1263.25) met3

None lies at a branch point: spreading removed the markers at the quarters'
centres. Three lie where a trunk meets another net's wire. The trunk route
holds every net to met3 and met4, and global routing there gives guides to
the trunks alone, so the router cannot take another net out of a trunk's
way; that reading comes from the trials below, not from the router's code.

Trials of the trunk route on the first start's clearing result, each a
session on a copy:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Trial
     - Result
   * - The router's iterations raised from 5 to 12
     - 8 markers after the seventh; the eighth, the first on stubborn
       tiles, had not ended after about 8 minutes and was stopped
   * - The nets of the markers taken away and routed again, three times
     - 89 markers at the first iteration of the second pass, 42 after
       its fifth; stopped
   * - Every net's global route on met3 and met4 before the trunk route
     - 7 markers and 2 trunk nets over their antenna ratio
   * - A third session that routes the other nets of the markers again on
       every layer, with the trunks left as routed
     - 302 trunk segments off the rule: read back from the database, the
       trunk wires were taken for violations and routed again on met1 and
       met2
   * - The same with the trunks marked special and hidden behind
       blockages of their own shapes (``flow/trunk_mend.tcl``)
     - 0 markers of its own and 0 trunk segments off the rule; the marker
       between ``branch_2_2_out`` and the supply via stays
   * - The trunk of that marker routed again with a blockage over it
     - the same marker at the same place

The marker that stays lies beside ``clock_trunk_clk_core_branch_2_2``'s own
output pin (cell 1038.68 to 1047.88 um, stripe 1036.04 to 1037.64 um): the
trunk's met3 comes within 0.045 um of the met3 pad of the supply via at the
row rail under the stripe. The diode steps of starts 2 to 5 were built on
the reading that this marker lay at a diode; it does not (no diode of that
net stands there), so the steps were taken out again (commit b2da646).

The trial with ``ZFFT_TRUNK_SPREAD=24`` (second clone, 6 threads, at
8778830 with the first start's trunk route) gave after the tree step
``clk_core`` 2.553 to 3.131 ns (skew 0.577 ns), and its trunk route left 18
markers after the first route and 42 after the antenna round, against 10
and 22 at 12 um.

Sign-off of the attempt's chain without the trunk route
--------------------------------------------------------

The clone then went on at commit 19cd907 (``ZFFT_TRUNK_ROUTE=0``; no input
of an earlier stage changed) from the ECO's result through the finishing
steps, the GDS, the views, the own checks and ``signoff run --record``
(``make signoff``, 22:12 to 22:42 UTC, with a CI run beside it):

.. code-block:: text

   SIGNOFF PASS zfft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6.7131e+05 wire_length_um=3.5074e+06 power_mw=132.14 period_ns=12
            setup_slack_ns=0.30353 hold_slack_ns=0.082131 ...
   signoff: FAIL: clock-report

The clock report (``make clock-report``, extracted with the kit's rules, no
derates):

.. code-block:: text

   4503 trunk segments, 547 flagged, 1475 vias
   clock      corner         earliest_ns  latest_ns    skew_ns
   clk_core   ss_100C_1v60        2.261      2.789      0.529
   clk_core   tt_025C_1v80        1.283      1.599      0.317
   clk_core   ff_n40C_1v95        0.864      1.076      0.213
   clk_ring   ss_100C_1v60        1.601      1.844      0.243
   clk_ring   tt_025C_1v80        0.893      1.026      0.133
   clk_ring   ff_n40C_1v95        0.600      0.689      0.089
   clk_core    6 to  6 stages (plan 6); clk_ring 4 to 4 stages (plan 4)
   clock_report: FAIL, 547 failures

Every other own check and every bad case passed, and the ECO's count was 0
slew and 0 capacitance pins. So with the stripe clearance and the spread on,
the block signs off as release 1.1 did (setup +0.304 ns against +0.284 ns,
hold +0.082 ns against +0.081 ns, ``clk_core`` 2.789 ns and 0.529 ns of
skew against 2.829 and 0.563 ns), and the trunk segments off met3 and met4
fall from 645 of 4,802 to 547 of 4,503, which still fails the trunk rule.
This sign-off is not a release: its clone's stages ran at 8778830 and
19cd907, and the trunk layers are not closed. Its ``runs/signoff.csv`` was
not copied into the repository, which keeps release run 1.1's.

Corridor trial
--------------

In a later session, the trunk route stage ran again on the same ECO result
(the attempt's clone, 8 threads, the stage alone by ``make trunk-route``),
with the clearing session changed. Reading the marker that stayed:
``branch_2_2`` (a ``clkbuf_16``, 1038.68 to 1047.88 um, row at 813.28 um,
flipped) has its input pin ``A`` 1.125 um right of the VPWR stripe at
1036.04 to 1037.64 um, and its output pin ``X`` from 1040.96 um on. Its
output trunk leaves to the left across that stripe, which it can cross only
on met3 between the supply vias' met3 pads at the VPWR rails (813.28 and
818.72 um), past the via stack of the input trunk at ``A``. The clearing
session had cleared only 0.7 um around each pin (no trunk buffer pin is
within 1 um of a stripe since the tree step keeps them 1 um clear, so no
stripe window was made), and the trunk's met3 ran 0.045 um above the pad
at 813.45 um. The changed session also clears met3 in a corridor along
each trunk cell's row, 6 um past the cell on both sides, and met4 over the
cell.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Clearing session
     - Result
   * - Corridors of met3 and met4, one row above and below
     - global routing overflowed: 146 (met3 66, met4 78, met2 2); stopped
   * - Corridors of met3 and met4, half a row above and below
     - 66 overflows (met4 60, met3 4, met2 2); the congestion report's
       two gcells (1373.1 to 1380.0 um, 938.4 to 952.2 um) lie between the
       columns of buffers at the spine's centre (``centre_0_1`` and the
       ``clk_ring`` centre's four, about 4 um apart); stopped
   * - Corridors of met3, half a row above and below; met4 over the cells
       with the pins' 0.7 um margin (committed, 3d0bbad)
     - 257 corridors, 1,101 nets routed again, 0 overflow, 0 markers, one
       antenna round on 26 nets, 0 antenna nets (1,005 s)

With the committed clearing session, the trunk route's router went from
292 violations to 0 in four iterations (167 s): 0 markers, 0 trunk
segments off met3 and met4, 0 antenna nets. The mending session had no net
to route. The extraction with the kit's rules and the count read: setup
+0.284 ns at slow, hold +0.043 ns at fast (one session with both corners),
0 slew and 0 capacitance pins at ss, 0 SRAM inputs driven from over 50 um.
The stage then went into the chain by default, for release 1.2.

Result
------

The attempt itself made no release. At its end the trunk route stage was
left out of the chain by default (``ZFFT_TRUNK_ROUTE=0`` at 19cd907), with
its third session (``flow/trunk_mend.tcl``) kept for the next attempt; the
tree settings stayed on, backed by the sign-off above.

Left open for the next attempt: the marker beside ``branch_2_2``'s output
pin, by a trunk pin clearance from the supply vias at the rails that the
tree step's site search would also keep, or by a blockage beside the
supply vias in the clearing session; and a run of the stage on the ECO
result of this tree with ``flow/trunk_mend.tcl`` in place, which was not
made.

Both were settled later: the corridor trial above removed the marker, and
release 1.2 came from one ``make signoff`` of commit 3d0bbad, with the
stage in the chain (:doc:`release_1_2`). Its mending session ran there but
found no marker and no antenna violation to mend.

Release 1.4
===========

Release 1.4 mends three faults of release 1.3 against the interface
specification and lays the block out again with one run of the whole flow.
Release 1.3's readout order, an ECO before, is now part of the RTL (commit
ffa7014). The mends are in commit c5ae4e5.

The faults
----------

Window write lost after a ring reset
   A ring reset clears the update request. With a taken window write still
   waiting for the queue, the core's acknowledge was low, so the ring side
   became idle and took the next update, and the core's next copy overwrote
   the waiting write's address and data. Both updates returned status 1.
   The core now copies a request only while no earlier window write waits,
   and only the write of the request it has taken raises the acknowledge.
   The waiting write is performed first, and the next update is applied
   after it.

First record of an acquisition behind an aborted one
   Rule 3's bound r <= 1,000 holds while every queued record has the same
   depth and lies a holdoff earlier. After an abort the queue could still
   hold up to three records at the old depth, and a first record at a larger
   depth then waited behind them until its first samples had been
   overwritten. An acquisition's first record is now accepted only when no
   record is queued or being read (rule 4).

Core reset into the ring side's update decision
   The ring side took ``rst_core_n`` through a reset synchronizer, whose
   output asserts asynchronously, and the combinational update decision fed
   three ``clk_ring`` endpoints (the request, the status bit and the held
   copy's clock gate) through separate paths. They could disagree at an
   update edge just after ``rst_core_n`` fell. The ring side now takes
   ``rst_core_n`` as data through a two-flop synchronizer without a clear
   (``u_ring_core_sync``). The reset exceptions in every mode now cover each
   raw reset only into its own clock's clear pins, and the port's path into
   the synchronizer has its own bound and reason.

Directed runs
-------------

Each new run was run on the RTL of ffa7014 (before the mends) and on the
mended RTL, with the same bench and cases. Before the mends:

.. code-block:: text

   bench: ring_reset_write       FAIL  ERROR ring_reset_write cycle 30122: spectrum 0 bin 256: expected I -1 Q -15, got I 7 Q -8
   bench: ring_reset_two_writes  FAIL  ERROR ring_reset_two_writes cycle 26218: trig_armed 0, expected 1
   bench: abort_queue            FAIL  ERROR abort_queue cycle 26359: trigger T=1558: expected rejected, got accepted
   bench: core_reset_update      FAIL  ERROR core_reset_update cycle 24185: ring_sdo 0 where the status of ring update 514 is due, expected 1
   bench: core_reset             FAIL  ERROR core_reset cycle 37695: ring_sdo 1 where the status of ring update 520 is due, expected 0

After the mends, ``tests/run_bench.sh`` passes all 16 runs and every
self-check, ``tests/aligner/run.sh`` passes, and ``make mend-bad``, which
undoes each mend alone, passes with each run failing first on the error
above.

The third fault needs real delays: in a zero-delay simulation the three
endpoints always agree. Its runs cover only the edges at which updates are
now taken or refused. The structure is judged by sign-off's crossing check
(section Sign-off).

Weaknesses found while writing the runs, and left:

- While a window write taken before a ring reset waits, the next update
  returns status 1 but is applied only after the write, which waits for an
  empty queue. An update with ``enable`` 0 can then be delayed until the
  running acquisition ends. Without the ring reset the same update would be
  refused with status 0 for as long.
- A second ring reset during that wait loses the second update, which
  returned status 1. The interface specification allows this (an update not
  yet taken by the core is lost), but the window is now as long as the wait.
- The bench of ``abort_queue`` places the refused trigger at the first edge
  at which the model is sure that release 1.3's rule 4 passes, within a few
  clocks of the first such edge.
- Sign-off's bench takes at most 12 runs. It runs 12 of the 16 (``design.json``);
  ``acq_short``, ``holdoff``, ``readout_reset`` and ``ring_reset_two_writes``
  run only in ``make bench`` and CI.

Release run attempts
--------------------

First attempt, stopped at the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gds NUM_CORES=8`` in a clean clone of commit c5ae4e5 with an empty
``build/`` folder, from 17:55 UTC. Synthesis mapped 84,819 cells. The
stages ran to the ECO:

.. code-block:: text

   post_cts: worst slack max 0.051, worst slack min 0.049, tns max 0.000
   5_1_grt:  worst slack max -0.073, worst slack min 0.056, tns max -0.145; total overflow 0
   5_2_route: 6 markers, all Metal Spacing on met4 of net sram_pin_buffer_u_fft_u_f64_ram_u_macro_28_out
   eco: 0 antenna nets after the repair pass, 0 of them new; 4 router markers
   Error: eco.tcl, 648 eco: 4 router markers in build/flow/reports/sky130hd/zfft/base/5_4_eco_repaired_drc.rpt

Every marker lies at (1714.36, 477.30) to (1714.70, 477.55) on met4, just
above pin ``din0[28]`` of F64 (``u_fft.u_f64_ram.u_macro``, orientation MX),
whose met4 shape spans x = 1714.36 to 1714.74 and ends at the macro's top
edge, y = 477.30. The route leaves the pin on met4 at its centre,
x = 1714.55, and 0.4 um above the edge jogs 0.13 um west onto the track at
x = 1714.42. The jog leaves a notch of the net's own metal between the pin
and the wire, which the detailed router kept through its 64 iterations.

A trial on the same database took the wires of the routing stage's marker
nets away in the ECO, so that this net was routed again with the ECO's
597 nets. The router made the same jog (2 markers at the same place after
the ECO's route), so the change was not kept. The next step is a patch of
such same-net notches after routing, or a pin access that keeps the jog
further from the pin.

The same run's flow constraints still lacked the input delay on
``rst_core_n`` (commit 23b7d1f), which the stage check after global
placement in CI found as one unconstrained endpoint,
``u_ring_core_sync.first$_DFF_P_/D``. With the input delay the stage check
passes on that placed database with the same slack.

Second attempt
~~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` in a clean clone of commit 23b7d1f with an
empty ``build/`` folder, from 20:26 UTC. Its floorplan, placement and tree
databases carry the same checksums as the first attempt's (``3_3_place_gp``
3c422b0e4a40755ba700, ``3_5_place_dp`` 7ff2959074e23af6864e, ``4_1_cts``
a22bf4150b53497a8612), so the input delay changed no stage's result up to
the tree. Its global route gave the same figures (setup -0.073 ns, total
-0.145 ns, hold +0.056 ns) in a database with another checksum. Its first
detailed routing pass ended after 64 iterations on the same 2 markers, on
the same net at the same place (``5_route_drc.rpt-60.rpt``), so the notch
follows from the placement and the pin, not from the router's history. The
run was in the antenna pass of detailed routing when this record was
written, and the landing stopped it.

A quick trial added a met4 patch over the notch as special wiring on the
first attempt's routed database and ran the detailed router over it. The
router took every net again (1,746 markers after three iterations), so the
trial was stopped and tells nothing about the patch.

The notch fill
--------------

The route wire of ``sram_pin_buffer_u_fft_u_f64_ram_u_macro_28_out`` on
the first attempt's routed database, decoded from the database: met4 from
(1714.55, 476.77) inside the pin up to y = 477.70, a met4 turn west to
x = 1714.42 at y = 477.70, then met4 on the track up to 478.38 and a via to
met3. At 0.3 um width the vertical wire spans x = 1714.40 to 1714.70 and
the turn y = 477.55 to 477.85 and x = 1714.27 to 1714.70. Between the
pin's top edge (477.30) and the turn's lower edge (477.55) the strip
x = 1714.36 to 1714.40 is open: a notch 0.25 um high and 0.04 um wide,
under the met4 spacing of 0.3 um, which the router marks twice (boxes to
x = 1714.57 and to x = 1714.70).

Metal over the marker's rectangle closes the notch. Since the router
cannot avoid it, the flow now fills such markers after routing
(``flow/notch_fill.tcl``, commit 2df1297): each metal spacing marker whose
only source is one signal net, with a narrow side under the layer's
spacing and a long side at most the layer's pitch, becomes a patch
rectangle of that net's wire. The filled places are checked with the
router's checker in a session of their own (``flow/route_check.tcl``),
because a second ``check_drc`` in one session, after adding the patch,
still reported both markers; in a new session on the written database it
reported none.

The same inputs before and after the fill, on the first attempt's
``5_3_fillcell.odb`` (commit c5ae4e5), with the rectangles that
``fill_same_net_notches`` took from that route's report (6 markers, 2
rectangles):

.. code-block:: text

   before the fill:
   route_check: sram_pin_buffer_u_fft_u_f64_ram_u_macro_28_out on met4 at (1714.360, 477.300) - (1714.570, 477.550): 2 router markers
   route_check: sram_pin_buffer_u_fft_u_f64_ram_u_macro_28_out on met4 at (1714.360, 477.300) - (1714.700, 477.550): 2 router markers
   route_check: 5_3_fillcell.odb: 2 filled notches checked, 4 router markers
   Error: route_check.tcl, 51 route_check: FAIL, 4 router markers in rc_5_3_fillcell.odb.rpt
   after the fill:
   route_check: sram_pin_buffer_u_fft_u_f64_ram_u_macro_28_out on met4 at (1714.360, 477.300) - (1714.570, 477.550): 0 router markers
   route_check: sram_pin_buffer_u_fft_u_f64_ram_u_macro_28_out on met4 at (1714.360, 477.300) - (1714.700, 477.550): 0 router markers
   route_check: demo_filled.odb: 2 filled notches checked, 0 router markers
   route_check: PASS

``make route-check-bad`` makes a notch of the same shape at ``din0[27]`` of
the same macro on the final database. Its commands, run by hand on the
same database (``tests/cases/notch_made.tcl``, ``flow/route_check.tcl``,
``tests/cases/notch_mend.tcl``, ``flow/route_check.tcl``): the check
found 1 marker (Metal Spacing on met4, (1708.92, 477.30) to
(1709.26, 477.55)), the fill took it, and the check then passed.

The checker over the whole block is no gate: on the same database it
reported 73 markers that neither the routing stage nor sign-off reports,
59 on li1 inside standard cells and 12 on met3 of the clock trunks, whose
double-width wires it reads at the default width. So ``route_check``
checks only the filled places, widened by 1 um; the router's own report
after each route and sign-off's routing and DRC checks judge the rest.

An ECO trial on that database (repair pass, 4 threads) filled the routing
stage's notch before routing: the router then took its 596 nets to 0
violations in 4 iterations (758 s), against 64 iterations and 2 markers
left (1,567 s) without the fill, and the pass's route check passed. The
release run's routing stage gave a ``5_3_fillcell.odb`` byte for byte equal
to that database (MD5 771a9c8c6e34c49e026526a419e9954d).

CI (``.ci/run`` in a clean clone of 23b7d1f with an empty home folder)
passed: ``ci: 16 passed, 0 failed``, the stage check after global placement
included (setup -0.388 ns, hold +0.090 ns, clocks ideal).

First build clone
-----------------

One clone of main with an empty ``build/`` folder (a link to a folder of
its own), on 8 threads throughout:

1. ``make route NUM_CORES=8`` at commit e66b149, from 23:57 UTC on
   2026-12-23 to 01:17. The clone's ``build/`` held a copy of the second
   attempt's build folder (commit 23b7d1f, whose stage inputs up to routing
   are those of e66b149), with its stages through the tree step, so make
   redid global and detailed routing. Global route: 0 overflow (met1
   34.3%, met2 30.3%, met3 8.6%, met4 5.7%), setup -0.073 ns, total
   -0.145 ns, hold +0.056 ns. Detailed routing (1:00:23) left the 6
   markers of the first attempt at F64's ``din0[28]``; its
   ``5_3_fillcell.odb`` is byte for byte the first attempt's.
2. ``make signoff NUM_CORES=8`` at commit 2df1297, from 01:17. The ECO
   (01:17 to 01:52) filled the routing stage's notch (6 markers, 2
   rectangles) and routed its 596 nets to 0 violations; both passes ended
   with 0 markers, 0 new antenna nets, and route checks that passed
   (repair pass: 2 filled places, 0 markers). After it, with the kit's
   rules: setup +0.328 ns at slow, hold +0.055 ns at fast, 0 slew and 0
   capacitance pins at ss, 0 SRAM inputs from over 50 um. The trunk
   clearing session passed; the trunk route then stopped on two trunk
   antennas (``clock_trunk_clk_core_branch_5_4_out`` and
   ``_0_0_out``, met3 side-area ratios 978 and 476 against 400, runs of
   270 and 252 um of met3 into a tap's input) and left one marker between
   ``clock_trunk_clk_core_branch_2_7_out`` and a VPWR stripe on met4.
3. ``make signoff NUM_CORES=8`` at commit 6122f92 (diodes for trunk
   antennas), from 03:05. Make redid the trunk route stage only. Its
   clearing session gave the same result (0 antenna nets and 0 markers
   after one antenna round on 20 nets, 2,909 s). Commit fa14daf (the trunk
   route session routes again the trunks of markers that no other net
   shares) was pulled into the clone while the clearing session ran and
   before the trunk route session started, so that session ran
   ``flow/trunk_route.tcl`` of fa14daf; the stage stamp was rewritten by
   hand to that file's hash, which is what make computes at fa14daf, so
   that the own checks' make calls, which run at fa14daf, do not redo the
   stage. Every other file that the trunk stage reads is the same at
   6122f92 and fa14daf.

The first clone at the landing of commit c99d363
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 05:08 UTC, when this record was written, the trunk route session of
step 3 had routed the trunks (337 s), repaired the two trunk antennas by
one antenna round of diodes on 2 nets, and found one marker that no other
net shares, between ``clock_trunk_clk_core_branch_2_7_out`` and a VPWR
stripe on met4, as in step 2. It was routing that trunk again: the
router's last iteration (index 4, on stubborn tiles) had 11 violations
and was at 70% after 18 minutes. That route ended at 05:30 (5,643 s into
the session) with the same trunk still in a marker that no other net
shares, and the session began its second and last round on it, which
the landing stops. Routing the trunk again does not clear this marker:
the next step is to find the cause at the stripe, (874.80, 1310.40) to
(875.08, 1311.00) on met4, rather than to route again.

A trial of that session's script on the first pass's trunk clearing
result (``5_5_trunk_clear.odb``, the same inputs; 6 threads, so not the
same routes as the run's 8) repaired the two trunk antennas with diodes
(0 antenna nets, 0 trunk segments off the rule, 6 markers), then routed
``clock_trunk_clk_core_branch_2_7_out`` again, after which no marker was
left between trunks and supply nets, but a trunk that the router had
moved, ``clock_trunk_clk_core_branch_5_5_out``, and one other net were
over an antenna ratio. The session checks trunk antennas after the
second route and refuses them, so the run may stop there; repairing the
antennas after the second route, not before it, is the next change.

So release 1.4 has no signed-off layout at the landing. Open: the trunk
route stage's result, the GDS, ``signoff run`` with SIGNOFF PASS, the own
checks on the routed block with their bad cases (``route-check-bad``
among them), the clock report, the views of version 1.4, sign-off's
crossing report on the mended netlist, and the figures before and after
against release 1.3.

The trunk and the stripe
------------------------

The marker of the first clone's steps 2 and 3, read from its ``5_5_trunk.odb`` (step
2, MD5 98e1400aed6fd7fa20219f6775a41020): trunk
``clock_trunk_clk_core_branch_2_7_out`` comes from the west on met3 at
y = 1310.40 to 1311.00, crosses the VPWR stripe (met4, x = 873.20 to
874.80) on met3, climbs to met4 by a via at x = 875.38, which is the first
met4 track past the stripe (tracks at 0.46 + 0.92k um), and turns on met4
to its vertical run on the next track, x = 876.30. Its met4 wire
(0.6 um wide) runs from the via to that track and is extended past the
via by half its width, so it ends at x = 875.08, 0.28 um from the stripe,
under met4's spacing of 0.3 um. A via on the next track would have served;
nothing else holds met3 or met4 there. The router's check marks the
place, and routing that trunk alone again in step 3 put the via back on
the same track: the path search keeps the spacing at the wire's end as for a
default-width wire, whose end would lie 0.15 um past the via, at
x = 875.23, 0.43 um from the stripe.

So the trunk route now sets the trunk rule's met4 spacing to 0.45 um, the
layer's 0.3 um and the difference of the two half widths, and keeps met3 at
0.3 um (commit 389f1cf). Trials of the trunk route alone on the same
inputs, the release run's ``5_5_trunk_clear.odb`` (MD5
6ac6042ad75b49eea7183abd074f2d59, the same in both of its clearing
sessions), checked by ``trunk_supply_gaps`` over the whole block:

.. code-block:: text

   rule spacing met3/met4  threads  route   router markers  trunk places under the supply spacing
   0.30 / 0.30 (step 2)    8        337 s   1               1 (branch_2_7_out, met4, 0.280 um)
   0.30 / 0.45             8        542 s   0               0
   0.45 / 0.45             6        536 s   4               3 (met3 shorts to the supply vias' pads)

Both routes with 0.45 um on met4 left the same two trunk antennas as
step 2, which the session repairs with diodes after its route.

The check alone (``flow/trunk_supply_check.tcl``) on the route before and
after the change, same inputs:

.. code-block:: text

   before (step 2's 5_5_trunk.odb):
   clock_trunk_clk_core_branch_2_7_out met4 0.280 875.080 1310.400 876.600 1311.000
   Error: trunk_supply_check.tcl, 23 trunk_supply_check: FAIL, 1 trunk places under the spacing from a supply wire
   after (0.30 / 0.45 trial's 5_5_trunk.odb):
   trunk_supply_check: PASS, 107 trunk nets, no place under the spacing from a supply wire

Its bad case (``tests/cases/trunk_near_stripe.tcl``) adds a met4 segment
of the trunk rule's width to the same trunk, ending 0.28 um east of the
VPWR stripe nearest its driver. On the ECO's result of step 2 the check
then failed with that one place (``met4 0.280 1037.920 1271.290 1039.420
1271.890``); ``make trunk-supply-check-bad`` runs it on the final
database.

Second build clone
------------------

A clone of main whose ``build/`` folder (a link to a folder of its own)
held a copy of the first clone's build folder, with the trunk stage's stamp
and its results taken out, so that no hand-written stamp was left. Make
redoes a stage only when the content of its inputs changes. Three starts of
``make signoff`` (8 threads), each ended by its own stop or failure:

1. At commit 389f1cf, from 07:01 UTC. Make found every stage up to the ECO
   current (their inputs are the same at 389f1cf as at e66b149 and
   2df1297) and ran the trunk clearing session, now a stage of its own
   (3,390 s, 0 markers, 0 antenna nets, route check passed). Its result
   is byte for byte the first clone's (MD5
   6ac6042ad75b49eea7183abd074f2d59). A trial of the mending session had
   meanwhile shown every trunk wire deleted by its router (commit
   f43a601), so make was stopped as the trunk route session started.
2. At commit f43a601, from 07:58. Make found the clearing stage current
   and ran the trunk stage. Trunk route: the trunks' first route went
   from 382 violations to 0 at its fourth iteration (336 s), with 0
   trunk places under the spacing from a supply wire; one antenna round
   put diodes on the two trunk antennas of the first clone's step 2, and its route
   left 4 markers between three other nets at the tap
   ``clock_tap_clk_core_5_4_0`` (``5_5_trunk_drc.rpt``), 0 antenna nets
   and 0 trunk segments off the rule (808 s). Mending: those three nets
   routed again with the trunks held aside, 0 markers, 0 antenna nets, 0
   trunk places under the supply spacing, trunk shapes unchanged (311 s).
   Kit-rule count: setup +0.273 ns, hold +0.053 ns, 7 slew pins. The GDS
   and sign-off followed; every own check passed with its bad case, and
   sign-off passed every check but electrical: 7 pins on two nets up to
   0.649 ns at ss against 0.6 ns, the same pins as the flow's count.
3. At commit 12f82b4 (the slew repair stage), from 09:36. Make found every
   stage through the trunk stage current and ran the slew repair:
   ``_095546_`` nand3_1 to nand3_2 and ``_095558_`` o21ai_1 to o21ai_2,
   7 nets routed again, 0 markers, 0 antenna nets, trunk shapes unchanged
   (457 s). Kit-rule count: setup +0.273 ns, hold +0.053 ns, 0 slew and
   0 capacitance pins at ss, 0 SRAM inputs from over 50 um.
   ``signoff run signoff/zfft.toml`` on that build then gave SIGNOFF PASS
   (28 passed; setup +0.308 ns, hold +0.083 ns). That session stopped
   before its record, report and build folder could be kept, so the
   result counts for nothing; the first clone's trunk stamp had also been
   written by hand. The release run below rebuilds every stage.

Release run 1.4
---------------

The release run is one ``make signoff NUM_CORES=8`` in a clean clone of
commit 4cfd86e, the release commit, with an empty ``build/`` folder (a
link to a folder of its own), started at 13:18 UTC on 2026-12-25 and
ended at 17:56 UTC: every flow stage from synthesis to GDS with the ECO,
the trunk route stage and the slew repair stage in the chain, the hand-off
views, the project's own checks with their bad cases, and beside them the
whole ``signoff run --record``. The clone was not moved and no stamp or
database was touched, so make decided every stage on the inputs of
4cfd86e and each ran once. From 15:02 to 15:54 CI ran in another clone on
the machine; otherwise it was idle.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2:03
     - 84,819 cells mapped
   * - Floorplan, macros, taps, grid
     - 1:05
     -
   * - Global placement (pin-free, then timing-driven)
     - 32:11
     - with ``flow/check_stage.tcl`` on its database after the run, clocks
       ideal: setup -0.388 ns (total -0.609 ns), hold +0.090 ns
   * - Resizing and detailed placement
     - 2:23
     - setup +0.569 ns, hold +0.089 ns (the same check)
   * - Tree step with its repair
     - 6:59
     - after size balance, at placement parasitics without derates:
       ``clk_core`` 2.514 to 3.129 ns (skew 0.615 ns), ``clk_ring`` 1.818
       to 1.944 ns; 9 sinks over 0.21 ns; worst clock net transition
       0.394 ns on ``clock_trunk_clk_core_centre_1_1_out``; setup
       +0.051 ns, hold +0.049 ns
   * - Global route with its repair and antenna rounds
     - 11:25
     - 0 overflow (met1 34.3%, met2 30.3%, met3 8.6%, met4 5.7%); setup
       -0.073 ns, hold +0.056 ns, total -0.145 ns
   * - Detailed routing and fill
     - 46:19
     - 6 markers at F64's ``din0[28]`` after 64 iterations, the same net
       and place as every earlier run; ``5_3_fillcell.odb`` MD5
       771a9c8c6e34c49e026526a419e9954d, the same as the first attempt's
   * - ECO (extraction, repair pass, extraction, recheck pass)
     - 26:23
     - the 6 markers filled as same-net notches; repair pass: 9 slew
       violators before it, 169 cells added, resized or moved, 491 nets
       changed, 596 nets routed again, 1 antenna round, 0 markers; recheck
       pass: 131 nets routed again, 0 markers; route checks passed; after
       it, with the kit's rules: setup +0.328 ns, hold +0.055 ns, 0 slew and
       0 capacitance pins at ss, 0 SRAM inputs driven from over 50 um
   * - Trunk route stage: clearing session
     - 43:50
     - 381 pin windows and 276 cell corridors; 1,175 other nets routed
       again, one antenna round on 20 nets, 0 antenna nets, 0 markers;
       ``5_5_trunk_clear.odb`` MD5 6ac6042ad75b49eea7183abd074f2d59, the
       same as both earlier clones'
   * - Trunk route stage: trunk route
     - 15:12
     - 107 trunk nets at 0.60 um, met3 0.30 um and met4 0.45 um apart;
       diodes on the two trunk antennas (``branch_5_4_out`` and
       ``branch_0_0_out``) in one antenna round; 0 trunk segments off the
       rule, 0 trunk antenna nets, 0 trunk places under the spacing from a
       supply wire, 4 markers between other nets
   * - Trunk route stage: mending session
     - 6:15
     - 3 other nets routed again around 4,774 blockages over the held
       trunk wires; 0 markers, 0 antenna nets, 0 trunk places under the
       supply spacing, trunk shapes unchanged
   * - Trunk route stage: extraction and count
     - 3:07
     - with the kit's rules: setup +0.273 ns, hold +0.053 ns (one session
       with both corners); 7 slew pins at ss, worst ``_095557_/C``
       0.649 ns
   * - Slew repair stage with its check, extraction and count
     - 10:23
     - ``_095546_`` nand3_1 to nand3_2 and ``_095558_`` o21ai_1 to
       o21ai_2, 7 nets routed again, 0 markers, 0 antenna nets, trunk
       shapes unchanged; then setup +0.273 ns, hold +0.053 ns, 0 slew and
       0 capacitance pins at ss, 0 SRAM inputs from over 50 um
   * - Finishing and GDS
     - 7:27
     -
   * - Views, own checks, ``signoff run``
     - 63:05 (sign-off's DRC the longest, 61 min)
     -

Every stage gave the figures of the same stage in the earlier clones and
attempts, whose inputs to it were the same: the placed and tree databases
carry the second attempt's checksums (SHA-1 ``3_3_place_gp``
3c422b0e4a40755ba700, ``4_1_cts`` a22bf4150b53497a8612), and the routed,
ECO, clearing, trunk and repair figures are those of the second build
clone.

Sign-off
~~~~~~~~

``signoff run signoff/zfft.toml -j 8 --record`` on the release run's
results, beside the own checks on 4 threads (the ``lock`` check's line is
left out: in a clean clone it has no locked limits to compare with and
reads N/A):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 27 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  structure    6 of 6 items passed, 76 s
   PASS  crossings    10 of 10 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  grid         7 of 7 items passed, 367 s
   PASS  antenna      1 of 1 items passed, 664 s
   PASS  parasitics   3 of 3 items passed, 798 s
   PASS  electrical   19 of 19 items passed, 799 s
   PASS  slack        48 of 48 items passed, 806 s
   PASS  corners      12 of 12 items passed, 817 s
   PASS  power        4 of 4 items passed, 970 s
   PASS  placement    4 of 4 items passed, 999 s
   PASS  clocks       16 of 16 items passed, 1122 s
   PASS  exceptions   3 of 3 items passed, 1122 s
   PASS  macros       11 of 11 items passed, 1123 s
   PASS  sdc          23 of 23 items passed, 1124 s
   PASS  constrained  19 of 19 items passed, 1143 s
   PASS  gatesim      24 of 24 items passed, 1286 s
   PASS  mutants      2 of 2 items passed, 1322 s
   PASS  routing      6 of 6 items passed, 1345 s
   PASS  rtl          7 of 7 items passed, 1505 s
   PASS  ir           2 of 2 items passed, 2132 s
   PASS  lvs          11 of 11 items passed, 2208 s
   PASS  drc          3 of 3 items passed, 3689 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zfft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its notes name what it left out: DRC and LVS take the SRAMs as black boxes
and DRC does not check density; timing and power through the SRAMs rest on
their typical-only views, so those figures are estimates; the ``rtl``
check rests 15 of 19,376 compare points on random cycles; the mutant check
lists the two survivors (7 and 16) of release 1.2; the crossing check lists
the entry for the raw resets in ``shift`` (scheme ``other``) as "listed
with a reason, and not verified". Its crossing table is in
:doc:`crossings`.

Own checks
~~~~~~~~~~

``make signoff`` ended with ``signoff: every check passed``: the hand-off
views of version 1.4, and ``route-check``, ``trunk-supply-check``, the four
views checks, ``clock-report``, ``sram-reach``, ``scan-flush``,
``reset-xcheck`` and ``ir-sources``, each with its bad case, on the final
database, and the slew repair stage's count. Excerpts:

.. code-block:: text

   route_check: 6_final.odb: 2 filled notches checked, 0 router markers
   route_check: PASS
   Error: route_check.tcl, 51 route_check: FAIL, 1 router markers in build/flow-scratch/notch_bad.rpt
   route_check: notch_mended.odb: 1 filled notches checked, 0 router markers
   route-check-bad: PASS
   trunk_supply_check: PASS, 107 trunk nets, no place under the spacing from a supply wire
   Error: trunk_supply_check.tcl, 23 trunk_supply_check: FAIL, 1 trunk places under the spacing from a supply wire, listed in build/flow-scratch/trunk_near_stripe.txt
   trunk-supply-check-bad: PASS
   check_views_liberty: PASS at ss_100C_1v60, tolerance 0.020 ns
   check_views_liberty: PASS at tt_025C_1v80, tolerance 0.020 ns
   check_views_liberty: PASS at ff_n40C_1v95, tolerance 0.020 ns
   check-views-liberty-bad: PASS
   1628 trunk segments, 0 flagged, 1573 vias
   clock_report: PASS
   sram_reach: 0 of 448 SRAM inputs driven from over 50 um (target 0), worst 0.0 um at
   sram_reach: PASS
   SCAN FLUSH PASS
   ir-sources: PASS
   eco: 0 slew and 0 capacitance pins over their limits at ss_100C_1v60, kit maximum rules
   signoff: every check passed

The clock report is in :doc:`clock_report`.

Before and after
~~~~~~~~~~~~~~~~

Release 1.3 is ECO run 1.3 (:doc:`release_1_3`), signed off on release run
1.2's base with the three faults; release 1.4 is this run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target
     - Release 1.3 (ECO run 1.3)
     - Release 1.4 (release run 1.4)
   * - Cells (sign-off's count), cell area
     - ceiling 120,000
     - 84,418; 671,424 um\ :sup:`2`
     - 84,811; 673,641 um\ :sup:`2`
   * - Die
     - at most 5,280,000 um\ :sup:`2`
     - 5,227,932 um\ :sup:`2`
     - 5,229,651 um\ :sup:`2`
   * - Setup, hold (sign-off)
     - met
     - +0.305, +0.083 ns
     - +0.308, +0.083 ns
   * - Slew and capacitance pins at ss (kit rules)
     - 0
     - 0
     - 0 (7 before the slew repair stage)
   * - Trunk segments off the rule
     - 0
     - 0 of 1,537
     - 0 of 1,628
   * - ``clk_core`` insertion, skew at ss
     - 3.5, 0.6 ns
     - 2.826, 0.541 ns
     - 2.762, 0.511 ns
   * - ``clk_ring`` insertion, skew at ss
     - 3.5, 0.6 ns
     - 1.862, 0.250 ns
     - 1.762, 0.151 ns
   * - Power, IR drop (estimates)
     - IR drop 2%
     - 132.18 mW, 0.06%
     - 132.66 mW, 0.06%
   * - ``clocks_per_spectrum`` for 512 points
     - at most 512
     - 512
     - 512
   * - DRC, LVS, routing, antennas
     - clean
     - clean
     - clean
   * - ``rst_core_n`` into ``clk_ring``
     - through a synchronizer
     - through a reset synchronizer whose output asserts asynchronously
       (the third fault)
     - ``u_ring_core_sync``, a two-flop synchronizer without a clear

Not checked
~~~~~~~~~~~

- The trunk route and slew repair stages were run at 8 threads only.
- The hold figure of the flow's count session after the trunk stages
  (+0.053 ns) loads both corners in one session; sign-off's +0.083 ns is
  the figure that counts.
- Sign-off's bench takes 12 of the 17 bench runs; CI runs all 17.


Route run 8: the top-down clock tree
====================================

Route run 8 is one ``make signoff`` in a clean clone with ``build/`` empty,
on 8 threads. It started from commit 8ee6624; before its tree step the clone
was moved to 6c4138b, whose changes (the tree scripts, the clock budget and
documents) touch no input of synthesis, the floorplan or placement, so the
stages before the tree ran on the same inputs in both. It is the first run
of the tree of the plan's section "Clock structure", with the output
register of ``trig_done`` at its pin and the wire-length bound on every
repair. Its ECO is release 1.0's, extracting with the platform's rules.

Placement
---------

Global placement took 29 min. With ideal clocks the placed block reads
-0.501 ns of setup at ss and +0.100 ns of hold at ff (``check_stage.tcl``
on ``3_5_place_dp.odb``), within the specification's -0.6 ns for that
stage; release 1.0's placement read -0.755 ns. The worst path is still the
fan-out of ``u_fft.u_rotator128.negate_im_re``:

.. code-block:: text

   setup worst slack at slow: -0.501 ns
   Startpoint: u_fft.u_rotator128.negate_im_re$_DFF_P_
   Endpoint: u_fft.u_rotator128.low_im_re[22]$_DFF_P_
   port_registers: u_averager.trig_done$_DFF_PN0_ beside trig_done

The placement repair split 46 wires over the bound and inserted 374
buffers (release 1.0: 295).

Tree step and global route
--------------------------

.. code-block:: text

   post_cts: clk_core arrival 2.498 to 3.095 ns, skew 0.597 ns
   post_cts_balanced: clk_core arrival 2.521 to 3.095 ns, skew 0.574 ns
   post_cts_balanced: clk_ring arrival 1.921 to 2.179 ns, skew 0.258 ns
   post_cts_balanced: worst clock net transition 0.388 ns on clock_trunk_clk_core_centre_0_1_out

These are placement parasitics without derates, at the platform's
0.215 fF/um for every clock net. The tree step closed setup at +0.002 ns
and hold at +0.051 ns in the flow, with 140 hold buffers, and put delay
buffers ahead of 58 early port registers of the averager's readout (up to
0.28 ns early). Global routing had no overflow (met1 34%, met2 30%, met3
8%, met4 5%); its repair split 302 wires over the bound, and it left
-0.159 ns of setup and +0.047 ns of hold. The antenna repair at global
route inserted 2,353 diodes in five rounds (1,763, 422, 117, 43 and 8),
against 2,524 in release 1.0 (2,010, 343, 131, 36 and 4). An earlier
version of this record gave 51, the sum of the last two rounds only; the
bound took 7% of the diodes away, not nearly all. Detailed routing
converged to 0 markers in 39 min.

Clock tree on the routed block
------------------------------

``scripts/clock_report.tcl`` on the filled route (``5_3_fillcell.odb``,
before the ECO), extracted with the kit's rules at each corner:

.. code-block:: text

   clock      corner         earliest_ns  latest_ns    skew_ns  latest sink
   clk_core   ss_100C_1v60        2.251      2.840      0.590  u_averager.u_ai_ram.rd_data[24]$_DFFE_PP_/CLK
   clk_core   tt_025C_1v80        1.274      1.630      0.356  u_averager.u_ai_ram.rd_data[24]$_DFFE_PP_/CLK
   clk_core   ff_n40C_1v95        0.858      1.099      0.241  u_averager.u_ai_ram.rd_data[24]$_DFFE_PP_/CLK
   clk_ring   ss_100C_1v60        1.713      1.953      0.240  u_config.held[71]$_DFF_P_/CLK
   clk_ring   tt_025C_1v80        0.953      1.091      0.137  u_config.held[71]$_DFF_P_/CLK
   clk_ring   ff_n40C_1v95        0.636      0.728      0.093  u_config.held[71]$_DFF_P_/CLK
   clk_core    6 to  6 stages (plan 6), 10 port-register delay buffers
   clk_ring    4 to  4 stages (plan 4), 0 port-register delay buffers
   4396 trunk segments, 556 flagged, 1222 vias

.. list-table::
   :header-rows: 1

   * - Figure (ss, extracted, no derates)
     - Target
     - Release 1.0
     - Route run 8, before the ECO
   * - ``clk_core`` insertion delay
     - 3.5 ns
     - 4.682 ns
     - 2.840 ns
   * - ``clk_core`` skew
     - 0.6 ns
     - 1.173 ns
     - 0.590 ns
   * - ``clk_ring`` insertion delay, skew
     - 3.5, 0.6 ns
     - 2.034, 0.086 ns
     - 1.953, 0.240 ns
   * - Stages to the deepest sink
     - plan
     - 13 (plan then 5)
     - 6 (plan 6)
   * - Trunk segments on met1 or met2
     - none
     - 356 (634 um)
     - 556

Both clocks meet their insertion delay and skew targets, by 0.010 ns of
skew for ``clk_core``. The latest sinks are the read registers beyond AI,
on the outer path; the earliest sit behind lightly loaded leaves. The
extracted insertion delay is 0.26 ns below the placement estimate, as the
plan's budget (2.7 ns) predicted from the kit-fitted wire capacitance. The
first run of the stage check counted antenna diodes on trunk nets as sinks
(3 to 6 stages); the check now counts only clock pins, and its bad case
puts one register a stage deeper.

The trunk's met1 and met2 segments are the pin stubs of every trunk cell:
on the track grid of sky130hd the router places its met1-to-met2 vias on
met1 tracks and its met2-to-met3 vias on met3 tracks, which never coincide,
so no trunk pin is reached by a plain via stack (0 of 207 pins in release
1.0). A trial re-route of the trunk alone on met3 and met4 left no flagged
segment on release 1.0's block but 18 to 112 router markers after four
iterations; the trunk route stage is open.

ECO
---

Release 1.0's ECO, extracting with the platform's rules, read 102 slew
violators and +0.308 ns of setup before it and none and +0.311 ns after it
(hold +0.048 and +0.051 ns):

.. code-block:: text

   eco: setup 0.308 ns (tns 0.000 ns) at slow, hold 0.048 ns at fast, 102 slew and 0 capacitance violators
   eco: 114 cells added, resized or moved, 325 nets changed (127 s)
   eco: 0 antenna nets after the ECO, 0 of them new; 0 router markers
   eco: setup 0.311 ns (tns 0.000 ns) at slow, hold 0.051 ns at fast, 0 slew and 0 capacitance violators

It upsized three taps that the tree step's balance had made smaller, whose
sinks read over 0.2 ns of transition on the extraction.

Sign-off
--------

The run's ``signoff run --record`` on the routed block read SIGNOFF FAIL:
26 checks passed, and two failed.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row zfft:electrical: remove the row
   PASS  slack        48 of 48 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 150.29 ps (at most 150), u_config.shift_data[1]$_DFF_PN0_/CLK; 11 of 6263 pins over
   PASS  drc          3 of 3 items passed
   figures: power_mw=131.26 period_ns=12 setup_slack_ns=0.14402 hold_slack_ns=0.084344

No pin is over a slew or capacitance limit, so the electrical miss of
release 1.0 is closed and its pending row was removed (signoff/pending is
now empty). The clocks check failed on 11 of 6,263 clock pins at up to
150.29 ps at ``tt_025C_1v80`` against 150 ps, behind the ring's gate
copies and leaf nets near the old load limits (0.042 pF a leaf, 0.16 pF a
tap). Every other check passed, among them slack (setup +0.144 ns, hold
+0.084 ns), antenna, routing, DRC, LVS, IR drop (0.059%), power
(131.3 mW on the workload at tt, an estimate), equivalence and every
function check. Port registers sit within 0.196 ns of the mean arrival at
ss (limit 0.5 ns).

The routed block's clock report (after the ECO) read ``clk_core`` at
2.294 to 2.841 ns (skew 0.547 ns) and ``clk_ring`` at 1.713 to 1.952 ns
(skew 0.240 ns) at ss, and 596 of 4,552 trunk segments on met1 or met2.

The project's own checks that failed in the run, and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Change since
   * - ``clock-report``
     - trunk stubs on met1 and met2; sinks at 3 to 6 stages (antenna
       diodes counted as sinks)
     - the stage check counts only clock pins (6 to 6 and 4 to 4 on this
       block); the stubs stay open
   * - ``check-views-liberty-bad``
     - the bad case cleared only the rise setup constraint of
       ``trig_valid``, while the fall constraint (0.562 ns) was the larger
     - both constraints are cleared; the bad case fails at 0.553 ns on this
       run's views
   * - ``sram-reach``
     - one "other" cell in the outer channels: the ``trig_done`` register
       at its pin
     - output registers at their pins are counted apart; the check passes
       on this block

``check-views-liberty`` passed at every corner on this run's views.

The ECO on the kit's extraction rules
-------------------------------------

The ECO of commit c58ad10 (extraction with the kit's maximum and minimum
rules, detour splits, a recheck pass, the SRAM reach kept after every
repair, run record "ECO on the kit's extraction rules") was then run on a
copy of this run's filled route (``make -o build/flow/stamps/route.done
gds`` on 6 threads, 51 min), and sign-off checked the result with
``--only parasitics,slack,clocks,electrical,antenna,routing``:

.. code-block:: text

   eco: setup 0.145 ns (tns 0.000 ns) at slow, hold 0.051 ns at fast, 114 slew and 0 capacitance violators
   eco: setup 0.289 ns (tns 0.000 ns) at slow, hold 0.048 ns at fast, 0 slew and 0 capacitance violators
   eco: 0 SRAM inputs driven from over 50 um
   PASS  antenna, parasitics, slack (48 of 48), routing
   FAIL  electrical   19 of 20 items passed (only the pending row)
   FAIL  clocks       14 of 16 items passed: 150.32 ps at tt, 11 of 6263 pins over
   figures: setup_slack_ns=0.27946 hold_slack_ns=0.08268

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Route run 8
     - Route run 8 with the new ECO
   * - Slew pins over 0.6 ns at ss
     - 88
     - 0
     - 0
   * - Setup, hold (ns)
     - +0.160, +0.088
     - +0.144, +0.084
     - +0.279, +0.083
   * - Clock pins over 150 ps at tt
     - 0
     - 11 (150.29 ps)
     - 11 (150.32 ps)
   * - ``clk_core`` insertion, skew at ss (own report)
     - 4.682, 1.173 ns
     - 2.841, 0.547 ns
     - 2.838, 0.547 ns

DRC, LVS, IR and power were not run on the new ECO's result. The lighter
leaf and tap limits of commit 1abf2f1, meant to clear the 11 clock pins,
were tried only on this run's placement (no sink over 0.21 ns at ss on
placement parasitics, 41 before, insertion 3.095 ns and skew 0.574 ns
unchanged); they have not been routed.

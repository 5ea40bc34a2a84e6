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
route inserted 51 diodes, against 2,524 in release 1.0: the bound keeps
long nets from collecting antenna area in the first place. Detailed
routing converged to 0 markers in 39 min.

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

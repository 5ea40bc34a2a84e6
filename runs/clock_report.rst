Clock report of the release run
===============================

``scripts/clock_report.tcl`` read the routed block of release run 1.4
(:doc:`release_1_4`, commit 4cfd86e), the slew repair stage's result after
finishing, extracted it at each corner with the kit's rules and judged it
against the plan's targets at ``ss_100C_1v60``. It passes: every trunk
segment lies on met3 or met4 at twice the default width, and insertion
delay, skew and stage counts are within the plan's targets.
``make clock-report-bad``, which takes the rule off a trunk net and adds a
stage in a copy, fails as it must (same run).

.. code-block:: text

   1628 trunk segments, 0 flagged, 1573 vias

   Clock insertion delay and skew (extracted parasitics, no derates)
   clock      corner         earliest_ns  latest_ns    skew_ns  latest sink
   clk_core   ss_100C_1v60        2.251      2.762      0.511  u_aligner.trigger_frac[3]$_DFF_P_/CLK
   clk_core   tt_025C_1v80        1.267      1.571      0.304  u_averager.u_ai_ram.rd_data[24]$_DFFE_PP_/CLK
   clk_core   ff_n40C_1v95        0.848      1.057      0.209  u_averager.u_ai_ram.rd_data[24]$_DFFE_PP_/CLK
   clk_ring   ss_100C_1v60        1.611      1.762      0.151  u_config.held[64]$_DFF_P_/CLK
   clk_ring   tt_025C_1v80        0.892      0.987      0.095  u_config.held[64]$_DFF_P_/CLK
   clk_ring   ff_n40C_1v95        0.596      0.663      0.067  u_config.held[64]$_DFF_P_/CLK

   Clock stages from the port
   clk_core    6 to  6 stages (plan 6), deepest u_fft.u_rotator32.ahead\[0\]$_DFF_PN0_/CLK, 1 port-register delay buffers
   clk_ring    4 to  4 stages (plan 4), deepest u_config.request$_DFFE_PN0P_/CLK, 0 port-register delay buffers
   clock_report: PASS

Trunk segments by layer (summed from the report's segment list; every
segment carries the ``clock_trunk`` rule):

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments
     - Length (um)
     - Width (um)
   * - met3
     - 1,315
     - 28,914.8
     - 0.60
   * - met4
     - 313
     - 14,195.5
     - 0.60

Release 1.2
-----------

The report of release run 1.2 (:doc:`release_1_2`), kept for comparison; it
is also release 1.3's, whose ECO kept the trunk.

``scripts/clock_report.tcl`` read the routed block of release run 1.2
(:doc:`release_1_2`), the trunk route stage's result, extracted it at each
corner with the kit's rules and judged it against the plan's targets at
``ss_100C_1v60``. It passes: every trunk segment lies on met3 or met4 at
twice the default width, and insertion delay, skew and stage counts are
within the plan's targets. ``make clock-report-bad``, which takes the rule
off a trunk net and adds a stage in a copy, fails as it must.

.. code-block:: text

   1537 trunk segments, 0 flagged, 1506 vias

   Clock insertion delay and skew (extracted parasitics, no derates)
   clock      corner         earliest_ns  latest_ns    skew_ns  latest sink
   clk_core   ss_100C_1v60        2.285      2.826      0.541  u_averager.u_aq_ram.rd_data[7]$_DFFE_PP_/CLK
   clk_core   tt_025C_1v80        1.294      1.619      0.326  u_averager.u_aq_ram.rd_data[16]$_DFFE_PP_/CLK
   clk_core   ff_n40C_1v95        0.867      1.084      0.218  u_averager.u_aq_ram.rd_data[16]$_DFFE_PP_/CLK
   clk_ring   ss_100C_1v60        1.612      1.862      0.250  u_config.shift_data[56]$_DFF_PN0_/CLK
   clk_ring   tt_025C_1v80        0.895      1.033      0.137  u_config.shift_data[56]$_DFF_PN0_/CLK
   clk_ring   ff_n40C_1v95        0.601      0.692      0.091  u_config.shift_data[56]$_DFF_PN0_/CLK

   Clock stages from the port
   clk_core    6 to  6 stages (plan 6), deepest u_fft.u_rotator32.ahead\[2\]$_DFF_PN0_/CLK, 5 port-register delay buffers
   clk_ring    4 to  4 stages (plan 4), deepest u_config.held\[8\]$_DFF_P_/CLK, 0 port-register delay buffers
   clock_report: PASS

Trunk segments by layer (summed from the report's segment list):

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments
     - Length (um)
     - Width (um)
   * - met3
     - 1,287
     - 27,911.2
     - 0.60
   * - met4
     - 250
     - 14,214.9
     - 0.60

Release 1.1
-----------

The report of release run 1.1 (:doc:`release_1_1`), kept for comparison.
``scripts/clock_report.tcl`` read its routed block, extracted it at each
corner with the kit's rules and judged it against the plan's targets at
``ss_100C_1v60``. It passes on
insertion delay, skew and stage counts and fails on 645 trunk segments
outside met3 and met4. ``make clock-report-bad``, which takes the rule off a
trunk net and adds a stage in a copy, fails as it must.

.. code-block:: text

   4802 trunk segments, 645 flagged, 1313 vias

   Clock insertion delay and skew (extracted parasitics, no derates)
   clock      corner         earliest_ns  latest_ns    skew_ns  latest sink
   clk_core   ss_100C_1v60        2.267      2.829      0.563  u_averager.u_aq_ram.rd_data[24]$_DFFE_PP_/CLK
   clk_core   tt_025C_1v80        1.282      1.622      0.340  u_averager.u_aq_ram.rd_data[24]$_DFFE_PP_/CLK
   clk_core   ff_n40C_1v95        0.862      1.092      0.230  u_averager.u_aq_ram.rd_data[24]$_DFFE_PP_/CLK
   clk_ring   ss_100C_1v60        1.595      1.842      0.247  u_config.shift_data[56]$_DFF_PN0_/CLK
   clk_ring   tt_025C_1v80        0.886      1.025      0.139  u_config.shift_data[56]$_DFF_PN0_/CLK
   clk_ring   ff_n40C_1v95        0.595      0.690      0.095  u_config.shift_data[56]$_DFF_PN0_/CLK

   Clock stages from the port
   clk_core    6 to  6 stages (plan 6), deepest u_fft.u_rotator32.ahead\[2\]$_DFF_PN0_/CLK, 5 port-register delay buffers
   clk_ring    4 to  4 stages (plan 4), deepest u_config.held\[8\]$_DFF_P_/CLK, 0 port-register delay buffers
   clock_report: FAIL, 645 failures

Trunk segments by layer (summed from the report's segment list):

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments
     - Length (um)
     - Width (um)
   * - met3
     - 3,935
     - 28,817.6
     - 0.60
   * - met4
     - 222
     - 14,642.3
     - 0.60
   * - met2 (flagged)
     - 354
     - 693.5
     - 0.14
   * - met1 (flagged)
     - 291
     - 547.2
     - 0.14

Two flagged segments are longer than 20 um; the longest is 29.44 um of
``clock_trunk_clk_core_branch_7_5_out`` on met1. The rest are pin stubs and
short hops between trunk pins of one net (run record "Trunk route on route
run 8" gives the cause). The new tree has 105 trunk nets, against release
1.0's 40, so it has more pins and more stubs.

Release 1.0
-----------

The report of release run 1.0 (:doc:`release_1_0`), kept for comparison:

.. code-block:: text

   clock_report: 40 trunk nets
   clock_report: 1575 trunk segments, 356 flagged
   clock_report: FAIL clk_core insertion delay 4.682 ns at ss_100C_1v60, above 3.5 ns
   clock_report: FAIL clk_core skew 1.173 ns at ss_100C_1v60, above 0.6 ns

   Clock insertion delay and skew (extracted parasitics, no derates)
   clock      corner         earliest_ns  latest_ns    skew_ns  latest sink
   clk_core   ss_100C_1v60        3.509      4.682      1.173  u_averager.u_aq_ram.u_macro/clk0
   clk_core   tt_025C_1v80        1.985      2.638      0.653  u_averager.u_ai_ram.u_macro/clk0
   clk_core   ff_n40C_1v95        1.329      1.774      0.445  u_fft.u_f256_ram.u_macro/clk1
   clk_ring   ss_100C_1v60        1.948      2.034      0.086  u_config.shift_data[26]$_DFF_PN0_/CLK
   clk_ring   tt_025C_1v80        1.101      1.140      0.039  u_config.shift_data[26]$_DFF_PN0_/CLK
   clk_ring   ff_n40C_1v95        0.742      0.767      0.025  u_config.shift_data[26]$_DFF_PN0_/CLK

   Clock stages from the port
   clk_core   13 stages to u_averager.u_ai_ram.u_macro/clk0, more than the plan's 5
   clk_ring    7 stages to u_ring_reset.second$_DFF_PN0_/CLK, more than the plan's 5

Trunk segments by layer (summed from the report's segment list):

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments
     - Length (um)
     - Width (um)
   * - met3
     - 1,123
     - 8,927.4
     - 0.60
   * - met4
     - 96
     - 15,015.9
     - 0.60
   * - met2 (flagged)
     - 186
     - 344.7
     - 0.14
   * - met1 (flagged)
     - 170
     - 289.5
     - 0.14

No flagged segment is longer than 20 um; the longest is 16.9 um of
``clock_trunk_clk_core_quarter1_out`` on met1. The rest are pin stubs
between the trunk cells' pins and the via stacks. The report states the
rule it applies: every trunk segment on met3 or met4 at twice the layer's
default width, reaching each trunk cell's pin by a via stack.

Against route run 7 (4.696 ns, skew 1.218 ns, 673 um on met1 and met2, two
flagged segments over 20 um) the latest sink is 0.014 ns earlier, the skew
0.045 ns smaller and the flagged wire 634 um. The latest sinks are still
the SRAM clock pins on the macro taps. The trunk nets' loads behind the
insertion delay are analysed in :doc:`route_run6`.

Route run 5's report: 38 trunk nets, 1,386 segments, 262 flagged;
``clk_core`` 3.495 to 4.952 ns at ss (skew 1.457 ns), 14 stages.

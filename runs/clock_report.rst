Clock report of route run 5
===========================

``scripts/clock_report.tcl`` read the routed block of route run 5 (``make
signoff`` in a clean clone of commit 68609bc: the eighth placement with the
committed tree), extracted it at each corner with the kit's rules and
judged it against the plan's targets at ``ss_100C_1v60``. It fails on
insertion delay and skew, and on trunk segments outside met3 and met4.

.. code-block:: text

   clock_report: 38 trunk nets
   clock_report: 1386 trunk segments, 262 flagged
   clock_report: FAIL clk_core insertion delay 4.952 ns at ss_100C_1v60, above 3.5 ns
   clock_report: FAIL clk_core skew 1.457 ns at ss_100C_1v60, above 0.6 ns

   Clock insertion delay and skew (extracted parasitics, no derates)
   clock      corner         earliest_ns  latest_ns    skew_ns  latest sink
   clk_core   ss_100C_1v60        3.495      4.952      1.457  u_aligner.holdoff_span[16]$_SDFFCE_PN0N_/CLK
   clk_core   tt_025C_1v80        1.956      2.789      0.833  u_aligner.holdoff_span[16]$_SDFFCE_PN0N_/CLK
   clk_core   ff_n40C_1v95        1.311      1.852      0.542  u_aligner.holdoff_span[16]$_SDFFCE_PN0N_/CLK
   clk_ring   ss_100C_1v60        2.519      2.765      0.246  u_config.held[60]$_DFF_P_/CLK
   clk_ring   tt_025C_1v80        1.403      1.542      0.139  u_config.held[60]$_DFF_P_/CLK
   clk_ring   ff_n40C_1v95        0.942      1.033      0.092  u_config.held[60]$_DFF_P_/CLK

   Clock stages from the port
   clk_core   14 stages to u_fft.u_stage128.read_address\[2\]$_DFF_PN0_/CLK, more than the plan's 5
   clk_ring    8 stages to u_ring_reset.second$_DFF_PN0_/CLK, more than the plan's 5

Trunk segments by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments
     - Length (um)
     - Width (um)
   * - met3
     - 1,056
     - 7,652.5
     - 0.60
   * - met4
     - 68
     - 8,917.7
     - 0.60
   * - met2 (flagged)
     - 155
     - 489.6
     - 0.14
   * - met1 (flagged)
     - 107
     - 245.5
     - 0.14

With the clock nets held to met3 and met4 in global routing, the met1 and
met2 trunk wire fell from 1.1 mm (route run 2) to 0.74 mm (route run 4:
0.68 mm), and only six flagged segments are longer than 20 um, the longest
82.3 um of ``clock_trunk_clk_core_quarter1_lift1_out`` on met2; the rest are
pin stubs.

The tree trades the plan's insertion and skew targets for sign-off's
clock-pin transition: route run 3's tree (clusters of 40 within 120 um) had
3.665 ns of insertion and 0.827 ns of skew at ss but 795 clock pins over
150 ps at tt; this one has 6 pins over, and 4.952 ns and 1.457 ns (route run
4, the same tree routed before the global-route margins: 4.794 and
1.294 ns). The latest sinks are registers of the trigger aligner in the
north outer channel, 460 um north of their tap on the spine side of the
north SRAMs: the transition repair put two buffers ahead of them (a group
buffer half way and a split leaf), and sign-off finds seven of them more
than 0.5 ns after the registers' mean arrival. Taps of their own in the
outer channel and feeding the far groups from higher up were tried
(:doc:`route_run5`); neither is in the committed tree.

Route run 3's report (earlier tree, ``build/flow``): 37 trunk nets, 1,409
segments, 289 flagged; ``clk_core`` 2.837 to 3.665 ns at ss (skew 0.827 ns),
``clk_ring`` 2.248 to 2.461 ns (0.213 ns).

This is the run that covers DR-9.

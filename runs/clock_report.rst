Clock report of the first full pass
===================================

``scripts/clock_report.tcl`` read the routed block of the first full pass
(route run 2 on the fifth placement, ``build/flow-a1``), extracted it at each
corner with the kit's rules and judged it against the plan's targets at
``ss_100C_1v60``. This is the run that covers DR-9. It fails.

.. code-block:: text

   clock_report: 39 trunk nets
   clock_report: 1561 trunk segments, 305 flagged, 538 vias
   clock_report: FAIL clk_core insertion delay 3.533 ns at ss_100C_1v60, above 3.5 ns
   clock_report: FAIL clk_core skew 0.849 ns at ss_100C_1v60, above 0.6 ns
   clock_report: FAIL clk_ring skew 0.617 ns at ss_100C_1v60, above 0.6 ns

   Clock insertion delay and skew (extracted parasitics, no derates)
   clock      corner         earliest_ns  latest_ns    skew_ns  latest sink
   clk_core   ss_100C_1v60        2.684      3.533      0.849  u_config.cfg_holdoff[31]$_DFF_PN0_/CLK
   clk_core   tt_025C_1v80        1.512      2.028      0.516  u_config.cfg_holdoff[31]$_DFF_PN0_/CLK
   clk_core   ff_n40C_1v95        1.015      1.364      0.348  u_config.cfg_holdoff[31]$_DFF_PN0_/CLK
   clk_ring   ss_100C_1v60        2.350      2.967      0.617  u_config.shift_data[81]$_DFF_PN0_/CLK
   clk_ring   tt_025C_1v80        1.304      1.719      0.414  u_config.shift_data[81]$_DFF_PN0_/CLK
   clk_ring   ff_n40C_1v95        0.871      1.159      0.288  u_config.shift_data[81]$_DFF_PN0_/CLK

   Clock stages from the port
   clk_core   10 stages to u_fft.u_stage1.line\[0\]\[21\]$_DFF_P_/CLK, more than the plan's 5
   clk_ring    7 stages to u_ring_reset.second$_DFF_PN0_/CLK, more than the plan's 5

Trunk segments by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments
     - Length (um)
     - Width (um)
   * - met3
     - 1,199
     - 8,039.2
     - 0.60
   * - met4
     - 57
     - 8,285.8
     - 0.60
   * - met2 (flagged)
     - 165
     - 906.5
     - 0.14
   * - met1 (flagged)
     - 140
     - 225.2
     - 0.14

Most flagged segments are pin stubs of a few micrometres at the trunk
buffers, but four are long runs that the router put on met2 at the default
width, the longest 394 um:

.. code-block:: text

   clock_trunk_clk_core_branch2_north_out   met2      0.140     394.23 clock_trunk  (665.85 934.83)-(665.85 1329.06) FLAG layer

The route was stopped after three passes of detailed routing, so the trunk's
layers may still change in a full route. The trunk nets carry the
``clock_trunk`` rule, but nothing keeps them off met1 and met2; a layer range
on those nets is the next step. Insertion misses by 0.033 ns and skew by
0.249 ns; the latest sinks are the configuration registers behind the
configuration ring's gate and the ring's shift register behind its gate,
whose gated nets the tree builder did not balance against the rest.

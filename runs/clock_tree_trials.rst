Clock tree trials for release 1.1
=================================

Release 1.0's tree came from the flow's tree builder under the hand-placed
trunk: 13 stages to the latest SRAM clock pin, 4.682 ns of insertion delay
and 1.173 ns of skew at ``ss_100C_1v60`` on extracted parasitics. Its root,
centre and quarter nets carried 0.22 to 0.32 pF each, balancing put a
``clkdlybuf4s25_2`` ahead of a clock gate, and a gate's own tree root drove
16 loads on 0.305 pF. The new tree is built top down by
``flow/cts_trunk.tcl`` (the plan's section "Clock structure").

Every trial below started from release 1.0's placed block (``3_place.odb``
of the release run), built the tree, legalized it and read the sinks'
arrival at ``ss_100C_1v60`` on placement parasitics without derates, with
the slow corner's Liberty alone. The estimate counts every clock net at the
platform's 0.215 fF/um, which the kit's extraction of release 1.0 put at
0.146 to 0.187 fF/um, so these figures read later than the plan's budget.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - Worst clock net transition (ns)
   * - 1
     - Two-way H-tree: root, centre, first and second level, 16 taps, a
       branch buffer for each quarter of a tap, leaf cells (seven cells)
     - 2.869
     - 3.485
     - 0.616
     - 0.567 (``clk_ring`` root)
   * - 2
     - Four-way H-tree: root, centre, quarter, branch, 64 grid-cell taps,
       leaf cells (six cells); ``clk_ring`` with a centre buffer
     - 2.477
     - 3.079
     - 0.602
     - 0.388 (a centre net)
   * - 3
     - Trial 2 with the sizing balance kept only where it delays, and leaf
       groups divided into equal shares
     - 2.536
     - 3.079
     - 0.543
     - 0.388 (a centre net)

In trial 1 the latest sink, a ``u_rotator128`` register, was reached
through seven stages of 0.41 to 0.54 ns, the branch nets carrying 21 leaf
cells:

.. code-block:: text

   clock_tap_clk_core_4_0/A          arr 1.898 slew 0.244 | net ..._level2_2_0_out  loads 2  wire 614 um
   clock_branch_clk_core_4_0_0_0_1/A arr 2.429 slew 0.350 | net clock_tap_clk_core_4_0_out  loads 6  wire 579 um
   ..._u_cell_copy14/CLK             arr 2.973 slew 0.310 | net clock_branch_..._out  loads 21  wire 255 um
   u_fft.u_rotator128.exponent[1]/CLK arr 3.485 slew 0.219

The four-way tree of trial 2 removed one stage and the 21-load branch nets
(0.4 ns earlier). Its latest sinks are the read registers beyond AI and AQ,
whose path runs 865 um from a quarter's centre to the channel's mouth and
800 um on to the outer tap:

.. code-block:: text

   clock_trunk_clk_core_quarter_outer7/A arr 1.173 slew 0.385 | net ..._centre_1_1_out  loads 6  wire 922 um
   clock_branch_clk_core_outer7/A        arr 1.738 slew 0.309 | net ..._quarter_outer7_out  loads 1  wire 865 um
   clock_tap_clk_core_outer7_0/A         arr 2.256 slew 0.293 | net ..._outer7_out  loads 1  wire 803 um
   clock_leaf_clk_core_86/A              arr 2.697 slew 0.209 | net ..._outer7_0_out  loads 6  wire 510 um
   u_averager.u_ai_ram.rd_data[9]/CLK    arr 3.079 slew 0.164

The earliest sinks were behind lightly loaded taps and leaves (a branch
driving one tap 44 um away, a gate copy driving one register), up to
0.3 ns ahead of the median of 2.8 ns. A first sizing balance downsized
such cells without checking the direction of the change; at a few
femtofarads a smaller cell is faster, and one tap downsized to
``clkbuf_4`` with 12 loads reached 0.477 ns of transition, so the skew did
not improve (0.575 ns, latest 3.100 ns). Trial 3 keeps a size change only
where the sinks get later and their transitions stay within limits.

The tree step of the flow was then run in full (``do-cts``) on the same
placement with trial 2's scripts, and global routing after it with the
wire-length bound of every repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial 2, flow
   * - Setup after the tree step (placement parasitics)
     - -0.003 ns (route run 7)
     - +0.024 ns
   * - Hold after the tree step
     - +0.019 ns (route run 7)
     - +0.049 ns
   * - Setup and hold at global route
     - -0.088 / +0.036 ns
     - -0.160 / +0.050 ns
   * - Global-route overflow
     - 0
     - 0
   * - Tree step time (4 threads)
     - 11:31 (8 threads)
     - 6:58

The global-route repair split 302 wires over the bound of 900 um. Not run
on these trials: detailed routing, extraction and sign-off, which route run
8 does from a new placement.

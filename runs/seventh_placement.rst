Seventh placement
=================

The seventh placement (``make place`` at commit 251b355, in
``build/flow-p7``) has both enable flops on the don't-use list and
timing-driven global placement. Synthesis mapped 84,263 cells (no ``sedfx``
cell is left after scan replacement), and the core came out at
2,787.60 x 1,857.76 um (46.02%), the same outline as the fifth placement.
Timing-driven global placement took 35 minutes and repaired as it went, so
``repair_design`` afterwards took 35 seconds in place of 40 minutes.

Read with the functional-mode constraints and placement parasitics, clocks
ideal, at ``ss_100C_1v60`` with the grade, OCV and uncertainty:

.. code-block:: text

   worst slack max 0.238
   tns max 0.000
   worst slack min 0.054

   u_aligner.earliest[32]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   11.17   10.93    0.24 (MET)
   u_aligner.earliest[35]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_4)   11.32   11.04    0.28 (MET)
   u_aligner.holdoff_span[31]$_SDFFCE_PN0N_/D (sky130_fd_sc_hd__sdfxtp_2)   11.14   10.86    0.29 (MET)

The worst paths are now the trigger decision's own loop into the earliest
acceptable timestamp, as the plan expects. The placement target (no worse than
-0.6 ns) is met with 0.84 ns to spare.

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - Fifth (enable flops, wire-length placement)
     - -0.999
     - -24.94
     - +0.054
   * - Sixth (``edfxtp_1`` don't-use)
     - -0.887
     - -18.37
     - +0.053
   * - Seventh (both enable flops don't-use, timing driven)
     - +0.238
     - 0.000
     - +0.054

Not run on this placement: the tree, routing and parasitics. Its picture is
``runs/placement.png``. The trigger logic still gathers in the north outer
channel above C0 and W (the band at the top of the picture), where global
routing of the fifth placement overflowed.

.. image:: placement.png

Sixth placement
===============

The sixth placement (``make place`` at commit f178cdf, in ``build/flow-p6``)
has ``edfxtp_1`` on the flow's don't-use list. Synthesis mapped 81,363 cells
and the core came out at 2,784.38 x 1,855.04 um (46.03%).

.. code-block:: text

   worst slack max -0.887
   tns max -18.365
   worst slack min 0.053

Synthesis moved the enables to the other enable flop, ``edfxbp_1``, so the
held configuration registers were scanned as ``sedfxbp_1`` and still miss by
0.74 ns on DE. The worst path is new: ``spec_ready`` into
``u_averager.readout_done``, whose register stands next to its loads in the
trigger aligner, 13 wire buffers (3.6 ns) away from the logic that combines
``spec_ready`` with the last bin:

.. code-block:: text

   Startpoint: spec_ready (input port clocked by clk_core)
   Endpoint: u_averager.readout_done$_DFF_PN0_
      6.000    6.000 v input external delay
      0.286    6.324 v input102/X (sky130_fd_sc_hd__buf_4)
      ...
      0.252   11.853 v wire741/X (sky130_fd_sc_hd__buf_6)
     -0.887   slack (VIOLATED)

The flow's placement is not timing driven, so a register between two distant
units is placed by wire length alone.

Next: both enable flops on the don't-use list, and timing-driven global
placement (``GPL_TIMING_DRIVEN = 1``).

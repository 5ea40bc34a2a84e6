Fifth placement
===============

The fifth placement (``make place`` at commit 8df9783) is the first on the
RTL with the second review's changes (resampler halving, abort on ``enable``
clear, ring status bit) and with the counters that keep their incremented
value in a register. Ports are now buffered with ``buf_4``. Synthesis mapped
83,709 cells and the core came out at 2,787.60 x 1,857.76 um (46.02%).
``repair_design`` took 40 minutes.

Read with the functional-mode constraints and placement parasitics, clocks
ideal:

.. code-block:: text

   worst slack max -0.999
   tns max -24.935
   worst slack min 0.054

Both port-to-counter paths of the fourth placement are gone. Every failing
endpoint is now one of the trigger aligner's held configuration registers
(``holdoff_span``, ``depth``, ``records``), whose enable follows the
acquisition's next state and so the accept decision:

.. code-block:: text

   Startpoint: u_aligner.depth[1]$_DFFE_PN_ (sky130_fd_sc_hd__sedfxtp_2)
   Endpoint: u_aligner.holdoff_span[14]$_SDFFCE_PN0N_ (sky130_fd_sc_hd__sedfxtp_1)
      1.350    1.350 v u_aligner.depth[1]$_DFFE_PN_/Q
      ...
      0.038   11.723 v u_aligner.holdoff_span[14]$_SDFFCE_PN0N_/DE
     -0.916   10.724   library setup time
     -0.999   slack (VIOLATED)

Both ends sit on the scan twin of the enable flop, ``sedfxtp``, whose DE pin
needs 0.916 ns of setup at the slow corner (``sdfxtp`` needs 0.281 ns on D)
and whose clock-to-output is 1.35 ns. The decision itself and its 58-load
enable tree take the rest.

The tree step on this placement (``make cts``) repaired the path: after the
tree, with propagated clocks and the flow's constraints, worst setup slack is
+0.010 ns and worst hold +0.032 ns (placement parasitics).

Next: map enables to a mux ahead of a plain flop by putting ``edfxtp_1`` on
the flow's don't-use list, so that no ``sedfxtp`` is left, and place again.

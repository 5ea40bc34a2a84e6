Global route trials
===================

The first detailed route (:doc:`routing`) put half of the wire on met1 and
left 38,564 met1 shorts after its first pass, with met3 and met4 at 16% and 8%
usage. So global routing was given heavier adjustments on met1 and met2 (0.45
and 0.35) to lift wire onto met3 and met4, and the fourth placement was taken
through the tree and global routing with them in ``build/flow-r4``.

The initial route ended with 4 overflowing gcells and went on (it ran with
``-allow_congestion``), but the incremental route after ``repair_design``
stopped the stage 41 minutes in:

.. code-block:: text

   met2            545392        157980           28.97%             0 /  1 /  2
   met3            583446         94178           16.14%             1 /  0 /  1
   met4            369646         32004            8.66%             0 /  1 /  1
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Each overflow was a ``dout1`` pin of F256 or F64 at the south SRAMs' top edge:

.. code-block:: text

   violation type: Vertical congestion
        srcs: net:u_fft.u_f64_ram.macro_data\[18\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1738.8000, 476.1000) - (1745.7000, 483.0000) on Layer -

The macro's top edge stands 0.8 um above the gcell boundary at 476.1 um, but
its met4 obstruction ends 0.62 um below the edge, so it reaches 0.18 um into
the gcell above and takes every met4 track there that no pin gap leaves free.

Trials on the tree database of this run, each with the router's pin access
first, as the flow does, and 30 congestion iterations:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (met2 / met3 / met4)
     - Hot spots left
   * - met1 to met4 at 0.45 / 0.35 / 0.1 / 0.1
     - 2 / 15 / 6
     - ``dout1`` pins of F256 and F64
   * - The same, south macros 0.4 um lower (obstruction below the boundary)
     - 1 / 12 / 11
     - the trigger logic in the north outer channel
   * - 0.45 / 0.35 / 0.0 / 0.0
     - 0 / 0 / 0
     - none

Without pin access the first two trials also ended clean, so the overflow
comes from the access points the router picks at those pins. met3 and met4
carry 16% and 10% of their capacity overall, so giving them their full
capacity costs detailed routing little, and ``flow/route_layers.tcl`` now sets
0.45, 0.35, 0.0 and 0.0. The macros stay where they are.

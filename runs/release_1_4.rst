Release 1.4
===========

Release 1.4 mends three faults of release 1.3 against the interface
specification and lays the block out again with one run of the whole flow.
Release 1.3's readout order, an ECO before, is now part of the RTL (commit
ffa7014). The mends are in commit c5ae4e5.

The faults
----------

Window write lost after a ring reset
   A ring reset clears the update request. With a taken window write still
   waiting for the queue, the core's acknowledge was low, so the ring side
   became idle and took the next update, and the core's next copy overwrote
   the waiting write's address and data. Both updates returned status 1.
   The core now copies a request only while no earlier window write waits,
   and only the write of the request it has taken raises the acknowledge.
   The waiting write is performed first, and the next update is applied
   after it.

First record of an acquisition behind an aborted one
   Rule 3's bound r <= 1,000 holds while every queued record has the same
   depth and lies a holdoff earlier. After an abort the queue could still
   hold up to three records at the old depth, and a first record at a larger
   depth then waited behind them until its first samples had been
   overwritten. An acquisition's first record is now accepted only when no
   record is queued or being read (rule 4).

Core reset into the ring side's update decision
   The ring side took ``rst_core_n`` through a reset synchronizer, whose
   output asserts asynchronously, and the combinational update decision fed
   three ``clk_ring`` endpoints (the request, the status bit and the held
   copy's clock gate) through separate paths. They could disagree at an
   update edge just after ``rst_core_n`` fell. The ring side now takes
   ``rst_core_n`` as data through a two-flop synchronizer without a clear
   (``u_ring_core_sync``). The reset exceptions in every mode now cover each
   raw reset only into its own clock's clear pins, and the port's path into
   the synchronizer has its own bound and reason.

Directed runs
-------------

Each new run was run on the RTL of ffa7014 (before the mends) and on the
mended RTL, with the same bench and cases. Before the mends:

.. code-block:: text

   bench: ring_reset_write       FAIL  ERROR ring_reset_write cycle 30122: spectrum 0 bin 256: expected I -1 Q -15, got I 7 Q -8
   bench: ring_reset_two_writes  FAIL  ERROR ring_reset_two_writes cycle 26218: trig_armed 0, expected 1
   bench: abort_queue            FAIL  ERROR abort_queue cycle 26359: trigger T=1558: expected rejected, got accepted
   bench: core_reset_update      FAIL  ERROR core_reset_update cycle 24185: ring_sdo 0 where the status of ring update 514 is due, expected 1
   bench: core_reset             FAIL  ERROR core_reset cycle 37695: ring_sdo 1 where the status of ring update 520 is due, expected 0

After the mends, ``tests/run_bench.sh`` passes all 16 runs and every
self-check, ``tests/aligner/run.sh`` passes, and ``make mend-bad``, which
undoes each mend alone, passes with each run failing first on the error
above.

The third fault needs real delays: in a zero-delay simulation the three
endpoints always agree. Its runs cover only the edges at which updates are
now taken or refused. The structure is judged by sign-off's crossing check
(section Sign-off).

Weaknesses found while writing the runs, and left:

- While a window write taken before a ring reset waits, the next update
  returns status 1 but is applied only after the write, which waits for an
  empty queue. An update with ``enable`` 0 can then be delayed until the
  running acquisition ends. Without the ring reset the same update would be
  refused with status 0 for as long.
- A second ring reset during that wait loses the second update, which
  returned status 1. The interface specification allows this (an update not
  yet taken by the core is lost), but the window is now as long as the wait.
- The bench of ``abort_queue`` places the refused trigger at the first edge
  at which the model is sure that release 1.3's rule 4 passes, within a few
  clocks of the first such edge.
- Sign-off's bench takes at most 12 runs. It runs 12 of the 16 (``design.json``);
  ``acq_short``, ``holdoff``, ``readout_reset`` and ``ring_reset_two_writes``
  run only in ``make bench`` and CI.

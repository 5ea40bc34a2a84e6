Release run 1.2
===============

The release run is one ``make signoff NUM_CORES=8`` in a clean clone of
commit 3d0bbad with an empty ``build/`` folder, started at 00:22 UTC on
2026-12-23 and ended at 02:21 UTC: every flow stage from synthesis to GDS
with the ECO and the trunk route stage in the chain, the hand-off views,
the project's own checks with their bad cases, and beside them the whole
``signoff run --record``. The clone was not moved: every stage ran once on
the inputs of 3d0bbad, the release commit. The machine was otherwise idle
but for a trial of the same commit's sign-off in the release 1.2 attempt's
clone, on 7 threads, until 00:53.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 1:00
     - 84,390 cells mapped
   * - Floorplan, macros, taps, grid
     - 1:07
     -
   * - Global placement (pin-free, then timing-driven)
     - 16:48
     -
   * - Resizing and detailed placement
     - 1:14
     -
   * - Tree step with its repair
     - 4:09
     - 220 trunk buffers fixed clear of the stripes, at most 12.2 um from
       their centres; after size balance, at placement parasitics without
       derates: ``clk_core`` 2.537 to 3.113 ns (skew 0.576 ns),
       ``clk_ring`` 1.811 to 2.068 ns; 0 sinks over 0.21 ns; worst clock
       net transition 0.392 ns on ``clock_trunk_clk_core_centre_0_1_out``
   * - Global route with its repair and antenna rounds
     - 7:48
     - 0 overflow (met1 33.7%, met2 30.2%, met3 8.3%, met4 5.7%); setup
       -0.131 ns, hold +0.052 ns, TNS -0.358 ns
   * - Detailed routing
     - 18:29
     - 0 violations
   * - ECO (extraction, repair pass, extraction, recheck pass)
     - 15:03
     - repair pass: 131 slew violators before it, 165 cells added, resized
       or moved, 477 nets changed, 1 antenna round, 0 router markers;
       recheck pass: 0 markers; after it, with the kit's rules: setup
       +0.291 ns, hold +0.053 ns, 0 slew and 0 capacitance pins at ss,
       0 SRAM inputs driven from over 50 um
   * - Trunk route stage: clearing session
     - 16:48
     - 360 pin windows and 257 cell corridors; 1,101 other nets routed
       again, 0 overflow (met1 1.9%, met2 3.0%, met3 1.5%, met4 0.8% of
       the session's own demand), one antenna round on 26 nets, 0 antenna
       nets, 0 markers
   * - Trunk route stage: trunk route
     - 3:07
     - 105 trunk nets at 0.60 um on met3 and met4, 0.30 um apart; the
       router's violations 292, 7, 2, 0 over four iterations; 0 markers,
       0 trunk segments off the rule, 0 antenna nets
   * - Trunk route stage: mending session
     - 0:17
     - no marker and no antenna net, so no net routed again; 0 markers
   * - Trunk route stage: extraction and count
     - 1:24
     - with the kit's rules: setup +0.284 ns at slow, hold +0.043 ns at
       fast (one session with both corners); 0 slew and 0 capacitance pins
       at ss; 0 SRAM inputs from over 50 um
   * - Finishing and GDS
     - 3:07
     -
   * - Views, own checks, ``signoff run``
     - 28:21 (sign-off's DRC the longest, 27 min)
     -

Every stage up to the ECO gave the same figures as the release 1.2
attempt's run of 8778830 (:doc:`release_1_2_attempt`), whose inputs to
those stages were the same.

Sign-off
--------

``signoff run signoff/zfft.toml --record`` on the release run's results
(the ``lock`` check's line is left out: in a clean clone it has no locked
limits to compare with and reads N/A):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 10 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 17 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  crossings    9 of 9 items passed, 120 s
   PASS  antenna      1 of 1 items passed, 176 s
   PASS  placement    4 of 4 items passed, 225 s
   PASS  grid         7 of 7 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 353 s
   PASS  electrical   19 of 19 items passed, 354 s
   PASS  slack        48 of 48 items passed, 358 s
   PASS  corners      12 of 12 items passed, 360 s
   PASS  power        4 of 4 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 502 s
   PASS  clocks       16 of 16 items passed, 527 s
   PASS  exceptions   3 of 3 items passed, 527 s
   PASS  sdc          23 of 23 items passed, 528 s
   PASS  constrained  19 of 19 items passed, 530 s
   PASS  gatesim      20 of 20 items passed, 541 s
   PASS  macros       11 of 11 items passed, 546 s
   PASS  routing      6 of 6 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 630 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  lvs          11 of 11 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1638 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zfft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its record, ``runs/signoff.csv``, has setup +0.304 ns and hold +0.083 ns,
132.19 mW, 671,404 um\ :sup:`2` of cells and 3,512,120 um of wire. IR drop
is 1.06 mV (0.06%) on each rail. Power, IR drop and every path through an
SRAM rest on the SRAMs' typical-only views, so they are estimates. Among
sign-off's notes: its router check held the nets with a non-default rule to
the LEF's spacing, not to that rule's (the trunk route uses the default
spacing), and the DRC deck did not check density.

The project's own checks
------------------------

``make signoff`` ended with ``signoff: every check passed``: every own
check and every bad case passed, and the trunk route stage's count was
0 slew and 0 capacitance pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``views``, ``check-views-lef``, ``check-views-gds``,
       ``check-views-sdc``
     - pass, and each bad case fails as it must
   * - ``check-views-liberty``
     - pass at every corner: with driven ports the model is within
       0.0001 ns of the block; the ideal-port figures (up to 0.106 ns at
       ``iq_valid`` setup at ss) are listed, not judged
   * - ``clock-report`` (:doc:`clock_report`)
     - pass: 1,537 trunk segments, 0 off met3 and met4 at twice the
       default width, 1,506 vias; insertion delay, skew and stage counts
       within the plan's targets
   * - ``clock-report-bad``, ``sram-reach-bad``, ``scan-flush-bad``,
       ``reset-xcheck-bad``, ``ir-sources-bad``, ``check-views-*-bad``
     - pass (each bad input failed)
   * - ``sram-reach``
     - pass: 0 of 448 SRAM inputs from over 50 um, 0 of 256 ``dout1`` pins
       over 27.56 fF, 0 logic cells in the outer channels
   * - ``scan-flush``, ``reset-xcheck``, ``ir-sources``
     - pass

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.1
     - Release 1.2 attempt, without the trunk route
     - Release 1.2
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Own checks
     - clock report failing on trunk layers
     - clock report failing on trunk layers
     - every check passes
   * - Trunk segments off met3 and met4
     - 645 of 4,802 (1,240.7 um)
     - 547 of 4,503
     - 0 of 1,537
   * - Setup, hold (sign-off)
     - +0.284, +0.081 ns
     - +0.304, +0.082 ns
     - +0.304, +0.083 ns
   * - ``clk_core`` insertion, skew at ss (extracted, no derates)
     - 2.829, 0.563 ns
     - 2.789, 0.529 ns
     - 2.826, 0.541 ns
   * - ``clk_ring`` insertion, skew at ss
     - 1.842, 0.247 ns
     - 1.844, 0.243 ns
     - 1.862, 0.250 ns
   * - Cell area
     - 670,668 um\ :sup:`2`
     - 671,314 um\ :sup:`2`
     - 671,404 um\ :sup:`2`
   * - Power (estimate)
     - 132.16 mW
     - 132.14 mW
     - 132.19 mW

The trunk route makes the trunk of fewer, longer segments (1,537 against
4,503 on the same tree) and adds 0.037 ns to ``clk_core``'s latest
arrival, against the tree without it; both clocks stay within the plan's
3.5 ns and 0.6 ns.

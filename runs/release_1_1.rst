Release run 1.1
===============

The release run is one ``make signoff`` in a clean clone with an empty
``build/`` folder, started at 02:14 UTC on 2026-12-22 on 8 threads: every
flow stage from synthesis to GDS with the ECO in the chain, the hand-off
views, the project's own checks with their bad cases, and beside them the
whole ``signoff run --record``. The clone started at commit 38bb7e3. It was
stopped twice between stages and moved forward on main, and each time
``make signoff`` went on from its content-hashed stamps:

- at the end of detailed routing, to 642c08e, whose changes (the ECO's new
  count step, the trunk route stage and documents) touch no input of the
  stages before the ECO, so none of them ran again and the ECO ran whole
  at 642c08e;
- at the end of the ECO, to 348757f, which takes the trunk route out of
  the chain again and changes no input of the ECO or earlier stages. The
  finishing steps, the GDS, the views, the own checks and sign-off ran at
  348757f.

So every stage ran once, on the inputs of 348757f, which is the release
commit. Trunk route trials (:doc:`trunk_route_run8`) and a CI run of
348757f shared the machine, so the stage times are longer than on an idle
machine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2:15
     - 84,390 cells mapped
   * - Floorplan, macros, taps, grid
     - 2:43
     - the output register of ``trig_done`` beside its pin
   * - Global placement (pin-free, then timing-driven)
     - 39:21
     -
   * - Resizing and detailed placement
     - 2:37
     -
   * - Tree step with its repair
     - 8:37
     - ``clk_core`` 2.521 to 3.095 ns (skew 0.574 ns), ``clk_ring`` 1.802 to
       2.059 ns, at placement parasitics without derates; 0 sinks over
       0.21 ns of transition; 78 SRAM outputs buffered at the macro edge
   * - Global route with its repair and antenna rounds
     - 14:55
     - 0 overflow on every layer (met1 34%, met2 31%, met3 8%, met4 5%);
       setup -0.118 ns, hold +0.054 ns; 2,353 diodes in five rounds
   * - Detailed routing
     - 49:36
     - 0 violations
   * - ECO (extraction, repair pass, extraction, recheck pass)
     - 39:30
     - repair pass: 154 slew violators before it, 162 cells added, resized
       or moved, 571 nets routed again, 1 antenna round, 0 router markers;
       recheck pass: 12 cells, 145 nets, 0 markers; after it, extracted with
       the kit's rules: setup +0.287 ns, hold +0.053 ns, 0 slew and 0
       capacitance pins at ss, 0 SRAM inputs driven from over 50 um
   * - Finishing and GDS
     - 6:14
     -
   * - Views, own checks, ``signoff run``
     - 68:40 (sign-off's DRC the longest, 54 min)
     -

Sign-off
--------

``signoff run signoff/zfft.toml --record`` on the release run's results
(the ``lock`` check's line is left out: in a clean clone it has no locked
limits to compare with and reads N/A):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        14 of 14 items passed, 24 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 41 s
   PASS  structure    6 of 6 items passed, 77 s
   PASS  crossings    9 of 9 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  antenna      1 of 1 items passed, 275 s
   PASS  placement    4 of 4 items passed, 388 s
   PASS  parasitics   3 of 3 items passed, 580 s
   PASS  electrical   19 of 19 items passed, 580 s
   PASS  slack        48 of 48 items passed, 582 s
   PASS  corners      12 of 12 items passed, 584 s
   PASS  grid         7 of 7 items passed, 638 s
   PASS  clocks       16 of 16 items passed, 920 s
   PASS  exceptions   3 of 3 items passed, 921 s
   PASS  sdc          23 of 23 items passed, 922 s
   PASS  macros       11 of 11 items passed, 929 s
   PASS  constrained  19 of 19 items passed, 957 s
   PASS  power        4 of 4 items passed, 1045 s
   PASS  gatesim      20 of 20 items passed, 1138 s
   PASS  routing      6 of 6 items passed, 1185 s
   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  rtl          7 of 7 items passed, 1363 s
   PASS  ir           2 of 2 items passed, 1969 s
   PASS  lvs          11 of 11 items passed, 2104 s
   PASS  drc          3 of 3 items passed, 3251 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zfft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its record, ``runs/signoff.csv``, has setup +0.284 ns and hold +0.081 ns,
132.16 mW, 670,668 um\ :sup:`2` of cells and 3,510,210 um of wire. IR drop
is 1.06 mV (0.06%) on each rail. Power, IR drop and every path through an
SRAM rest on the SRAMs' typical-only views, so they are estimates.

The project's own checks
------------------------

``make signoff`` ended with ``signoff: FAIL: clock-report``: every other own
check and every bad case passed, and the ECO's count was 0 slew and 0
capacitance pins. The clock report (:doc:`clock_report`) fails only on trunk
segments off met3 and met4: 645 of 4,802, all pin stubs and short hops,
1,240.7 um in all.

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
       0.0001 ns of the block; the ideal-port figures (up to 0.111 ns at
       ``iq_valid`` setup at ss) are listed, not judged
   * - ``clock-report``
     - fail: 645 trunk segments on met1 and met2; insertion delay, skew and
       stage counts pass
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
     - Release 1.0
     - Route run 8
     - Release 1.1
   * - Sign-off verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF FAIL (clocks; stale pending row)
     - SIGNOFF PASS, 28 checks
   * - Slew and capacitance pins at ss
     - 88 slew pins (1 at tt)
     - 0
     - 0
   * - Clock pins over 150 ps at tt
     - 0
     - 11, up to 150.29 ps
     - 0
   * - Setup, hold (sign-off)
     - +0.160, +0.088 ns
     - +0.144, +0.084 ns
     - +0.284, +0.081 ns
   * - ``clk_core`` insertion, skew at ss (extracted, no derates)
     - 4.682, 1.173 ns
     - 2.841, 0.547 ns
     - 2.829, 0.563 ns
   * - ``clk_ring`` insertion, skew at ss
     - 2.034, 0.086 ns
     - 1.952, 0.240 ns
     - 1.842, 0.247 ns
   * - Trunk segments off met3 and met4
     - 356 (634 um)
     - 596 of 4,552
     - 645 of 4,802 (1,240.7 um)
   * - Cell area
     - 672,258 um\ :sup:`2`
     - 667,170 um\ :sup:`2`
     - 670,668 um\ :sup:`2`
   * - Power (estimate)
     - 132.5 mW
     - 131.3 mW
     - 132.2 mW

The clock pins at tt pass with the lighter leaf and tap limits (0.036 and
0.14 pF, against 0.042 and 0.16 pF in route run 8). The ECO's repair pass
upsized four tap buffers (``clkbuf_2`` or ``clkbuf_4`` to ``clkbuf_8``)
whose nets brought a sink over 0.2 ns of transition at ss (0.207 to
0.246 ns), as it is written to.

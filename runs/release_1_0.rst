Release run 1.0
===============

The release run is one ``make signoff`` in a clean clone of commit 72367ae
with an empty ``build/`` folder and an empty home folder, started at
12:05 UTC on 2026-12-21 on 8 threads: every flow stage from synthesis to
GDS, the ECO in the chain, the hand-off views, the project's own checks with
their bad cases, and beside them the whole ``signoff run --record``. It ran
once; no stage was repeated or taken from another run. A CI run of the same
commit shared the machine during synthesis and placement, and a trial ECO
(design review, CR-12) shared it from the ECO on, so the stage times are
longer than on an idle machine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 1:25
     - 84,390 cells mapped
   * - Floorplan, macros, taps, grid
     - 1:47
     -
   * - Global placement (pin-free, then timing-driven)
     - 47:54
     -
   * - Resizing and detailed placement
     - 2:30
     -
   * - Tree step with its repair
     - 11:31
     - setup -0.003 ns, hold +0.019 ns at placement parasitics
   * - Global route with its repair and antenna rounds
     - 20:20
     - 0 overflow on every layer; setup -0.088 ns, hold +0.036 ns
   * - Detailed routing
     - 51:37
     - 0 violations, 3,469,150 um of wire, 607,151 vias
   * - ECO (extraction, repair, routing of the changed nets)
     - 22:00
     - 169 cells added, resized or moved, 642 nets routed again, 1 antenna
       round, 0 router markers, 0 antenna nets; the flow's own check after
       it: setup +0.256 ns, hold +0.039 ns, 4 slew violators
   * - Finishing and GDS
     - 7:31
     -
   * - Views, own checks, ``signoff run``
     - 66:07 (sign-off's DRC the longest)
     -

Sign-off
--------

``signoff run signoff/zfft.toml --record`` on the release run's results
(the ``lock`` check's line is left out: in a clean clone it has no locked
limits to compare with and reads N/A):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        14 of 14 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  crossings    9 of 9 items passed, 431 s
   PASS  placement    4 of 4 items passed, 437 s
   PASS  antenna      1 of 1 items passed, 438 s
   PASS  macros       11 of 11 items passed, 687 s
   PASS  gatesim      20 of 20 items passed, 689 s
   PASS  parasitics   3 of 3 items passed, 717 s
   OPEN  electrical   15 of 19 items passed, 717 s
           fail slew/func/ss_100C_1v60: 88 pins over; worst trig_done 0.9452 ns (at most 0.6), _152132_/A2 0.7787 ns (at most 0.6)
           fail slew/func/tt_025C_1v80: 1 pins over; worst trig_done 0.6441 ns (at most 0.6)
           fail slew/shift/ss_100C_1v60: 88 pins over; worst trig_done 0.9452 ns (at most 0.6), _152132_/A2 0.7787 ns (at most 0.6)
           fail slew/shift/tt_025C_1v80: 1 pins over; worst trig_done 0.6441 ns (at most 0.6)
   PASS  slack        48 of 48 items passed, 721 s
   PASS  corners      12 of 12 items passed, 723 s
   PASS  mutants      2 of 2 items passed, 752 s
   PASS  power        4 of 4 items passed, 763 s
   PASS  routing      6 of 6 items passed, 1016 s
   PASS  clocks       16 of 16 items passed, 1017 s
   PASS  exceptions   3 of 3 items passed, 1018 s
   PASS  sdc          23 of 23 items passed, 1025 s
   PASS  constrained  19 of 19 items passed, 1060 s
   PASS  rtl          7 of 7 items passed, 1262 s
   PASS  ir           2 of 2 items passed, 2014 s
   PASS  lvs          11 of 11 items passed, 2208 s
   PASS  drc          3 of 3 items passed, 3959 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zfft (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Route run 7 (stage by stage, no ECO)
     - Release run
   * - slack
     - setup -0.014 ns on 1 endpoint (``trig_valid``), hold met
     - pass: setup +0.160 ns (``func``, ss), hold +0.088 ns (ff), in both
       modes at every corner
   * - electrical
     - 176 slew pins at ss, 1 at tt; worst ``trig_done`` 0.926 ns
     - 88 slew pins at ss, 1 at tt; worst ``trig_done`` 0.945 ns at ss and
       0.644 ns at tt, then ``_152132_/A2`` 0.779 ns
   * - clocks
     - pass
     - pass; the ECO's clock-buffer upsizing left no clock pin over 150 ps
       at tt (an earlier release attempt at commit 6bd8375, without it and
       cut short by a machine stop, had 25 pins up to 286 ps)
   * - antenna, routing, LVS, DRC
     - pass
     - pass: 0 router markers, 0 DRC markers (density not checked), LVS
       clean, no antenna violation
   * - power, IR drop
     - 132.4 mW, 0.06% on ``VPWR`` (estimates)
     - 132.5 mW, 0.059% (1.06 mV) on ``VPWR`` (estimates)

The 88 pins at ss were listed again with OpenSTA on the release run's
routed database and sign-off's own ss parasitics (the same 88 pins and worst
values as sign-off's): 55 are antenna diode pins, 11 are ``clk_core`` trunk
buffer pins and 22 are other cell pins and ports. They fall into three
kinds:

- ``trig_done``: one ``clkbuf_16`` beside the averager drives 1.7 mm of wire
  to the trigger pins (design review, CR-11).
- Long nets inside the block, such as ``net24705``: a placement repair's
  ``buf_12`` at (413, 806) um drives 740 um of wire to one ``o21ai_0`` at
  (409, 69) um, 0.259 pF, 0.779 ns. The resizer sizes drivers but splits a
  wire only under a wire-length bound, which is not set. Most of the diode
  pins sit on such nets (up to 0.668 ns), loaded after the repair.
- The ``clk_core`` trunk nets that feed the branch and outer-channel
  buffers: 0.653 to 0.657 ns at the trunk buffers' inputs (design review,
  CR-3).

The project's own checks
------------------------

.. code-block:: text

   views                      PASS (15 files)
   check-views-lef            PASS
   check-views-lef-bad        PASS
   check-views-gds            PASS
   check-views-gds-bad        PASS
   check-views-sdc            PASS
   check-views-sdc-bad        PASS
   check-views-liberty        FAIL at ss_100C_1v60 (tt and ff pass)
   check-views-liberty-bad    PASS
   clock-report               FAIL
   clock-report-bad           PASS
   sram-reach                 FAIL (1 input at 55.6 um)
   sram-reach-bad             PASS
   scan-flush                 PASS
   scan-flush-bad             PASS
   reset-xcheck               PASS
   reset-xcheck-bad           PASS
   ir-sources                 PASS
   ir-sources-bad             PASS

.. code-block:: text

   check_views_liberty: FAIL trig_frac[1] clk_core hold: the model is 0.0223 ns from the block, beyond 0.020 ns
   check_views_liberty: tt_025C_1v80, driven ports: largest difference 0.0124 ns, at trig_frac[1] clk_core hold
   check_views_liberty: ff_n40C_1v95, driven ports: largest difference 0.0090 ns, at trig_frac[1] clk_core hold
   sram_reach: 1 of 448 SRAM inputs driven from over 50 um (target 0), worst 55.6 um at u_averager.u_aq_ram.u_macro/din0[30] from wire27915
   sram_reach: 0 of 256 dout1 pins over 27.56 fF (target 0), worst 0.0 fF
   sram_reach: outer channels hold 820 read-register cells, 192 clock cells, 348 buffers, 52883 physical cells and 0 other cells (target 0)

The Liberty model misses its 20 ps tolerance on one hold arc at ss, as in
route run 7 (22.8 ps there): the model presents the ``trig_frac[1]`` port
net to its driver as one pin capacitance. The tolerance stays and the miss
is listed. The SRAM input at 55.6 um is driven by a wire buffer of the
global route's repair, the same as in route run 7. The clock report is in
``runs/clock_report.rst``.

The layout picture ``runs/layout.png`` is this run's routed block, as the
flow's finishing step draws it (``final_routing.webp.png`` in the report
folder).

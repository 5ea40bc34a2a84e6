Route run 5 and the trials before it
====================================

Route run 4 (:doc:`routing_eighth`) left three checks open: antennas,
electrical and clocks. The trials below were run from route run 4's placed
or tree-step database (``build/flow-x``) through the flow's own targets,
each in a folder of its own, and judged at global route. Route run 5 is
``make signoff`` at commit 68609bc in a clean clone (below).

Trials judged at global route
-----------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A (``build/flow-v1``, 6 threads)
     - a clock tap of its own in the outer channel of each column for the
       port registers beyond the macro rows; a ``buf_6`` at each SRAM input
       whose driver lies over 50 um away (329 inputs); 20% slew and load
       margin at global route; a repair after the antenna diodes
     - after the tree, at placement parasitics, the worst port register
       was 0.384 ns from the mean arrival at ss (route run 4's tree: 0.844
       ns, ``u_aligner.trigger_count[18]``); antenna violations at the
       first round 1,012 (route run 4: 967); the incremental global route
       after the repair stopped on congestion (GRT-0232) at the top edge of
       ``u_window.u_w_ram``, where the gcells next to the din0 pins have a
       vertical capacity of 1 and now carried both a buffer's output and a
       passing net
   * - B (``build/flow-v2``), C (``build/flow-v3``), 4 threads each
     - A without the SRAM input buffers; B with the repair after the
       diodes, C without it
     - B stopped with EST-0104 (inconsistent parasitics state) on the
       parasitics estimate after the antenna repair; C: setup -0.504 ns at
       global route (route run 4: -0.056 ns) on trigger aligner paths
       launched from the north outer channel at 5.020 ns against captures at
       3.510 ns: the new taps' branches ran the long way round the north
       macros, which the placement estimate had not seen
   * - D (``build/flow-v4``, 6 threads)
     - route run 4's tree step with the 20% margins of commit 68609bc
     - the stage's repair found 1,945 slew and 64 load violations (route
       run 4: 375 and 64); 2,459 diodes in five rounds (route run 4:
       2,733), 1 antenna net left; setup -0.179 ns (TNS -0.379 ns) and hold
       -0.128 ns after the diodes (both corners in one session); 177 slew
       violators against 523. The same numbers as route run 5's global
       route, whose placement is byte-identical to route run 4's.
   * - E (``build/flow-v5``, 4 threads)
     - D with a repair after the diodes, the antenna check run first
     - stopped with EST-0104 in ``repair_design``
   * - F (on D's ``5_1_grt.odb``, 4 threads)
     - the repair in a session of its own before detailed routing
     - global-route parasitics read the same (-0.179 ns, 241 violators);
       ``repair_design`` on placement parasitics fixed 97 slew, 21 fanout
       and 3 load violations (95 buffers, 64 resized) and ``repair_timing``
       brought setup to +0.128 ns estimated, but the incremental global
       route stopped with GRT-0029 on a new buffer's pin: the session had no
       dont-use list, and the repair had taken ``probe_p_8``, whose output
       pin the global router found no shape of up to met4. With the flow's dont-use list it ran through: violators
       241 to 124 and 26 new antenna nets, but setup -1.038 ns and hold
       -0.261 ns on global-route parasitics afterwards, so the repair read
       on placement parasitics is no fix as it stands

A last trial (G, ``build/flow-v6``, 6 threads) fed each far group's half
buffer from up to two levels above its net, through the builder's plain
clock buffers only, so that its registers sit at the depth of the net's
other sinks: 7 groups moved, and at placement parasitics after the tree the
worst port register was 0.684 ns late at ss with 6 over 0.5 ns (route run
4's tree: 0.844 ns, 3 over). It was stopped before global route and not
committed.

The outer-channel taps went into commit 8cc1652 and out again in c07fb04;
the margins stay (commit 68609bc). No trial went on to detailed routing.

Where the long SRAM nets come from
----------------------------------

At the tree step of route run 4, 304 of the 448 SRAM input pins had their
driver 100 um or more away, 45 of them 700 um or more: port 0's pins
(``din0``, ``addr0``, ``csb0``) face the outer channels, and the logic that
drives them stands in the spine. The three antenna nets of route run 4 are
such nets (``u_c1_ram`` addr0[8]: its driver 731 um away, 81 diodes). The
router's repair leaves a net that already has diodes (GRT-0243), so more
rounds do not help them. A ``dout1`` net with a capacitance miss
(``u_f256_ram`` dout1[19], 117.7 fF of wire in the sign-off extraction)
was routed 212 um east on met3 and back, past its loads 54 um away,
round the gcells at the macro's top edge.

Route run 5: make signoff from a clean clone
--------------------------------------------

A clean clone of the repository (``build/`` a new, empty folder) ran
``make place`` at commit 298113d, was moved to commit 68609bc, whose changes
touch no input of synthesis, floorplan or placement (the stage hashes kept
them), and ran ``make signoff`` (8 threads). Placement was byte-identical to
route run 4's. Times: synthesis 2 minutes, floorplan 2, global placement 33,
the rest of placement 2, tree step 7, global route 18, detailed route with
its antenna rounds 51, fill, GDS and reports 6, the project's own checks
about 15, and the whole ``signoff run`` 47 (DRC most of it).

Global route: no overflow; the stage's repair with the 20% margins found
1,945 slew and 64 load violations; 2,459 diodes in five rounds, 1 net left;
setup -0.179 ns and hold -0.128 ns after the diodes (both corners in one
session). Detailed route: 0 violations after its passes, then five antenna
rounds with 348, 93, 44, 33 and 17 diodes, 2 nets left.

``make signoff`` ended with ``signoff: FAIL: clock-report signoff-run``:
the views, the scan flush through all eight chains, the reset X check, the
IR feed points and every bad case passed; the clock report failed on the
plan's targets (:doc:`clock_report`). The ``signoff run`` in it, judged with
route run 4's ``signoff/pending`` (antenna, electrical, clocks), gave
SIGNOFF FAIL on slack and on the record (``excepted_endpoints`` 15,248
against route run 4's recorded 15,222):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, size, coverage, structure, mutants, equiv, crossings,
       gatesim, placement, grid, parasitics, corners, macros, exceptions,
       sdc, power, constrained, routing, rtl, ir, lvs, drc, goals
     - pass
   * - slack
     - setup -0.098 ns at ss in ``func`` (``u_aligner.trigger_count[14]`` to
       ``u_aligner.earliest[43]``, 8 of 12,955 endpoints, -0.437 ns in all);
       hold -0.012 ns at ff and -0.002 ns at ss on ``trig_count[14]`` into
       ``u_aligner.trigger_count[14]``, in both modes
   * - electrical
     - 350 pins over 0.6 ns at ss (worst 0.970 ns on ``_136741_/C``, then
       ``u_ai_ram`` addr0[3] 0.942 ns), none at tt; 39 SRAM ``dout1`` pins
       over 27.56 fF at ss and tt, 36 at ff (worst 134.2 fF on ``u_f64_ram``
       dout1[14])
   * - clocks
     - 6 of 6,263 clock pins over 150 ps at tt (worst 199 ps on
       ``u_aligner.trigger_count[40]``); port registers up to 1.220 ns from
       the mean at ss (``u_aligner.trigger_count[18]``), 7 of 455 over
       0.5 ns in ``func`` and 2 over 1.2 ns in ``shift``; 3 over at tt
   * - antenna
     - 2 nets on met4 into ``u_c1_ram`` addr1[3] (ratio 20,001 against
       15,145) and addr1[4] (7,979 against 7,495)
   * - power, ir
     - 135.7 mW on the workload at tt (SRAMs 79.6 mW, clock 19.7 mW), an
       estimate; IR drop 0.059% (1.06 mV)
   * - drc
     - 0 markers of the kit deck (density not checked), 2,836 s

Against route run 4, the margins took the slew misses from 802 to 350 and
the antenna nets from 3 to 2, and lost setup (+0.003 to -0.098 ns) and hold
(+0.005 to -0.012 ns), both at the trigger aligner's late-clocked registers
in the north outer channel. The run was judged once more with
``signoff/pending`` holding these four checks and ``--record``, which wrote
``runs/signoff.csv``: SIGNOFF OPEN (25 passed; open: antenna, slack,
clocks, electrical), with the same figures to the last digit.

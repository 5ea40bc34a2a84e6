ECO on the kit's extraction rules
=================================

These runs are the ECO alone (``make eco``, with the route stage's stamp
held by ``-o``) on a copy of the release run's filled route
(``5_3_fillcell.odb`` of commit 72367ae), on 4 threads. Every other stage
and sign-off were not run again. Every figure below comes from the ECO's
own extraction with the kit's rules unless it names sign-off, and every
slack through an SRAM rests on its typical-only Liberty, so it is an
estimate. The third trial's result was finished to GDS (``make gds``) and
judged by ``signoff run --only electrical`` and by ``scripts/sram_reach.tcl``.

Extraction rules
----------------

The release run's ECO extracted with the platform's single rule set and
found 4 slew violators after its repair, where sign-off, which extracts ss
with the kit's maximum rules, found 88 pins over 0.6 ns. The ECO now
extracts ss with ``rules.openrcx.sky130A.max.calibre`` and ff with the
minimum rules, with the kit's resistance per cut on each via layer. Read on
the release run's filled route, the ECO's state before any repair is:

.. code-block:: text

   eco: repair pass, extracted with the kit's rules (39 s)
   eco: setup -0.009 ns (tns -0.009 ns) at slow, hold 0.006 ns at fast, 147 slew and 0 capacitance violators

The margins rest on a correlation on the release run's routed block between
placement estimates and sign-off's ss extraction. 92% of the pins with over
0.4 ns of extracted slew read at most 1.25 times their estimate, and 90% of
their nets at most 1.2 times their estimated load, so the slew and
capacitance margins are 20%. The endpoints within 1 ns of failing read
0.065 ns better on estimates at the median and 0.32 ns at the 5th
percentile, over whole paths, so the setup margin fell from 0.2 to 0.1 ns.

Long nets
---------

Most of the release run's pins over the limit sat on nets that the router
took around an SRAM. ``net24705`` runs 1,399 um around ``u_c1_ram`` for
740 um between its pins, and its load read 0.779 ns at sign-off. The
resizer judges such a net by its Steiner tree, so it resized the driver and
the net came back as slow. The first trial, with only the wire-length bound
of 900 um (derived in the plan under Wire-length bound), left the repair pass at 121 pins
(90 on diodes, 11 on clock trunks, 20 others), nearly all on those nets.
The ECO now splits every net whose routed wire is longer than the bound and
whose extracted slew is over 0.48 ns with a buf_8 in the middle of the
detour, for the loads near its worst load:

.. code-block:: text

   eco: net24705 split at (82, 442) um for 1 loads: 1399 um routed, 0.779 ns at _152132_/A2
   eco: net26403 split at (96, 391) um for 23 loads: 1275 um routed, 0.668 ns at ANTENNA_966/DIODE

The second trial split only nets over 0.6 ns and ended at 40 pins: the 11
trunk pins, and 29 pins on two nets that were under the limit when the
recheck pass began and ended at 0.602 and 0.607 ns. The threshold then went
down to the limit less the slew margin.

Diodes and the recheck pass
---------------------------

``repair_antennas`` inserts jumpers only on a block without detailed
routes, so on the routed block it places diodes. The ECO therefore runs a
second pass on the kit-rule extraction of the first pass's result, diodes
included. It splits and repairs again, routes its own changes, and writes
the count that ``make signoff`` prints:

.. code-block:: text

   eco: recheck pass, extracted with the kit's rules (51 s)
   eco: setup 0.155 ns (tns 0.000 ns) at slow, hold 0.039 ns at fast, 11 slew and 0 capacitance violators
   eco: after the ECO, extracted with the kit's rules (1650 s)
   eco: setup 0.166 ns (tns 0.000 ns) at slow, hold 0.047 ns at fast, 11 slew and 0 capacitance violators
   eco: 11 slew and 0 capacitance pins over their limits at ss_100C_1v60, kit maximum rules
   eco: slew pins on antenna diodes 0, on clock nets 11, other 0; worst clock_trunk_clk_core_outer_u_f256_ram/A 0.661 ns
   eco: 0 SRAM inputs driven from over 50 um

In the third trial the repair pass split 38 detoured nets, resized 135
cells, added 22 buffers (8 nets over the bound) and 29 hold buffers, and
needed two antenna rounds (24 diodes, then 1). The recheck pass split 3
more nets, added 6 buffers and 5 hold buffers, and one antenna round placed
1 diode after its repair. The repair pass took 26 minutes, the extraction
between the passes 1.5, and the recheck pass 28: 56 minutes in all on 4
threads, against 22 minutes on 8 threads for the release run's one pass.

SRAM reach
----------

The release run's one SRAM input over 50 um (``u_aq_ram`` ``din0[30]`` at
55.6 um from ``wire27915``) is mended by moving that buffer beside the pin,
since it drives nothing else:

.. code-block:: text

   eco: wire27915 moved beside u_averager.u_aq_ram.u_macro/din0[30], which it drove from 55.6 um
   eco: 0 SRAM inputs driven from over 50 um after legalization

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release run (sign-off)
     - First trial, repair pass only
     - Second trial
     - Third trial
   * - Slew pins at ss
     - 88
     - 121
     - 40
     - 11
   * - on antenna diodes
     - 55
     - 90
     - 27
     - 0
   * - on ``clk_core`` trunk nets
     - 11
     - 11
     - 11
     - 11
   * - other
     - 22
     - 20
     - 2
     - 0
   * - Worst slew (ns)
     - 0.945 (``trig_done``)
     - 0.782 (``_152132_/A2``)
     - 0.657 (trunk)
     - 0.661 (trunk)
   * - Setup at ss (ns)
     - +0.160
     - +0.177
     - +0.190
     - +0.166
   * - Hold at ff (ns)
     - +0.088
     - +0.038
     - +0.051
     - +0.047
   * - Antenna nets, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - SRAM inputs over 50 um
     - 1 (55.6 um)
     - 0
     - 0
     - 0

The trials' figures are the ECO's own, on the kit's rules, with both
corners in one session. The first trial stopped in its recheck pass with
EST-0104 after the fillers were removed behind the estimate, so its column
is the repair pass's result read by the same extraction. The release run's
hold figure is sign-off's, which times each corner alone.

Not run or still open
---------------------

Sign-off's electrical check on the third trial's result agrees with the
ECO's own count, pin for pin at the worst:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 353 s
           fail slew/func/ss_100C_1v60: 11 pins over; worst clock_trunk_clk_core_outer_u_f256_ram/A 0.6609 ns (at most 0.6), clock_trunk_clk_core_outer_u_w_ram/A 0.6608 ns (at most 0.6)
           fail slew/shift/ss_100C_1v60: 11 pins over; worst clock_trunk_clk_core_outer_u_f256_ram/A 0.6609 ns (at most 0.6), clock_trunk_clk_core_outer_u_w_ram/A 0.6608 ns (at most 0.6)

The tt items pass, so ``trig_done`` is no longer over the limit at tt. The
project's reach check passes on the same result:

.. code-block:: text

   sram_reach: 0 of 448 SRAM inputs driven from over 50 um (target 0), worst 0.0 um at
   sram_reach: 0 of 256 dout1 pins over 27.56 fF (target 0), worst 0.0 fF
   sram_reach: PASS

The 11 pins left are the ``clk_core`` trunk buffers' inputs, which the ECO
does not touch and which wait for the new trunk design, so electrical stays
open. No other sign-off check ran on the trials, so slack, hold, antenna,
routing, DRC and LVS stand as the ECO's own figures until a whole
``make signoff``. The recheck pass placed one diode after its last repair
in the third trial, so the last repair did not see that diode. The detour
buffer on ``net158`` (the ``trig_valid`` input to its register, 0.540 ns)
was inserted in each pass and taken out again by ``repair_timing``'s
buffer removal each time.

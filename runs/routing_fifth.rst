Routing of the fifth placement
==============================

The fifth placement's tree (``make cts`` at commit 8df9783) was routed in
``build/flow-a1`` with the layer adjustments of commit 251b355 (0.3, 0.25,
0.0 and 0.0 on met1 to met4). With 0.45 and 0.35 on met1 and met2 the same
tree overflowed in 511 gcells, and with 0.35 and 0.3 in 19, all in the north
outer channel above C0 and W, where 1,450 cells of the trigger logic stand at
36% utilization between the macros and the trigger pins.

Global route
------------

.. code-block:: text

   met1            684018        190085           27.79%             0 /  0 /  0
   met2            640449        160350           25.04%             0 /  0 /  0
   met3            656586         65844           10.03%             0 /  0 /  0
   met4            435619         22922            5.26%             0 /  0 /  0
   Total          2416672        439201           18.17%             0 /  0 /  0

``repair_design`` then resized 1,073 cells and added 330 buffers, and
``repair_timing`` took 233 failing endpoints to one at -0.009 ns and added 35
hold buffers. Antenna repair with a 30% margin inserted 2,064 diodes and 405
jumpers and left 30 nets. Timing on global-route parasitics after it:

.. code-block:: text

   worst slack max -0.508
   worst slack min 0.008
   tns max -0.604

   Startpoint: trig_frac[6] (input port clocked by clk_core)
   Endpoint: u_aligner.trigger_frac[6]$_DFF_P_
      3.808    3.808   clock network delay (propagated)
      7.800   11.608 ^ input external delay
      1.341   13.040 ^ hold3850/X (sky130_fd_sc_hd__dlygate4sd3_1)
      1.199   14.238 ^ input157/X (sky130_fd_sc_hd__buf_4)
      2.958   14.958   clock network delay (propagated)
     -0.508   slack (VIOLATED)

The trigger port registers arrive 0.85 ns before the mean clock arrival that
the port budgets count from, so hold repair put a 1.34 ns delay cell on the
input, and the port buffer drives 0.32 pF of wire and antenna diodes to a
register that the wire-length placement put far from its pin.

Detailed route
--------------

Detailed routing started on 7 threads. The first attempt was stopped in its
fourth pass, because it was not converging:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - met1 shorts
     - Time
   * - 0
     - 49,617
     - 30,677
     - 13.9 min
   * - 1
     - 32,752
     -
     - 12 min
   * - 2
     - 30,002
     -
     - 13 min

Nearly every violation is a met1 short or met1 spacing, although global
routing saw met1 at 28% of its capacity. So the cause lies below the global
router's view, in met1 pin access among dense cells, and not in the layer
adjustments.

To reach a GDS for the first full sign-off, detailed routing was run again
with three passes only (``DETAILED_ROUTE_END_ITERATION = 2``) and without the
router's own antenna repair, then filled, finished and streamed out. It ended
with the same 30,002 violations after 56 minutes, and ``6_final.gds`` was
written at 09:30.

Sign-off of this GDS
--------------------

``signoff run signoff/zfft.toml -D results=build/flow-a1/results/sky130hd/zfft/base``
on this layout ran every check in both modes in 58 minutes and ended with
SIGNOFF FAIL. It gave, check by check (the rows that only failed because a
``signoff/pending`` row had nothing left to cover are counted as passed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, size, coverage, mutants, gatesim
     - pass
   * - structure, equiv, crossings
     - pass (equivalence compared with ``scan_en`` and ``scan_mode`` at 0)
   * - placement, macros, grid, parasitics, corners
     - pass
   * - sdc, constrained, exceptions
     - pass
   * - slack
     - setup -0.531 ns in ``func`` at ss on 33 of 13,625 endpoints
       (``count_high_next`` into the held configuration's ``sedfxtp`` DE
       pin); hold met at every corner
   * - electrical
     - 1,701 pins over the 0.6 ns slew limit at ss (worst 1.766 ns); 38 over
       capacitance, the largest on SRAM ``dout1`` pins (156.6 fF against
       27.56 fF)
   * - clocks
     - clock slew up to 0.774 ns at tt (limit 0.15 ns) on 1,264 of 6,263
       clock pins, the worst on the ring's shift register
   * - antenna
     - 64 nets over the ratio, the worst 698 against 400
   * - routing
     - 24,749 router markers: 16,886 met1 shorts (346 of all shorts touch a
       supply), 6,426 met1 spacing, 559 met2 shorts
   * - rtl
     - 215 of 5,574 registers differ or are undecided, and about 700 on each
       side have no partner by name, all in unpacked arrays
       (``u_fft.u_stage32.line``, ``u_fft.u_stage16.line``,
       ``u_aligner.queue_start``) and what they feed; equivalence with the
       synthesized netlist passes
   * - drc
     - 7,829 markers of the kit deck: m1.2 6,756, m2.2 672, m1.7 160, m3.2
       148, ct.2 65, m1.1 13, m4.2 10, via.2 2, m2.7 2, m3.7 1 (58 minutes;
       density not checked)
   * - lvs
     - 4,064 shorts between nets; the other ten items pass
   * - goals
     - ``spectrum_interval_ratio`` 512 / 512 = 1.000, within the bound
   * - record
     - no ``runs/signoff.csv`` yet
   * - power, ir
     - not judged: the workload run clocked ``clk_ring`` at 20 ns (now 50 ns,
       not run again)

The project's own checks on the same database: the scan flush passed through
all eight chains (318 s), the IR feed points written from the routed block
equal the committed list, the views were written for all three corners, and
the clock report failed (:doc:`clock_report`).

LVS found 4,064 shorts between nets (VPWR with VGND among them, through the
routed signal shorts); its other ten items passed.

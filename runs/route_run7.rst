Route run 7
===========

Route run 7 is the turned floorplan of route run 6 with the two fixes that
run called for: the south row's top edge stands 1.2 um above a gcell line,
and the tie cells on SRAM inputs stand beside their pins. It ran stage by
stage in the working build folder at commit 0178ee4 (every input of every
stage is committed there), on 8 threads: synthesis to placement 40 minutes
(global placement 36 of them, beside a CI run), the tree step 6.5, global
route with its repair and antenna rounds 13.7, detailed routing 33.5,
finishing and GDS 7.

Placement and tree step
-----------------------

.. code-block:: text

   sram_reach: 0 of 448 SRAM inputs driven from over 50 um (target 0), worst 0.0 um at
   sram_reach: 0 of 256 dout1 pins over 27.56 fF (target 0), worst 0.0 fF
   sram_reach: outer channels hold 755 read-register cells, 2 clock cells, 258 buffers, 5492 physical cells and 0 other cells (target 0)

Every figure of the floorplan's own targets is met at placement. The
placement itself came out 1.3 ns worse than route run 6's on one path: setup
-0.755 ns at ss with ideal clocks (route run 6: +0.579 ns), on the fan-out of
``u_fft.u_rotator128.negate_im_re`` through seven wire buffers, and hold
+0.106 ns at ff. The specification allows -0.6 ns at this stage, so the
placement misses it by 0.155 ns. The tree step's repair brought setup to
-0.003 ns and hold to +0.019 ns on placement parasitics.

After the tree step, at ss on placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Route run 5
     - Route run 7
   * - Latest ``clk_core`` arrival
     - 4.952 ns (extracted)
     - 4.493 ns
   * - ``clk_core`` skew
     - 1.457 ns (extracted)
     - 0.392 ns
   * - Port registers over 0.5 ns from the mean
     - 7 (sign-off)
     - 0 (worst -0.215 ns)
   * - Clock pins over 150 ps at tt
     - 6 (sign-off)
     - 2 (0.172 ns, ``clk_ring``'s gates behind its centre buffer)

Global route
------------

.. code-block:: text

   met1            686482        232404           33.85%             0 /  0 /  0
   met2            640183        188139           29.39%             0 /  0 /  0
   met3            656477         49907            7.60%             0 /  0 /  0
   met4            435356         24298            5.58%             0 /  0 /  0
   Total          2418498        494748           20.46%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -0.088
   worst slack min 0.021

No gcell overflowed. The repair at global route inserted 557 buffers for
1,894 slew violations, and five antenna rounds inserted 2,561 diodes, after
which no net broke the antenna rule at global route. Setup read -0.088 ns
and hold +0.021 ns on global-route parasitics (both corners in one session).

Detailed routing and finishing
------------------------------

Detailed routing converged in 33.5 minutes on 8 threads with no violation
left, and its antenna rounds ended with no net over the rule:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The finishing steps and the GDS took 7 minutes. The ECO stage was not run
(it is not in the chain at this commit).

Sign-off
--------

The whole ``signoff run`` (8 threads) gave ``SIGNOFF FAIL zfft (not signed off): 25 passed; failed: antenna, clocks, record; open: slack, electrical``, judged with route run 5's pending rows and record. Against route run
5:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Route run 5
     - Route run 7
   * - slack
     - setup -0.098 ns on 8 endpoints, hold -0.012 ns at ff
     - setup -0.014 ns on 1 endpoint (``trig_valid`` to ``u_aligner.trigger_valid``), hold met
   * - electrical
     - 350 slew pins at ss, 39 ``dout1`` pins over their load
     - 176 slew pins at ss (122 antenna diodes), 1 at tt (``trig_done``), no ``dout1`` over its load
   * - antenna
     - 2 nets
     - none; the pending row is to be removed
   * - clocks
     - 6 clock pins over 150 ps at tt, 7 port registers late
     - pass; the pending row is to be removed
   * - routing, DRC, LVS
     - pass
     - pass: 0 router markers, 0 DRC markers (density not checked), LVS clean

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 176 pins over; worst trig_done 0.9262 ns (at most 0.6), _152128_/A2 0.691 ns (at most 0.6)
        fail slew/func/tt_025C_1v80: 1 pins over; worst trig_done 0.6314 ns (at most 0.6)
   OPEN  slack        47 of 48 items passed
        fail setup/func/ss_100C_1v60: -0.0139 ns (at least 0), trig_valid to u_aligner.trigger_valid$_DFF_PN0_/D; 1 of 12955 endpoints miss
   FAIL  antenna      1 of 2 items passed
        fail pending/*: nothing fails under the pending row zfft:antenna: remove the row
   FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row zfft:clocks: remove the row

The slew misses are of two kinds. A few long nets that the global-route
repair met with its 20% margin went to about 0.69 ns once the antenna
diodes were added (``input147``'s net carries 32 diodes, the read strobe
gate of ``u_c1_ram`` sits on another). The ``trig_done`` output is driven
from the spine, 500 um below its pin at the mouth of the channel between C0
and W, and the same distance costs the ``trig_valid`` input its last
0.014 ns. Both are the trigger ports' wire budget, which the plan does not
yet derive.

The project's own checks
------------------------

Each was run with ``make`` on this build after the GDS:

.. code-block:: text

   views                      PASS
   check-views-lef            PASS
   check-views-lef-bad        PASS
   check-views-gds            PASS
   check-views-gds-bad        PASS
   check-views-sdc            PASS
   check-views-sdc-bad        PASS
   check-views-liberty        FAIL
   check-views-liberty-bad    PASS
   clock-report               FAIL
   clock-report-bad           PASS
   sram-reach                 FAIL (1 input at 55.6 um; run again with the sorting fixed)
   sram-reach-bad             PASS
   scan-flush                 PASS
   scan-flush-bad             PASS
   reset-xcheck               PASS
   reset-xcheck-bad           PASS
   ir-sources                 PASS
   ir-sources-bad             PASS

``check-views-liberty`` misses its 20 ps tolerance on two hold arcs at ss:

.. code-block:: text

   check_views_liberty: FAIL trig_count[17] clk_core hold: the model is 0.0229 ns from the block, beyond 0.020 ns
   check_views_liberty: FAIL trig_frac[1] clk_core hold: the model is 0.0228 ns from the block, beyond 0.020 ns

Both are trigger inputs, whose port nets now run 500 um to the spine; the
model sees such a net as one capacitance on the input pin. The tolerance is
kept and the miss is listed.

``sram-reach`` first counted 22 logic cells in the outer channels, all of
them the tree builder's dummy loads and hold delay cells, which its sorting
did not know; with those counted as clock cells and buffers (commit of this
record) it finds one SRAM input driven from 55.6 um
(``u_aq_ram`` ``din0[30]``, from a buffer that the global-route repair put
on the pin buffer's net) and no logic cell in the outer channels; at
placement all three figures were 0:

.. code-block:: text

   sram_reach: 1 of 448 SRAM inputs driven from over 50 um (target 0), worst 55.6 um at u_averager.u_aq_ram.u_macro/din0[30] from wire27920
   sram_reach: 0 of 256 dout1 pins over 27.56 fF (target 0), worst 0.0 fF
   sram_reach: outer channels hold 820 read-register cells, 198 clock cells, 337 buffers, 52925 physical cells and 0 other cells (target 0)

The clock report is in :doc:`clock_report`.

Route run 7 with the incremental ECO
------------------------------------

The incremental ECO (``flow/eco.tcl`` as of commit aa30842, capture
register margin 0.2 ns) then ran on route run 7's routed block in the same
build folder, followed by the finishing steps, the GDS and the whole
``signoff run``. Its logs and reports were in the working build folder and
were not kept; the figures below are the ones read from them at the time.

- The ECO routed 624 of about 98,000 nets again in about 14 minutes, with 0
  router markers and no new antenna net.
- Sign-off: 27 checks passed; slack passed (worst setup +0.043 ns at ss on
  ``trig_count[41]``, hold +0.089 ns at ff); clocks, antenna, routing and
  DRC (0 markers) passed; electrical stayed open with 139 slew pins at ss
  (176 before the ECO). Power 132.46 mW and IR drop 0.06% (estimates).

The release run (:doc:`release_1_0`) repeats this chain from a clean clone
with the later ECO steps.

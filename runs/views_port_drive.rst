Liberty model: the driver's delay at the input pins
===================================================

The timing views of the release 1.0 database were built twice from a copy of
its ``6_final.odb`` and ``6_final.gds`` (``make views check-views-liberty
check-views-liberty-bad RESULTS=...``, two threads): once with the release's
``flow/views.tcl`` and once with the change below. Sign-off's extraction ran
once, and both builds read the same SPEF. The first build reproduced the
release's Liberty files byte for byte and its miss at ss:

.. code-block:: text

   check_views_liberty: FAIL trig_frac[1] clk_core hold: the model is 0.0223 ns from the block, beyond 0.020 ns
   check_views_liberty: ss_100C_1v60, driven ports: largest difference 0.0223 ns, at trig_frac[1] clk_core hold

Cause
-----

The path from ``trig_frac[1]`` was timed in the block behind the ``buf_2``
driver, in the block with an ideal port, and in the check's top with the
model. The block puts the whole port net into the driver's delay and gives
its load no wire delay, while the ideal port shows 13.1 ps of wire to the
wire buffer at the far end of the 460 ohm, 55 fF port net:

.. code-block:: text

   block, buf_2 driver, hold (min)
      0.0546    0.2510    0.2035    0.2035 v trig_frac[1] (in)
                0.2533    0.0000    0.2035 v wire26564/A (sky130_fd_sc_hd__buf_6)
   block, ideal port
      0.0546    0.0000    0.0000    0.0000 v trig_frac[1] (in)
                0.0277    0.0131    0.0131 v wire26564/A (sky130_fd_sc_hd__buf_6)
   model in the check's top
      0.0550    0.2472    0.2095    0.2095 v trig_frac[1] (in)

The model kept apart the difference between the first two arrivals at
``wire26564/A``, so its arc still held the 13.1 ps that the ideal port shows.
The check's top adds the driver's delay into the pin capacitance on top of
that arc, so the port net was counted twice. OpenSTA also derates the
driver's delay at an input port as a net delay, so with the grade the block
reads 0.2035 ns for the falling edge's 0.2142 ns at hold, and 0.3309 ns for
the rising edge's 0.3151 ns at setup. The model left that derate out along
with the rest of the driver's delay, and the check's top has no grade. The 22.3 ps are made up as follows:

=======================================================  ========
Part                                                     Hold, ss
=======================================================  ========
Port net's ideal wire delay kept in the arc              +13.1 ps
Early net derate on the ``trig_frac[1]`` driver          +10.7 ps
Driver into one capacitance, faster than into the net    -4.7 ps
Late net derate on the ``clk_core`` driver               +3.3 ps
Total                                                    +22.4 ps
=======================================================  ========

The same parts read every input of the release model optimistic at ss, by
3.5 ps on the IQ inputs up to 22.3 ps. At setup the wire delay and the
derate work against each other, which left ``trig_frac[1]`` at +11.6 ps.

Fix
---

``flow/views.tcl`` now times the delay that the chip's timer will put in
front of each pin. Each port net is lumped into the pin capacitance of the
model (``set_pi_model`` with no resistance, and no Elmore delay to each
load), the derates are taken off, and the delay from the port's own arrival
to its loads is kept apart. The grade is then sourced again and the SPEF
read again. The arcs keep the rest: what the port net adds beyond one
capacitance, and the grade on the driver and on the net.

A timer that also derates the driver in front of the block counts that
derate twice, by 5% of the driver's delay (about 15 ps late and 10 ps early
on ``trig_frac[1]`` at ss). That is pessimistic for setup and for hold.

The first build of the fix measured the delay from time zero, so every
clock's falling edge carried its own edge time (6.0 ns on ``clk_core``,
25.0 ns on ``clk_ring``) and the insertion delays of both falling edges
failed at every corner. The delay is now taken from the port's own
arrival.

Results
-------

.. code-block:: text

   check_views_liberty: ss_100C_1v60, driven ports: largest difference 0.0000 ns, at scan_in[5] clk_core setup
   check_views_liberty: PASS at ss_100C_1v60, tolerance 0.020 ns
   check_views_liberty: PASS at tt_025C_1v80, tolerance 0.020 ns
   check_views_liberty: PASS at ff_n40C_1v95, tolerance 0.020 ns
   check_views_liberty: FAIL trig_valid clk_core setup: the model is -0.8070 ns from the block, beyond 0.020 ns
   check-views-liberty-bad: PASS

.. list-table:: Model against the block on the release database
   :header-rows: 1

   * - Corner
     - Largest difference, before
     - Largest difference, after
     - Outputs and insertion, before and after
     - Ideal inputs, before and after
   * - ss_100C_1v60
     - 22.3 ps, ``trig_frac[1]`` hold (fails)
     - below 0.05 ps
     - 6.4 ps, below 0.05 ps
     - 121.7 ps, 136.4 ps (``iq_valid`` setup)
   * - tt_025C_1v80
     - 12.4 ps, ``trig_frac[1]`` hold
     - below 0.05 ps
     - 4.0 ps, below 0.05 ps
     - 52.2 ps, 60.9 ps (``iq_valid`` setup)
   * - ff_n40C_1v95
     - 9.0 ps, ``trig_frac[1]`` hold
     - below 0.05 ps
     - 2.7 ps, below 0.05 ps
     - 27.8 ps, 33.8 ps (``iq_valid`` setup)

The bad case (``trig_valid``'s setup time cleared) fails with one fault,
where the release build also failed on ``trig_frac[1]``. The block's own
figures are unchanged, and the slacks that involve an SRAM rest on its
typical-only view, so they are estimates.

With the specification's driver the model now gives the block's own timing
to the report's last digit, because both sides come from the same timer.
A faster or slower driver still moves the real setup and hold times, and
the ideal-input column, which is reported and not judged, grew by 6 to
15 ps, since the arcs no longer carry the port nets' ideal wire delay.

Only the Liberty views and their check were rebuilt. The LEF, GDS, netlist,
SPEF and SDC views were not changed, and ``make signoff`` was not run.
